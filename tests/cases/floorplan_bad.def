# Bad input for scripts/check_floorplan.tcl: macros turned and out of row, no keep-outs,
# pins off the south edge and above M6, a plain flop and an open chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsp_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74000 62000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1350 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane0.u_ram.u_mem fakeregfile_64x64 + FIXED ( 7506 33460 ) N ;
    - u_lane1.u_ram.u_mem fakeregfile_64x64 + FIXED ( 21816 33460 ) N ;
    - u_ctx.u_ram.u_mem fakeregfile_64x64 + FIXED ( 36126 33460 ) FN ;
    - u_lane2.u_ram.u_mem fakeregfile_64x64 + FIXED ( 50436 20000 ) N ;
    - u_lane3.u_ram.u_mem fakeregfile_64x64 + FIXED ( 64746 33460 ) N ;
    - u_queue.filled\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
    - u_issue.r_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 540 ) N ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 3000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 61800 ) N ;
    - ack_valid + NET ack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30200 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 200 ) + PLACED ( 30400 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30600 0 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.filled\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_queue.filled\[0\]$_DFF_P_ CLK ) ( u_issue.r_valid$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
