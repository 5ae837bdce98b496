# ----------------------------------------------------------------
# top_outline.def
# Top at its present outline of 4.33 to 1
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 642276 148230 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 11874 BY 1 STEP 54 0 ;
ROW row_544 asap7sc7p5t 540 147420 FS DO 11874 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_bank0 flb_bank + FIXED ( 540 19440 ) N ;
- u_bank1 flb_bank + FIXED ( 145800 19440 ) N ;
- u_load flb_load + FIXED ( 291060 19440 ) N ;
- u_bank2 flb_bank + FIXED ( 352296 19440 ) N ;
- u_bank3 flb_bank + FIXED ( 497556 19440 ) N ;
- u_event fakeregfile_64x64 + FIXED ( 22140 540 ) E ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
