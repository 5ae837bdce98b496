# ----------------------------------------------------------------
# post_detail_place.tcl
# Stepping B's spare cells held in place, and the placed DEF
# ----------------------------------------------------------------

# Repair after the clock tree places cells again for wire length, and
# it moved most spare cells by up to 30 um. The grid's groups may move,
# since their reach is measured on the routed layout, but the cells
# beside each evict_n driver (spares_b.tcl) serve only where they
# stand. Once legal they are held as firm, which no placer moves.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {spare_b[0-9]*} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "flb: $firm stepping B spare cells held in place"

source [file join [file dirname [info script]] write_placed_def.tcl]
