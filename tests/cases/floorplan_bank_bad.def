VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 200000 ) ;
ROW core_south asap7sc7p5t 1080 1080 N DO 1600 BY 1 STEP 54 0 ;
ROW core_north asap7sc7p5t 1080 198000 N DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- ram0 fakeram_256x128 + PLACED ( 2000 2000 ) N ;
- ram1 fakeram_256x128 + PLACED ( 2000 90000 ) FN ;
- ram2 fakeram_256x128 + PLACED ( 60000 2000 ) N ;
- ram3 fakeram_256x128 + PLACED ( 60000 90000 ) N ;
- tags fakeregfile_128x64 + PLACED ( 40000 2000 ) N ;
- core_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 100170 ) N ;
- ring_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 110160 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 120150 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 45000 0 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 46000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 47000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 48000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 49000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 50000 0 ) N ;
- ctx_valid + NET ctx_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 70000 0 ) N ;
- ar_valid + NET ar_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 71000 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( core_flop CLK ) ( plain_flop CLK ) ;
- ring_clk ( PIN ring_clk ) ( ring_flop CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
- core_chain ( core_flop QN ) ( ring_flop SI ) ( plain_flop D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( ring_flop QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- ctx_valid ( PIN ctx_valid ) ( plain_flop QN ) ;
END NETS
END DESIGN
