# ----------------------------------------------------------------
# post_global_place.tcl
# Keep-outs, scan stitching and spares after global placement,
# and the spare cells beside the terms that stepping B rewires
# ----------------------------------------------------------------

source [file join [file dirname [info script]] keepout_clear.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] spares_b.tcl]
