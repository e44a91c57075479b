VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 305748 250000 ) ;
COMPONENTS 5 ;
    - u_bank0 rsp_bank + FIXED ( 38448 100170 ) N ;
    - u_bank1 rsp_bank + FIXED ( 133348 100170 ) N ;
    - u_bank2 rsp_bank + FIXED ( 38448 22410 ) N ;
    - u_bank3 rsp_bank + FIXED ( 133348 22410 ) N ;
    - u_cseq rsp_cseq + FIXED ( 211248 100170 ) N ;
END COMPONENTS
END DESIGN
