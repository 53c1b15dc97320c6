VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 970000 280000 ) ;
ROW ROW_1 asap7sc7p5t 1350 1350 FS DO 17000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_part0 enc_part + FIXED ( 10000 150000 ) N ;
    - u_part1 enc_part + FIXED ( 255288 150000 ) N ;
    - u_part2 enc_part + FIXED ( 479000 150000 ) N ;
    - u_part3 enc_part + FIXED ( 716000 150000 ) N ;
    - u_part4 enc_part + FIXED ( 10000 10000 ) N ;
    - u_part5 enc_part + FIXED ( 255288 10000 ) N ;
    - u_part6 enc_part + FIXED ( 479000 10000 ) N ;
    - u_part7 enc_part + FIXED ( 716000 10000 ) N ;
    - u_ingest0.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 140000 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 0 140000 ) E ;
    - ch0_valid + NET ch0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 300000 280000 ) S ;
    - ch1_valid + NET ch1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 200000 280000 ) S ;
    - in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 0 100000 ) E ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_ingest0.data_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
