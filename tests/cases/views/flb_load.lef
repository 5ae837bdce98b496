# ----------------------------------------------------------------
# flb_load.lef
# Outline of the load unit for the top-level cases
# ----------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO flb_load
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.156 BY 109.35 ;
END flb_load

END LIBRARY
