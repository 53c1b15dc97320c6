VERSION 5.8 ;
MACRO enc_part
  CLASS BLOCK ;
  SIZE 225.288 BY 114.210 ;
END enc_part
END LIBRARY
