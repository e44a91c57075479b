VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lef_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via2_3 + VIARULE M3_M2 + CUTSIZE 18 18  + LAYERS M2 V2 M3  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  ;
END VIAS
COMPONENTS 1 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 10000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -400 -4500 ) ( 400 4500 )
        + FIXED ( 15000 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 5004 ) N ;
    - select + NET select + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + FIXED ( 8000 42 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 800 + SHAPE STRIPE ( 15000 500 ) ( 15000 9500 ) ;
END SPECIALNETS
NETS 2 ;
    - data_in ( PIN data_in ) ( u_buf A )
      + ROUTED M4 ( 84 5004 ) ( 9000 * ) via2_3
      NEW M2 ( 9000 5004 ) ( 10000 * ) ;
    - data_out ( PIN data_out ) ( u_buf Y )
      + ROUTED M4 ( 11000 5004 ) ( 19916 * ) ;
END NETS
END DESIGN
