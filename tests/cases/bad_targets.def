VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2100 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
- u_ram_a/u_macro fakeram7_64x256 + FIXED ( 2160 20000 ) N ;
- u_ram_b/u_macro fakeram7_64x256 + FIXED ( 55410 20000 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
- hold3 BUFx2_ASAP7_75t_SL + PLACED ( 14000 1080 ) N ;
- hold4 BUFx2_ASAP7_75t_SL + PLACED ( 16000 1080 ) N ;
- hold5 BUFx2_ASAP7_75t_SL + PLACED ( 18000 1080 ) N ;
- hold6 BUFx2_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
- hold7 BUFx2_ASAP7_75t_SL + PLACED ( 22000 1080 ) N ;
- hold8 BUFx2_ASAP7_75t_SL + PLACED ( 24000 1080 ) N ;
- hold9 BUFx2_ASAP7_75t_SL + PLACED ( 26000 1080 ) N ;
- hold10 BUFx2_ASAP7_75t_SL + PLACED ( 28000 1080 ) N ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
- u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 62000 1080 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 64000 1080 ) N ;
- u_flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 66000 1080 ) N ;
- u_flop3 DFFHQNx1_ASAP7_75t_L + PLACED ( 110000 1080 ) N ;
- u_delay1 BUFx2_ASAP7_75t_L + PLACED ( 70000 1350 ) FS ;
- u_delay2 BUFx2_ASAP7_75t_L + PLACED ( 72000 1350 ) FS ;
- u_delay3 BUFx2_ASAP7_75t_L + PLACED ( 74000 1350 ) FS ;
- u_delay4 BUFx2_ASAP7_75t_L + PLACED ( 76000 1350 ) FS ;
- u_delay5 BUFx2_ASAP7_75t_L + PLACED ( 78000 1350 ) FS ;
- u_delay6 BUFx2_ASAP7_75t_L + PLACED ( 80000 1350 ) FS ;
- u_delay7 BUFx2_ASAP7_75t_L + PLACED ( 82000 1350 ) FS ;
- u_delay8 BUFx2_ASAP7_75t_L + PLACED ( 84000 1350 ) FS ;
- u_delay9 BUFx2_ASAP7_75t_L + PLACED ( 86000 1350 ) FS ;
- u_delay10 BUFx2_ASAP7_75t_L + PLACED ( 88000 1350 ) FS ;
- u_delay11 BUFx2_ASAP7_75t_L + PLACED ( 90000 1350 ) FS ;
- u_delay12 BUFx2_ASAP7_75t_L + PLACED ( 92000 1350 ) FS ;
- u_delay13 BUFx2_ASAP7_75t_L + PLACED ( 94000 1350 ) FS ;
- u_delay14 BUFx2_ASAP7_75t_L + PLACED ( 96000 1350 ) FS ;
- u_delay15 BUFx2_ASAP7_75t_L + PLACED ( 98000 1350 ) FS ;
- u_delay16 BUFx2_ASAP7_75t_L + PLACED ( 100000 1350 ) FS ;
- u_delay17 BUFx2_ASAP7_75t_L + PLACED ( 102000 1350 ) FS ;
- u_delay18 BUFx2_ASAP7_75t_L + PLACED ( 104000 1350 ) FS ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 60000 12 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 8000 12 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 119988 1200 ) N ;
END PINS
NETS 32 ;
- clk_core ( PIN clk_core ) ( u_root A ) ;
- clk_root ( u_root Y ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_delay1 A ) ( u_ram_a/u_macro clk ) ( u_ram_b/u_macro clk ) ;
- clk_delay1 ( u_delay1 Y ) ( u_delay2 A ) ;
- clk_delay2 ( u_delay2 Y ) ( u_delay3 A ) ;
- clk_delay3 ( u_delay3 Y ) ( u_delay4 A ) ;
- clk_delay4 ( u_delay4 Y ) ( u_delay5 A ) ;
- clk_delay5 ( u_delay5 Y ) ( u_delay6 A ) ;
- clk_delay6 ( u_delay6 Y ) ( u_delay7 A ) ;
- clk_delay7 ( u_delay7 Y ) ( u_delay8 A ) ;
- clk_delay8 ( u_delay8 Y ) ( u_delay9 A ) ;
- clk_delay9 ( u_delay9 Y ) ( u_delay10 A ) ;
- clk_delay10 ( u_delay10 Y ) ( u_delay11 A ) ;
- clk_delay11 ( u_delay11 Y ) ( u_delay12 A ) ;
- clk_delay12 ( u_delay12 Y ) ( u_delay13 A ) ;
- clk_delay13 ( u_delay13 Y ) ( u_delay14 A ) ;
- clk_delay14 ( u_delay14 Y ) ( u_delay15 A ) ;
- clk_delay15 ( u_delay15 Y ) ( u_delay16 A ) ;
- clk_delay16 ( u_delay16 Y ) ( u_delay17 A ) ;
- clk_delay17 ( u_delay17 Y ) ( u_delay18 A ) ;
- clk_late ( u_delay18 Y ) ( u_flop3 CLK ) ;
- data_in ( PIN data_in ) ( hold1 A ) ;
- data_held1 ( hold1 Y ) ( hold2 A ) ;
- data_held2 ( hold2 Y ) ( hold3 A ) ;
- data_held3 ( hold3 Y ) ( hold4 A ) ;
- data_held4 ( hold4 Y ) ( hold5 A ) ;
- data_held5 ( hold5 Y ) ( hold6 A ) ;
- data_held6 ( hold6 Y ) ( hold7 A ) ;
- data_held7 ( hold7 Y ) ( hold8 A ) ;
- data_held8 ( hold8 Y ) ( hold9 A ) ;
- data_held9 ( hold9 Y ) ( hold10 A ) ;
- data ( hold10 Y ) ( u_flop0 D ) ( u_flop1 D ) ( u_flop2 D ) ( u_flop3 D ) ;
- data_out ( PIN data_out ) ( u_flop3 QN ) ;
END NETS
END DESIGN
