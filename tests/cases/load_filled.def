# ----------------------------------------------------------------
# load_filled.def
# Load unit at 47% use and 50% SLVT, filled to 57%
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_load ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_flop0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 648 540 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1728 540 ) N ;
- u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
- u_inv INVx1_ASAP7_75t_SL + PLACED ( 3888 540 ) N ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
- u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
- u_fill0 FILLER_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
- u_fill1 FILLER_ASAP7_75t_R + PLACED ( 4644 540 ) N ;
- u_fill2 FILLER_ASAP7_75t_R + PLACED ( 4752 540 ) N ;
- u_tap1 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- u_decap0 DECAPx1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
- u_fill3 FILLER_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
- u_fill4 FILLER_ASAP7_75t_R + PLACED ( 972 810 ) FS ;
- u_fill5 FILLERxp5_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
