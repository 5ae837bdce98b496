# ----------------------------------------------------------------
# post_global_place.tcl
# Scan stitching and spares after global placement
# ----------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
