# ----------------------------------------------------------------
# bank_mixed_clocks.def
# Bank whose chain 0 mixes two clocks
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144180 96120 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 2650 BY 1 STEP 54 0 ;
ROW row_351 asap7sc7p5t 540 95310 FS DO 2650 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 12960 2700 ) N ;
- f3 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2700 ) N ;
- f4 SDFHx1_ASAP7_75t_R + PLACED ( 23760 2700 ) N ;
END COMPONENTS
PINS 11 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2004 0 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2964 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3924 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 4884 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5844 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6804 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7764 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30012 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30972 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31932 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32892 0 ) N ;
END PINS
NETS 12 ;
- clk ( PIN clk ) ( f0 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ;
- ring_clk ( PIN ring_clk ) ( f1 CLK ) ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- chain_f0 ( f0 QN ) ( f1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( f2 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( f3 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( f3 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( f4 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( f4 QN ) ;
END NETS
END DESIGN
