# ----------------------------------------------------------------
# top_sync_before_bank.def
# Top whose chain 2 enters a bank from a first stage
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 642492 164430 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 11878 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_bank0 flb_bank + FIXED ( 576 35640 ) N ;
- f_ring SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- f_meta SDFHx1_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 321000 164382 ) S ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 5000 ) E ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 6000 ) E ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 7000 ) E ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 642492 7000 ) W ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ( f_meta CLK ) ( u_bank0 clk ) ;
- ring_clk ( PIN ring_clk ) ( f_ring CLK ) ;
- scan_en ( PIN scan_en ) ( f_ring SE ) ( f_meta SE ) ;
- ring_data ( f_ring QN ) ( f_meta D ) ;
- scan_in[2] ( PIN scan_in[2] ) ( f_meta SI ) ;
- chain_meta ( f_meta QN ) ( u_bank0 scan_in[2] ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_bank0 scan_out[2] ) ;
END NETS
END DESIGN
