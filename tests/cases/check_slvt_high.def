VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 0 ) N ;
    - u_gap0.u_sram fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L
      + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
