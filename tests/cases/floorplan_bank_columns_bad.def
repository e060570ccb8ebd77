VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85752 211680 ) ;
ROW core_south asap7sc7p5t 1080 1080 N DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- g_line_ram\[0\].u_line_ram.u_macro fakeram_256x128 + PLACED ( 2160 17280 ) FN ;
- g_line_ram\[1\].u_line_ram.u_macro fakeram_256x128 + PLACED ( 66960 17280 ) N ;
- g_line_ram\[2\].u_line_ram.u_macro fakeram_256x128 + PLACED ( 2160 103680 ) FN ;
- g_line_ram\[3\].u_line_ram.u_macro fakeram_256x128 + PLACED ( 66960 103680 ) N ;
- u_loop.u_tag_ram.u_macro fakeregfile_128x64 + PLACED ( 56160 153360 ) N ;
- core_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
END COMPONENTS
PINS 4 ;
- ctx_data[0] + NET ctx_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 70000 211545 ) N ;
- ctx_data[511] + NET ctx_data[511] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 80000 211545 ) N ;
- r_data[0] + NET r_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 5000 135 ) N ;
- w_data[128] + NET w_data[128] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -135 ) ( 9 135 ) + PLACED ( 50000 135 ) N ;
END PINS
NETS 4 ;
- ctx_data[0] ( PIN ctx_data[0] ) ;
- ctx_data[511] ( PIN ctx_data[511] ) ;
- r_data[0] ( PIN r_data[0] ) ( core_flop D ) ;
- w_data[128] ( PIN w_data[128] ) ;
END NETS
END DESIGN
