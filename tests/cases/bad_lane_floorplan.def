VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_ram fakeram7_128x64 + FIXED ( 2160 2160 ) W ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
END COMPONENTS
PINS 4 ;
- ant_in_iq[0] + NET ant_in_iq[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 30228 15000 ) N ;
- bc_slot + NET bc_slot + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 15000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M7 ( -12 -12 ) ( 12 12 ) + FIXED ( 30228 20000 ) N ;
- ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 30228 10000 ) N ;
END PINS
NETS 4 ;
- ant_in_iq[0] ( PIN ant_in_iq[0] ) ( u_flop D ) ;
- bc_slot ( PIN bc_slot ) ;
- clk_core ( PIN clk_core ) ( u_flop CLK ) ;
- ret_valid ( PIN ret_valid ) ( u_flop QN ) ;
END NETS
END DESIGN
