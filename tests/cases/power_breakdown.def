VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_breakdown_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 6 ;
    - _1_ INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - r.q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
