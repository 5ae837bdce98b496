# ----------------------------------------------------------------
# spares_b.tcl
# Spare cells beside the terms that stepping B rewires
# ----------------------------------------------------------------

# Stepping B puts one AO22 between each named net's driver and its
# readers (plan, section 12). Taken from the grid's groups, that cell
# lies 30 to 60 um from the net, and the detour costs the sweep's paths
# to ed_bind about 1.8 ps an um. A small group of the cells that the
# change needs (AO22, inverter, tie-high, tie-low) is therefore placed
# beside the driver of each named net, after global placement, when
# the driver's place is known. The cells are spares like every other:
# inputs on their own tie-low net, output open, kept from repair. They
# do not count towards the grid's share or reach.
#
# FLB_B_SPARE_TERMS names the nets, with % for a decimal index. This
# file runs after spares.tcl and takes its masters from it.

if {[info exists ::env(FLB_B_SPARE_TERMS)] && $::env(FLB_B_SPARE_TERMS) ne ""} {
  set b_pattern "^[string map {. \\. [ \\[ ] \\] % (\\d+)} $::env(FLB_B_SPARE_TERMS)]\$"
  set b_kinds {ao inv tieh tiel}
  set b_masters {}
  foreach {kind master count} $group_masters {
    if {[lsearch -exact $b_kinds $kind] >= 0} {
      dict set b_masters $kind $master
    }
  }
  foreach kind $b_kinds {
    if {![dict exists $b_masters $kind]} {
      utl::error FLW 950 "no spare master of kind $kind for stepping B's cells"
    }
  }

  set b_nets {}
  foreach net [$block getNets] {
    set plain [string map {\\ {}} [$net getName]]
    if {[regexp $b_pattern $plain -> index]} {
      lappend b_nets $index $net
    }
  }
  if {[llength $b_nets] == 0} {
    utl::error FLW 951 "no net matches $::env(FLB_B_SPARE_TERMS)"
  }

  set b_groups 0
  foreach {index net} [lsort -stride 2 -integer -index 0 $b_nets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 952 "[$net getName] has no driving cell"
    }
    set box [$driver getBBox]

    # The group starts at the driver's right edge on the driver's row;
    # detailed placement then makes every cell legal.
    set x [expr {[$core xMin] + (([$box xMax] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]

    set prefix spare_b$index
    set tie_low [odb::dbInst_create $block [dict get $b_masters tiel] ${prefix}_tiel0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie_low findITerm L] connect $tie_net
    set insts {}
    foreach kind {ao inv tieh} {
      lappend insts [odb::dbInst_create $block [dict get $b_masters $kind] ${prefix}_${kind}0]
    }
    lappend insts $tie_low
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $tie_net setDoNotTouch 1
    utl::info FLW 953 [format "stepping B cells %s beside %s (%s) at (%.2f, %.2f)" $prefix \
      [$driver getName] [$net getName] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr b_groups
  }
  global_connect
  utl::info FLW 954 "$b_groups groups of stepping B cells"
}
