VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - inverter_4 INVx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - inverter_5 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - inverter_6 INVx1_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
    - inverter_7 INVx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - inverter_8 INVx1_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
    - inverter_9 INVx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS
END DESIGN
