# ----------------------------------------------------------------
# write_placed_def.tcl
# Placed DEF for the target checks
# ----------------------------------------------------------------

write_def [file join $::env(RESULTS_DIR) 3_place.def]
