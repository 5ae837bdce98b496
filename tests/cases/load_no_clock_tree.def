# ----------------------------------------------------------------
# load_no_clock_tree.def
# Registers on the clock port's own net
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_load ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1620 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- u_out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5004 0 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2004 0 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7004 0 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( u_in_q CLK ) ( u_out_q CLK ) ;
- din ( PIN din ) ( u_in_q D ) ;
- in_q ( u_in_q QN ) ( u_out_q D ) ;
- dout ( PIN dout ) ( u_out_q QN ) ;
END NETS
END DESIGN
