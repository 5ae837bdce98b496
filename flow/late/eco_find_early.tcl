# ----------------------------------------------------------------
# eco_find_early.tcl
# Port registers ahead of the mean arrival, once routed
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
# Insertion of every register
# ----------------------------------------------------------------

# The port budgets count from each clock's mean arrival, which neither
# the placed nor the global-route estimate gives: on the top, one port
# register read within 5 ps of the mean after the tree and 31 ps ahead of it
# once routed, because its 45 um leaf wire routed faster than estimated.
# Registers are judged here as the routed targets judge them, midway
# between early and late arrival at the slow corner.
proc ::flb_midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc ::flb_drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

set clock_pin_of [dict create]
set mean_of [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} { continue }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [flb_drives_clock $cell]} { continue }
    set time [expr {[flb_midway $pin] - $edge}]
    dict set clock_pin_of [get_full_name $cell] [list [get_full_name $pin] $time [get_name $clock]]
    lappend times $time
  }
  if {[llength $times]} {
    dict set mean_of [get_name $clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# ----------------------------------------------------------------
# Port registers ahead of the mean
# ----------------------------------------------------------------

set port_cells [dict create]
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# More than 25 ps ahead gets one more buffer. The target is 30 ps, and
# metal fill and the final extraction move arrivals by a few ps after
# this stage.
set guard 25.0

set early {}
set worst [dict create]
set latest [dict create]
foreach cell_name [lsort [dict keys $port_cells]] {
  if {![dict exists $clock_pin_of $cell_name]} { continue }
  lassign [dict get $clock_pin_of $cell_name] pin_name time clock_name
  set skew [expr {$time - [dict get $mean_of $clock_name]}]
  if {![dict exists $worst $clock_name] || $skew < [lindex [dict get $worst $clock_name] 0]} {
    dict set worst $clock_name [list $skew $cell_name]
  }
  if {![dict exists $latest $clock_name] || $skew > [lindex [dict get $latest $clock_name] 0]} {
    dict set latest $clock_name [list $skew $cell_name]
  }
  if {$skew < -$guard} {
    lappend early [list $cell_name $pin_name $skew]
  }
}
dict for {clock_name entry} $worst {
  set last [dict get $latest $clock_name]
  puts [format "flb: %s port registers from %+.1f ps (%s) to %+.1f ps (%s) of the mean" $clock_name \
          [lindex $entry 0] [lindex $entry 1] [lindex $last 0] [lindex $last 1]]
}
puts "flb: [llength $early] port registers more than $guard ps ahead of their clock's mean arrival"

set out [open $::env(FLB_OUT) w]
foreach entry $early {
  puts $out $entry
}
close $out
