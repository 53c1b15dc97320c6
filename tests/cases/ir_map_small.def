VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - u_gap0.u_sram ram_stub + FIXED ( 2000 2000 ) N ;
    - u_gap_multiplier.partial\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 3000 ) N ;
    - u_gap_multiplier.partial\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9500 3000 ) N ;
    - u_mac.g_context\[0\].u_context.rows\[0\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 15000 7000 ) FS ;
    - _10001_ XOR2xp5_ASAP7_75t_R + PLACED ( 9200 3500 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 15500 7500 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R
      + SOURCE DIST + FIXED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
