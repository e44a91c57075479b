VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsp_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_queue.in_data\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 810 ) FS ;
    - hold8 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4860 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - op_data[8] + NET op_data[8] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - op_data[8] ( PIN op_data[8] ) ( hold7 A ) + USE SIGNAL ;
    - net7 ( hold7 Y ) ( hold8 A ) + USE SIGNAL ;
    - net8 ( hold8 Y ) hold8_load ( u_queue.in_data\[8\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
