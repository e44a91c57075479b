VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - _1042_ AO32x1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_ingress.pin_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - input12 BUFx3_ASAP7_75t_L + SOURCE TIMING + PLACED ( 540 810 ) FS ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 810 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 540 ) N ;
    - _2210_ BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 540 ) N ;
    - net88_split BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 540 ) N ;
END COMPONENTS
END DESIGN
