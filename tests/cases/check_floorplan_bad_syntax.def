VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_1 asap7sc7p5t 1350 1350 FS DO 4000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1350 1620 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 225000 118380 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_gap0.u_sram fakeram7_64x256 + FIRM ( 1350 71850 ) N ;
    - u_gap1.u_sram fakeram7_64x256 + FIRM ( 37600 71850 ) N ;
    - u_gap2.u_sram fakeram7_64x256 + FIRM ( 80000 71850 ) FN ;
    - u_gap3.u_sram fakeram7_64x256 + FIRM ( 120000 71850 ) N ;
    - u_payload_even.u_sram fakeram_256x64 + FIRM ( 160000 76650 ) FN ;
    - u_payload_odd.u_sram fakeram_256x64 + FIRM ( 190000 76650 ) N ;
    - u_column_table.u_sram fakeram7_128x64 + FIRM ( 100000 1350 ) N ;
    - u_intake.count_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 1350 ) FS ;
    - u_intake.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 21080 1350 ) FS ;
END COMPONENTS
FOO BAR ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 120000 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 60000 120000 ) S ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 175000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_intake.count_reg CLK ) ( u_intake.state_reg CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_intake.count_reg D ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( u_intake.state_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
