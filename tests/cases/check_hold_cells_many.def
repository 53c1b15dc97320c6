VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - eco_hold_0 HB4xp67_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - input7 HB1xp67_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - _103_ NAND2xp5_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
END COMPONENTS
END DESIGN
