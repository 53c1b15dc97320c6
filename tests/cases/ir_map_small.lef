VERSION 5.8 ;
MACRO ram_stub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.000 BY 4.000 ;
END ram_stub
END LIBRARY
