VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_access_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 3000 ) ;
TRACKS Y 9 DO 80 STEP 36 LAYER M2 ;
COMPONENTS 2 ;
    - spare_g01_ao22_1 AO22x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 6048 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - blocker
      + ROUTED M2 ( 900 1017 ) ( 2600 * )
      NEW M2 ( 900 1053 ) ( 2600 * )
      NEW M2 ( 900 1089 ) ( 2600 * )
      NEW M2 ( 900 1125 ) ( 2600 * )
      NEW M2 ( 900 1161 ) ( 2600 * )
      NEW M2 ( 900 1197 ) ( 2600 * )
      NEW M2 ( 900 1233 ) ( 2600 * )
      NEW M2 ( 900 1269 ) ( 2600 * )
      NEW M2 ( 900 1305 ) ( 2600 * )
      NEW M2 ( 900 1341 ) ( 2600 * )
      NEW M2 ( 900 1377 ) ( 2600 * ) ;
END NETS
END DESIGN
