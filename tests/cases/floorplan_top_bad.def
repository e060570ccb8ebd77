VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 388000 291000 ) ;
ROW core_south asap7sc7p5t 1080 1080 N DO 7000 BY 1 STEP 54 0 ;
ROW core_north asap7sc7p5t 1080 289000 N DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- monitor_neighbour INVx1_ASAP7_75t_R + PLACED ( 370000 280000 ) N ;
END COMPONENTS
PINS 2 ;
- dsp_valid + NET dsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 100000 0 ) N ;
- ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 100 ) + PLACED ( 0 100000 ) E ;
END PINS
NETS 2 ;
- dsp_valid ( PIN dsp_valid ) ( monitor_neighbour Y ) ;
- ing_valid ( PIN ing_valid ) ( monitor_neighbour A ) ;
END NETS
END DESIGN
