# ----------------------------------------------------------------
# macro_place_top.tcl
# Partition row and event SRAM of the top
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc ::flb_instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------
# Partition row, west to east
# ----------------------------------------------------------------

# Banks 0 and 1 stand west of the load unit, banks 2 and 3 east of it
set banks [flb_instances_of $block flb_bank]
set loads [flb_instances_of $block flb_load]
if {[llength $banks] != 4 || [llength $loads] != 1} {
  utl::error FLW 950 "expected four flb_bank and one flb_load, found [llength $banks] and [llength $loads]"
}
set row [concat [lrange $banks 0 1] $loads [lrange $banks 2 3]]

set strip       [expr {round($::env(FLB_SOUTH_STRIP) * $dbu)}]
set north_strip [expr {round($::env(FLB_NORTH_STRIP) * $dbu)}]
set gap   [expr {round($::env(FLB_PARTITION_GAP) * $dbu)}]
set x [expr {[$core xMin] + round($::env(FLB_WEST_COLUMN) * $dbu)}]
set y [expr {[$core yMin] + $strip}]
foreach inst $row {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
  set x [expr {[[$inst getBBox] xMax] + $gap}]
}

# The gaps between partitions are narrower than a spare group and
# carry top-level wires only, so they are kept free of cells.
set height [[[lindex $row 0] getMaster] getHeight]
foreach inst [lrange $row 0 end-1] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMax] $y [expr {[$box xMax] + $gap}] [expr {$y + $height}]
}
if {$x - $gap > [$core xMax]} {
  utl::error FLW 951 "partition row needs [expr {($x - $gap - [$core xMin]) / double($dbu)}] um"
}

# The core ends less than a row halo beyond the partition row at both
# ends, so those columns hold no row. They are blocked like the gaps, so
# that no part of the core is left without a cell site or a spare group.
set first_box [[lindex $row 0] getBBox]
set last_box  [[lindex $row end] getBBox]
if {[$first_box xMin] > [$core xMin]} {
  odb::dbBlockage_create $block [$core xMin] $y [$first_box xMin] [expr {$y + $height}]
}
if {[$last_box xMax] < [$core xMax]} {
  odb::dbBlockage_create $block [$last_box xMax] $y [$core xMax] [expr {$y + $height}]
}
set row_top [expr {$y + [[[lindex $row 0] getMaster] getHeight]}]
if {$row_top + $north_strip > [$core yMax]} {
  utl::error FLW 952 "north strip is lower than $::env(FLB_NORTH_STRIP) um"
}

# ----------------------------------------------------------------
# Event SRAM in the south strip
# ----------------------------------------------------------------

# The SRAM stands upright and mirrored (MY), so its M4 pins face east
# into the strip's logic near the west end, beside the ring station. On
# its side (R270) the pins ran across M4's direction, and detailed
# routing left 400 M4 spacing violations at them.
set event_srams [flb_instances_of $block fakeregfile_64x64]
if {[llength $event_srams] != 1} {
  utl::error FLW 953 "expected one event SRAM, found [llength $event_srams]"
}
set event_sram [lindex $event_srams 0]
place_macro -macro_name [$event_sram getName] -orientation MY \
  -location [list [expr {[$core xMin] / double($dbu) + 21.6}] [expr {[$core yMin] / double($dbu)}]]
$event_sram setPlacementStatus FIRM

set box [$event_sram getBBox]
if {[$box yMax] > [$core yMin] + $strip} {
  utl::error FLW 954 "event SRAM reaches above the south strip"
}

# ----------------------------------------------------------------
# Strip fences
# ----------------------------------------------------------------

source [file join [file dirname [info script]] strip_fences.tcl]
