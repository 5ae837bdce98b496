# ----------------------------------------------------------------
# eco_slew.tcl
# Routed wires near the slew limit split by a buffer
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts corner_libraries.tcl]
read_db $::env(FLB_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FLB_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLB_RCX_RULES)
set spef [file rootname $::env(FLB_OUT)].spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------
# Pins near the limit
# ----------------------------------------------------------------

# The kit's Liberty limits slew to 320 ps. The router's extraction read
# a detoured 351 um top wire at 276 ps where sign-off read 388 ps, so
# every signal wire from 80% of the limit is split here.
set limit_ps     320
set threshold_ps [expr {0.8 * $limit_ps}]

set by_net [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $threshold_ps} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    puts [format "flb: %s at %.1f ps left as it is (clock, supply or held net)" [get_full_name $pin] $slew]
    continue
  }
  dict lappend by_net [$net getName] [list $iterm $slew]
}
puts "flb: [dict size $by_net] nets with input pins over $threshold_ps ps at the slow corner"

# ----------------------------------------------------------------
# One buffer a net, midway to its slow inputs
# ----------------------------------------------------------------

# The buffer takes over the slow inputs and stands midway between the
# driver and their centre. Fillers there give way to it, and every other
# cell is locked while it is legalized.
set fill_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set window     [expr {round(4.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set touched {}
set added {}
dict for {net_name sinks} $by_net {
  set net [$block findNet $net_name]
  set driver NULL
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} { set driver $net_iterm }
  }
  if {$driver eq "NULL"} {
    puts "flb: $net_name is driven by a port, left as it is"
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    lassign [[[lindex $sink 0] getInst] getLocation] sink_x sink_y
    incr x_sum $sink_x
    incr y_sum $sink_y
  }
  set x [expr {($driver_x + $x_sum / [llength $sinks]) / 2}]
  set y [expr {($driver_y + $y_sum / [llength $sinks]) / 2}]

  set name "slew_buf_[$net getId]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  # Port buffers are held from repair, and their inputs may move
  foreach sink $sinks {
    lassign $sink iterm slew
    set sink_inst [$iterm getInst]
    set kept [$sink_inst isDoNotTouch]
    $sink_inst setDoNotTouch 0
    $iterm connect $buffer_net
    $sink_inst setDoNotTouch $kept
    puts [format "flb: %s/%s at %.1f ps now driven by %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $name]
  }

  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} { continue }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x - $window && [$other_box xMin] < $x + $window
        && [$other_box yMax] > $y - $row_height && [$other_box yMin] < $y + 2 * $row_height} {
      odb::dbInst_destroy $other
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $buffer_net
  lappend added $buffer
}
puts "flb: [llength $added] buffers added"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement [dict keys $fill_masters]
global_connect
check_placement

# ----------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------

global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set tech [[ord::get_db] getTech]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set drc_report [file rootname $::env(FLB_OUT)]_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1

if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "flb: detailed routing after the slew ECO left faults, see $drc_report"
}
write_db $::env(FLB_OUT)

# ----------------------------------------------------------------
# Pins over the limit after the ECO
# ----------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLB_RCX_RULES)
write_spef $spef
read_spef $spef
set over 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} { continue }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $limit_ps} {
    incr over
    puts [format "flb: after the ECO %s is at %.1f ps" [get_full_name $pin] $slew]
  }
}
puts "flb: $over input pins over $limit_ps ps after the ECO"
