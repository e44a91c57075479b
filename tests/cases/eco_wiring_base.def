VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 540 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 3780 810 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M4 ( 540 42 ) ( * 612 )
      NEW M3 ( 585 612 ) ( * 675 )
      NEW M3 ( 585 612 ) VIA34
      NEW M2 ( 585 675 ) VIA23
      NEW M1 ( 585 675 ) VIA12 ;
    - a_y ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 693 675 ) ( 1665 * )
      NEW M2 ( 1665 675 ) RECT ( -9 -9 23 9 )
      NEW M1 ( 693 675 ) VIA12
      NEW M1 ( 1665 675 ) VIA12 ;
    - b_y ( u_b Y ) ( u_c A ) ( u_d A ) + USE SIGNAL
      + ROUTED M2 ( 1773 711 ) ( 2745 * )
      NEW M3 ( 2745 711 ) ( * 1215 )
      NEW M2 ( 2745 711 ) VIA23
      NEW M2 ( 2745 1215 ) VIA23
      NEW M1 ( 1773 711 ) VIA12
      NEW M1 ( 2745 711 ) VIA12
      NEW M1 ( 2745 1215 ) VIA12 ;
END NETS
END DESIGN
