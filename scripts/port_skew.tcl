# ----------------------------------------------------------------
# port_skew.tcl
# Clock insertion and port-register skew of a level
# ----------------------------------------------------------------

set skew_limit 30.0

proc stop {message} {
  puts "FAIL: $message"
  exit 2
}

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

if {![info exists ::env(FLB_CORNER)]} {
  set ::env(FLB_CORNER) slow
}

# A database of the flow, or a DEF with the kit's LEF and FLB_LEFS
if {[info exists ::env(FLB_DEF)]} {
  set layout $::env(FLB_DEF)
} elseif {[info exists ::env(FLB_DB)]} {
  set layout $::env(FLB_DB)
} else {
  stop "FLB_DB or FLB_DEF must name the layout"
}
if {![info exists ::env(FLB_SDC)]} {
  stop "FLB_SDC must name the constraints"
}
set spef [expr {[info exists ::env(FLB_SPEF)] ? $::env(FLB_SPEF) : ""}]
foreach file [list $layout $::env(FLB_SDC) {*}$spef] {
  if {![file isfile $file]} {
    stop "cannot read $file"
  }
}

source [file join [file dirname [info script]] .. flow scripts corner_libraries.tcl]
if {[info exists ::env(FLB_DEF)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(FLB_LEFS)]} {
    foreach lef $::env(FLB_LEFS) {
      read_lef $lef
    }
  }
  read_def $layout
} else {
  read_db $layout
}
set level [[ord::get_db_block] getName]

# ----------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------

# Without extracted parasitics the clock wires take M5 values, as
# the tree was built with them.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The port delays count from the mean arrival only once the tree is
# marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLB_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Insertion delay of every register
# ----------------------------------------------------------------

# Registers follow the constraints' mean arrival: rising edge only,
# with macros and clock gates left out. Each insertion is midway
# between the early and the late arrival, from the clock's edge.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

set clocks {}
set clock_of [dict create]
set insertion [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set direct 0
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [drives_clock $cell]} {
      continue
    }
    set time [expr {[midway $pin] - $edge}]
    dict set clock_of [get_full_name $cell] $name
    dict set insertion [get_full_name $cell] $time
    lappend times $time
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      incr direct
    }
  }
  if {![llength $times]} {
    continue
  }
  lappend clocks $name
  dict set count $name [llength $times]
  dict set low $name [tcl::mathfunc::min {*}$times]
  dict set high $name [tcl::mathfunc::max {*}$times]
  dict set mean $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set without_tree $name [expr {2 * $direct > [llength $times]}]
}

# ----------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------

# First flops after the inputs and last flops before the outputs. A
# port held by case analysis (scan_en in func) has no fanout here.
proc note_port_register {pin port} {
  if {[get_property $pin is_port]} {
    return
  }
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![drives_clock $cell]} {
    dict lappend ::port_of [get_full_name $cell] [get_full_name $port]
  }
}

set port_of [dict create]
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    note_port_register $pin $port
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    note_port_register $pin $port
  }
}

# ----------------------------------------------------------------
# Skew from the mean arrival
# ----------------------------------------------------------------

set unclocked {}
set counted [dict create]
set over [dict create]
set worst [dict create]
dict for {cell ports} $port_of {
  if {![dict exists $clock_of $cell]} {
    lappend unclocked $cell
    continue
  }
  set name [dict get $clock_of $cell]
  set skew [expr {[dict get $insertion $cell] - [dict get $mean $name]}]
  dict incr counted $name
  if {abs($skew) > $skew_limit} {
    dict incr over $name
  }
  if {![dict exists $worst $name] || abs($skew) > abs([lindex [dict get $worst $name] 0])} {
    dict set worst $name [list $skew $cell [lindex $ports 0]]
  }
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

puts "Port-register skew of $level ([file tail $layout], $::env(FLB_CORNER), $parasitics)"
set format "%-10s  %9s  %9s  %9s  %9s  %16s  %10s  %-6s  %s"
set rule [string repeat - 112]
puts $rule
puts [format $format clock registers "min (ps)" "mean (ps)" "max (ps)" "port registers" "skew (ps)" result "worst register (port)"]
puts $rule
set failed 0
foreach name $clocks {
  if {[dict get $without_tree $name]} {
    set verdict FAIL
    set where "no clock tree, most registers hang on the clock port net"
    set shown -
  } elseif {![dict exists $worst $name]} {
    set verdict FAIL
    set where "no port register found"
    set shown -
  } else {
    lassign [dict get $worst $name] skew cell port
    set verdict [expr {abs($skew) <= $skew_limit ? "PASS" : "FAIL"}]
    set where "$cell ($port)"
    set shown [format %+.1f $skew]
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set port_registers [expr {[dict exists $counted $name] ? [dict get $counted $name] : 0}]
  set outside [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
  puts [format $format $name [dict get $count $name] [format %.1f [dict get $low $name]] \
          [format %.1f [dict get $mean $name]] [format %.1f [dict get $high $name]] \
          "$port_registers ($outside over)" $shown $verdict $where]
}
puts $rule

if {![llength $clocks]} {
  stop "no clocked register in $level"
}
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] port registers are not rising-edge registers of a clock, such as [lindex $unclocked 0]"
  incr failed
}
puts "$level: limit +-$skew_limit ps from the mean arrival, [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
