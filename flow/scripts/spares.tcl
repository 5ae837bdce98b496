# ----------------------------------------------------------------
# spares.tcl
# Spare cell groups on a coverage grid
# ----------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------
# Masters by query
# ----------------------------------------------------------------

# Each kind takes the smallest master of its function in the Vt of
# the platform's tap cell. The mux of a group is one AO22 with an
# inverter on its select, because the library has no 2:1 mux.
regexp {_(ASAP7_75t_\w+)$} $::env(TAP_CELL_NAME) -> vt_suffix
set group_kinds {
  nand  NAND2x  2
  nor   NOR2x   2
  inv   INVx    3
  ao    AO22x   2
  tieh  TIEHIx  1
  tiel  TIELOx  1
  flop  SDFHx   2
}

set group_masters {}
set group_area 0
foreach {kind prefix count} $group_kinds {
  set best "NULL"
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match ${prefix}*_$vt_suffix $name]} {
        continue
      }
      if {$best eq "NULL" || [$master getWidth] < [$best getWidth]} {
        set best $master
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 940 "no master for spare $kind (${prefix}*_$vt_suffix)"
  }
  lappend group_masters $kind $best $count
  set group_area [expr {$group_area + $count * [$best getWidth] * [$best getHeight]}]
}
set group_area [expr {double($group_area) / $dbu / $dbu}]

# ----------------------------------------------------------------
# Group count and grid
# ----------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set width  [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set by_area [expr {int(ceil($::env(FLB_SPARE_SHARE) * $cell_area / $group_area))}]

# A hardened partition covers its own area with its own groups, so
# grid points that fall on one are dropped.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    lappend partitions [$inst getBBox]
  }
}

proc ::flb_grid_points {core columns rows partitions} {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
      set inside 0
      foreach box $partitions {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# A cell of the grid is at most 1.2 times the reach on its diagonal,
# which leaves room for moving a point off an SRAM.
set pitch [expr {$::env(FLB_SPARE_DISTANCE) * sqrt(2) / 1.2}]
set columns [expr {max(1, int(ceil($width / $pitch)))}]
set rows    [expr {max(1, int(ceil($height / $pitch)))}]
set points  [flb_grid_points $core $columns $rows $partitions]
while {[llength $points] < $by_area} {
  if {$width / $columns > $height / $rows} {
    incr columns
  } else {
    incr rows
  }
  set points [flb_grid_points $core $columns $rows $partitions]
}
utl::info FLW 941 [format "spare groups: %d points of a %d x %d grid, %.3f um2 each, cell area %.1f um2" \
  [llength $points] $columns $rows $group_area $cell_area]

# ----------------------------------------------------------------
# Free spot nearest a grid point
# ----------------------------------------------------------------

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set margin [expr {round(1.08 * $dbu)}]

# A group is one row high and reach wide on each side of its point
proc ::flb_blocked {x y reach obstacles margin core} {
  if {$x - $reach <= [$core xMin] || $x + $reach >= [$core xMax] \
      || $y <= [$core yMin] || $y >= [$core yMax]} {
    return 1
  }
  foreach box $obstacles {
    if {$x + $reach > [$box xMin] - $margin && $x - $reach < [$box xMax] + $margin \
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Step outward from the point until it leaves every SRAM and its
# margin. Sideways moves come first, into the pin-side channels.
proc ::flb_free_point {x y reach obstacles margin core} {
  set step [expr {$margin / 2}]
  for {set distance 0} {$distance < [$core dx] + [$core dy]} {incr distance $step} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set new_x [expr {$x + $dx * $distance}]
      set new_y [expr {$y + $dy * $distance}]
      if {![flb_blocked $new_x $new_y $reach $obstacles $margin $core]} {
        return [list $new_x $new_y]
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------
# Group cells, tied low and kept
# ----------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width 0
foreach {kind master count} $group_masters {
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
set reach [expr {$group_width / 2 + $site_width}]

set groups 0
foreach grid_point $points {
  lassign $grid_point x y
  set point [flb_free_point $x $y $reach $obstacles $margin $core]
  if {[llength $point] == 0} {
    utl::error FLW 942 "no free spot for a spare group near ($x, $y)"
  }
  lassign $point x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set prefix spare_g$groups
  set insts {}
  foreach {kind master count} $group_masters {
    for {set i 0} {$i < $count} {incr i} {
      lappend insts [odb::dbInst_create $block $master ${prefix}_$kind$i]
    }
  }

  set tie_low [$block findInst ${prefix}_tiel0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie_low findITerm L] connect $tie_net

  set cursor [expr {$x - $group_width / 2}]
  set cursor [expr {[$core xMin] + (($cursor - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  incr groups
}

# ----------------------------------------------------------------
# Supplies of the new cells
# ----------------------------------------------------------------

# The grid's connection rules were applied before the groups existed,
# so they are applied again for the new cells.
global_connect

utl::info FLW 943 [format "%d spare groups, %.1f um2, %.2f%% of the cell area" \
  $groups [expr {$groups * $group_area}] [expr {100.0 * $groups * $group_area / $cell_area}]]
