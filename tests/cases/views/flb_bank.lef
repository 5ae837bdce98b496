# ----------------------------------------------------------------
# flb_bank.lef
# Outline of a bank for the top-level cases
# ----------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO flb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 144.18 BY 109.35 ;
END flb_bank

END LIBRARY
