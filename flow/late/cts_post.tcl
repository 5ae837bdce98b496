# ----------------------------------------------------------------
# cts_post.tcl
# SRAM clock pins onto the tree, then timing repair
# ----------------------------------------------------------------

set block [ord::get_db_block]

# Cells that pass a clock unchanged or inverted, by master name
proc ::flb_clock_cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  return other
}

proc ::flb_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of the tree below a root net, with the count of inversions from
# the root, through buffers and inverters only
proc ::flb_tree_nets {root} {
  set result {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    lappend result [list $net $parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [flb_clock_cell_kind $inst]
      if {$kind eq "other"} { continue }
      set out [flb_output_net $inst]
      if {$out eq "NULL"} { continue }
      lappend queue [list $out [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
    }
  }
  return $result
}

# A leaf net drives register clock pins
proc ::flb_is_leaf {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc ::flb_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin is driven next to the nearest leaf net of its own clock that
# keeps the clock's polarity.
foreach entry $::flb_sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root  [$block findNet $root_name]
  set bbox  [$inst getBBox]
  set px [expr {[$bbox xMin]}]
  set py [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set best NULL
  set best_distance -1
  foreach item [flb_tree_nets $root] {
    lassign $item net parity
    if {$parity != 0 || ![flb_is_leaf $net]} { continue }
    set location [flb_driver_location $net]
    if {$location eq {}} { continue }
    lassign $location x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "flb: no leaf net of $root_name for $inst_name/$pin_name"
  }
  # The SRAM's clock pin on that leaf itself raised its slew to 73 ps at
  # TT (limit 60) at the 16 registers of clknet_leaf_70_clk in the bank.
  # It gets a copy of the leaf's driver instead, fed from the same net, so
  # that it is clocked in step with the leaf's registers.
  set driver NULL
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} { set driver [$leaf_iterm getInst] }
  }
  set parent NULL
  set driver_input ""
  foreach driver_iterm [$driver getITerms] {
    if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
      set parent [$driver_iterm getNet]
      set driver_input [[$driver_iterm getMTerm] getName]
    }
  }
  if {$parent eq "NULL"} {
    error "flb: the driver of [$best getName] has no input net"
  }
  set copy_name "sram_clkbuf_[$inst getId]_$pin_name"
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block "${copy_name}_net"]
  $copy_net setSigType CLOCK
  foreach copy_iterm [$copy getITerms] {
    set copy_mterm [$copy_iterm getMTerm]
    if {[$copy_mterm getName] eq $driver_input} {
      $copy_iterm connect $parent
    } elseif {[$copy_iterm isOutputSignal]} {
      $copy_iterm connect $copy_net
    }
  }
  $iterm connect $copy_net
  set pin_box [$iterm getBBox]
  set core [$block getCoreArea]
  set copy_x [expr {max([$core xMin], [$pin_box xMin] - 2 * [[$copy getMaster] getWidth])}]
  set copy_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$copy getMaster] getHeight])}]
  $copy setLocation $copy_x $copy_y
  $copy setPlacementStatus PLACED
  puts [format "flb: %s/%s on %s (a copy of %s on %s), %.1f um from the leaf's driver" $inst_name $pin_name \
          [$copy_net getName] [$driver getName] [$parent getName] \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------
# Timing repair with the tree built
# ----------------------------------------------------------------

# Repair settings of the router beyond OpenROAD's commands
source $::env(FLB_ROUTER_SETTINGS)

# The port budgets follow the tree's mean arrival, so the constraints
# are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLB_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, so repair sees no slew
# on its tree, and sign-off found 0.358 ns at the scan flops' SE pins
# against 0.32. Its tree is repaired with the hold released, which the
# constraints then set again. The parasitics are estimated again after the
# release, without which repair still saw no slew there (0.338 ns at the
# placed estimate). Routed wires added a fifth to the tree's slew, and one
# top pin still reached 0.33 ns with 30% in hand, so the repair keeps 40%.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 40

# Under the constraints' case analysis the later repairs see no timing on
# that tree, so its buffers and inverters are kept as built.
set scan_tree_cells 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[flb_clock_cell_kind $inst] eq "other" || [$inst isDoNotTouch]} { continue }
    $inst setDoNotTouch 1
    incr scan_tree_cells
    set out [flb_output_net $inst]
    if {$out ne "NULL"} { lappend queue $out }
  }
}
puts "flb: $scan_tree_cells buffers and inverters of the scan_en tree kept as built"
read_sdc $::env(FLB_LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
