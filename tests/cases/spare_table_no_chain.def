VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 1500 1080 ) N ;
    - spare_ff01 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - spare_ff01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - gate ICGx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( gate CLK ) + USE SIGNAL ;
    - leaf ( gate GCLK ) ( spare_ff01 CLK ) + USE CLOCK ;
    - spare_g01_low ( spare_g01_tielo L ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) + USE SIGNAL ;
    - spare_ff01_low ( spare_ff01_tielo L ) ( spare_ff01 D ) + USE SIGNAL ;
    - spare_ff01_scan_qn ( spare_ff01 QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
