# ----------------------------------------------------------------
# load_late_port_register.def
# Clock tree with its input register six buffers late
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_load ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 3240 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 720 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 720 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- u_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
- u_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
- u_reg2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
- u_reg3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 810 ) FS ;
- u_late0 BUFx2_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
- u_late1 BUFx2_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
- u_late2 BUFx2_ASAP7_75t_R + PLACED ( 17820 540 ) N ;
- u_late3 BUFx2_ASAP7_75t_R + PLACED ( 22680 540 ) N ;
- u_late4 BUFx2_ASAP7_75t_R + PLACED ( 27540 540 ) N ;
- u_late5 BUFx2_ASAP7_75t_R + PLACED ( 32400 540 ) N ;
- u_in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 36180 540 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2004 0 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 36504 0 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3504 0 ) N ;
END PINS
NETS 14 ;
- clk ( PIN clk ) ( u_root A ) ;
- clk_root ( u_root Y ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( u_reg2 CLK ) ( u_reg3 CLK ) ( u_late0 A ) ;
- clk_late0 ( u_late0 Y ) ( u_late1 A ) ;
- clk_late1 ( u_late1 Y ) ( u_late2 A ) ;
- clk_late2 ( u_late2 Y ) ( u_late3 A ) ;
- clk_late3 ( u_late3 Y ) ( u_late4 A ) ;
- clk_late4 ( u_late4 Y ) ( u_late5 A ) ;
- clk_late5 ( u_late5 Y ) ( u_in_q CLK ) ;
- din ( PIN din ) ( u_in_q D ) ;
- in_q ( u_in_q QN ) ( u_reg0 D ) ( u_reg1 D ) ( u_reg2 D ) ( u_reg3 D ) ;
- dout ( PIN dout ) ( u_reg0 QN ) ;
- reg1_q ( u_reg1 QN ) ;
- reg2_q ( u_reg2 QN ) ;
- reg3_q ( u_reg3 QN ) ;
END NETS
END DESIGN
