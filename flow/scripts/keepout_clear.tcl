# ----------------------------------------------------------------
# keepout_clear.tcl
# Cells out of the SRAM keep-outs after global placement
# ----------------------------------------------------------------

# The global placer's bins are wider than a keep-out, so it leaves
# some cells across its edge. Each is moved to the nearest side of
# the keep-out before the chains and spares are laid out by location.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set halo_x [expr {round($::env(FLB_KEEPOUT_X) * $dbu)}]
set halo_y [expr {round($::env(FLB_KEEPOUT_Y) * $dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc ::flb_in_keepout {keepouts x_low y_low x_high y_high} {
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {$x_high > $x_min && $x_low < $x_max && $y_high > $y_min && $y_low < $y_max} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set width  [$box getDX]
  set height [$box getDY]
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {[$box xMax] <= $x_min || [$box xMin] >= $x_max || [$box yMax] <= $y_min || [$box yMin] >= $y_max} {
      continue
    }
    set options [list \
      [list [expr {$x_min - $width}] [$box yMin]] \
      [list $x_max [$box yMin]] \
      [list [$box xMin] [expr {$y_min - $height}]] \
      [list [$box xMin] $y_max]]
    set best {}
    set best_distance 0
    foreach option $options {
      lassign $option x y
      if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $height > [$core yMax]
          || [flb_in_keepout $keepouts $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        continue
      }
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $option
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
    break
  }
}
utl::info FLW 960 "$moved cells moved out of the SRAM keep-outs"
