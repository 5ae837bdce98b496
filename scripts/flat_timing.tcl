# ----------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold of the top at one corner
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root    [file dirname [file dirname [file normalize [info script]]]]
set corner  $::env(FLB_CORNER)
set letter  [dict get {slow SS typical TT fast FF} $corner]
set modes   [setting FLB_MODES "func shift"]
set top     flb_top
set levels  {flb_bank flb_load flb_top}
set blocks  {u_bank0 flb_bank u_bank1 flb_bank u_bank2 flb_bank u_bank3 flb_bank u_load flb_load}

# Macros with a typical view only, which every corner reads. Each level's
# constraints derate the ones it holds by 10% each way; the flat run gives
# that derate to every instance of them, whichever level holds it.
set typical_only [setting FLB_TYPICAL_ONLY "fakeram_256x128 fakeram_256x64 fakeregfile_64x64"]

# Development only: no SPEF, or ideal clocks on a netlist without a tree
set no_parasitics [expr {[setting FLB_NO_PARASITICS 0] eq "1"}]
set ideal_clocks  [expr {[setting FLB_IDEAL_CLOCKS 0] eq "1"}]

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc finish {} {
  puts ""
  if {$::no_parasitics || $::ideal_clocks} {
    puts "NOTE: [development], so this is no sign-off figure"
  }
  if {[llength $::failures]} {
    puts "flat timing $::corner: FAIL ([llength $::failures] failed)"
    exit 1
  }
  puts "flat timing $::corner: pass"
  exit 0
}

proc development {} {
  set words {}
  if {$::no_parasitics} { lappend words "without parasitics" }
  if {$::ideal_clocks}  { lappend words "with ideal clocks" }
  return "timed [join $words { and }]"
}

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

# Each level's sign-off run is the source. Where it has not run, the
# flow's final netlist and parasitics stand in together, and the log
# names them. A file given by name is never replaced.
puts "corner $corner ($letter), modes $modes"
foreach level $levels {
  set out  [setting FLB_OUT_$level $root/build/signoff/$level]
  set flow $root/build/$level/flow/results/asap7/$level/base
  set netlist [setting FLB_NETLIST_$level $out/layout/final.v]
  set spef    [setting FLB_SPEF_$level $out/parasitics/$letter.spef]
  set named   [expr {[setting FLB_NETLIST_$level ""] ne "" || [setting FLB_SPEF_$level ""] ne ""}]
  if {!$named && ![file exists $netlist] && [file exists $flow/6_final.v]} {
    set netlist $flow/6_final.v
    set spef    $flow/6_final.spef
  }
  if {$no_parasitics} {
    set spef none
  }
  set netlists($level) $netlist
  set spefs($level) $spef
  puts [format "%-9s netlist    %s" $level $netlist]
  puts [format "%-9s parasitics %s" $level $spef]
}

foreach level $levels {
  if {![file readable $netlists($level)]} {
    fail "missing input: netlist of $level ($netlists($level))"
  }
}

if {$no_parasitics || $ideal_clocks} {
  puts ""
  puts "**********************************************************************"
  puts "*  [string toupper [development]]"
  puts "*  This run is for development. Its slack is no sign-off figure."
  puts "**********************************************************************"
  puts ""
}

# A SPEF of another level still annotates every net that happens to
# share a name, so its design name is checked before it is read.
set unread {}
foreach level $levels {
  if {$no_parasitics} break
  if {![file readable $spefs($level)]} {
    lappend unread $level
    continue
  }
  set file [open $spefs($level)]
  set design ""
  for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
  }
  close $file
  if {$design ne $level} {
    fail "parasitics of $level are for design '$design' ($spefs($level))"
  }
}

if {[llength $unread]} {
  puts ""
  puts "**********************************************************************"
  puts "*  PARASITICS MISSING for [join $unread {, }]. Flat timing cannot run."
  puts "**********************************************************************"
  foreach level $unread {
    fail "missing input: parasitics of $level ($spefs($level))"
  }
}

if {[llength $failures]} {
  finish
}

# ----------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------

# The partitions' Liberty views must stay out, or they would stand
# in for the partitions' netlists.
unset -nocomplain ::env(FLB_EXTRA_LIBS)
source $root/flow/scripts/corner_libraries.tcl

foreach level $levels {
  read_verilog $netlists($level)
}

# ----------------------------------------------------------------
# Report helpers
# ----------------------------------------------------------------

proc captured {command} {
  sta::with_output_to_variable text $command
  return $text
}

proc number {pattern text} {
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return ""
}

# Listed objects of a verbose check_setup
proc items {report} {
  set found {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> item]} {
      lappend found $item
    }
  }
  return $found
}

# Every loaded net must carry parasitics. A driver without loads has
# nothing to time, and a tie cell's net carries a constant, so both are
# counted apart. The placement estimate leaves tie nets out.
proc unannotated {report} {
  set loaded {}
  set idle 0
  set constant 0
  foreach name [items $report] {
    set pin  [get_pins -quiet $name]
    set tied [expr {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]}]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    # Stock OpenSTA finds no net of a port, so its own name stands in.
    if {[catch {get_nets -quiet -of_objects $pin} net]} {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr idle
    } elseif {$tied} {
      incr constant
    } else {
      lappend loaded $name
    }
  }
  list $loaded $idle $constant
}

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

set summary {}

foreach mode $modes {
  puts ""
  puts "================================================================"
  puts "mode $mode, corner $corner"
  puts "================================================================"

  # Linking again drops the previous mode's constraints, and the
  # parasitics are read again onto the new network.
  link_design $top

  # Partitions
  set missing_blocks {}
  foreach {instance module} $blocks {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
      fail "$mode: $top has no instance $instance"
      lappend missing_blocks $instance
    } elseif {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
      fail "$mode: $instance is not linked to the netlist of $module"
      lappend missing_blocks $instance
    }
  }

  # A leaf without Liberty and without connections is a tap cell.
  # Any other is a black box.
  set unlinked {}
  set leaves [sta::network_leaf_instances]
  foreach instance $leaves {
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    set connected 0
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        set connected 1
        break
      }
    }
    $pins finish
    if {$connected} {
      lappend unlinked [sta::get_full_name $instance]
    }
  }
  puts "leaf instances [llength $leaves], unlinked [llength $unlinked]"
  if {[llength $unlinked]} {
    fail "$mode: [llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
  }

  # Parasitics
  if {!$no_parasitics} {
    read_spef $spefs($top)
    foreach {instance module} $blocks {
      if {$instance in $missing_blocks} continue
      read_spef -path $instance $spefs($module)
    }
  }
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set partial [number {Found (\d+) partially unannotated drivers} $annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "$mode: the parasitic annotation report could not be read"
  } elseif {$no_parasitics} {
    puts "NOTE: no parasitics were read, so no driver has them"
  } else {
    lassign [unannotated $annotation] loaded idle constant
    puts "drivers without parasitics: [llength $loaded] with loads, $partial in part, allowed 0"
    puts "left out: $idle without loads, $constant of tie cells"
    if {[llength $loaded] || $partial} {
      fail "$mode: [expr {[llength $loaded] + $partial}] loaded drivers lack parasitics, first [lrange $loaded 0 4]"
    }
  }

  # Constraints
  if {!$ideal_clocks} {
    set ::clock_tree_built 1
  }
  read_sdc $root/constraints/$top.$mode.sdc
  if {!$ideal_clocks} {
    set_propagated_clock [all_clocks]
  }

  # Typical-only macros: 10% early and late on each, as in the levels' own
  # runs. Every one listed must be present, and every leaf cell that is
  # not one of the kit's standard cells must be listed.
  set macro_count [dict create]
  set unlisted {}
  foreach instance $leaves {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    set name [$cell name]
    if {$name in $typical_only} {
      dict incr macro_count $name
    } elseif {![string match asap7sc7p5t_* [[$cell liberty_library] name]]} {
      lappend unlisted "[sta::get_full_name $instance] ($name)"
    }
  }
  foreach name $typical_only {
    set count [expr {[dict exists $macro_count $name] ? [dict get $macro_count $name] : 0}]
    puts "typical-only macro $name: $count instances derated 0.90 early, 1.10 late"
    if {$count == 0} {
      fail "$mode: no instance of the typical-only macro $name"
      continue
    }
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$name]
  }
  if {[llength $unlisted]} {
    fail "$mode: [llength $unlisted] macro instances without a typical-only derate, first [lrange $unlisted 0 4]"
  }

  # Spare flops keep their clock tied off until a change uses them,
  # and an input that drives nothing is an endpoint of its own. Both
  # are left out, and every other item fails.
  set report [captured {check_setup -verbose -no_clock}]
  set unclocked [lsearch -all -inline -not -regexp [items $report] {(^|/)spare_[^/]*/[^/]+$}]
  set report [captured {check_setup -verbose -unconstrained_endpoints}]
  set unconstrained {}
  foreach item [items $report] {
    set port [get_ports -quiet $item]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    lappend unconstrained $item
  }
  set others [regexp -all -inline -line {^Warning:.*$} \
                [captured {check_setup -verbose -multiple_clock -loops -generated_clocks}]]
  foreach {label found} [list "unclocked register pins" $unclocked \
                              "unconstrained endpoints" $unconstrained \
                              "clock or loop warnings"  $others] {
    puts "$label [llength $found]"
    if {[llength $found]} {
      fail "$mode: [llength $found] $label, first [lrange $found 0 4]"
    }
  }

  # Slack
  set setup     [number {worst slack (?:max )?(\S+)} [captured {report_worst_slack -max -digits 1}]]
  set setup_tns [number {tns (?:max )?(\S+)} [captured {report_tns -max -digits 1}]]
  set hold      [number {worst slack (?:min )?(\S+)} [captured {report_worst_slack -min -digits 1}]]
  set hold_tns  [number {tns (?:min )?(\S+)} [captured {report_tns -min -digits 1}]]
  lappend summary [list $mode $corner $setup $setup_tns $hold $hold_tns]
  foreach {side value} [list setup $setup hold $hold] {
    if {![string is double -strict $value]} {
      fail "$mode: no $side slack was found"
    } elseif {$value < 0} {
      fail "$mode: $side slack $value ps"
    }
  }

  puts ""
  puts "---- worst setup paths ($mode, $corner)"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
  puts ""
  puts "---- worst hold paths ($mode, $corner)"
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1

  # Partition edges
  puts ""
  puts "---- worst slack through partition pins ($mode, $corner)"
  puts [format "%-9s %12s %12s" instance "setup (ps)" "hold (ps)"]
  foreach {instance module} $blocks {
    if {$instance in $missing_blocks} continue
    set row {}
    foreach side {max min} {
      set slacks [lmap path [find_timing_paths -through [get_pins $instance/*] -path_delay $side \
                               -group_path_count 1] { get_property $path slack }]
      lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    }
    puts [format "%-9s %12s %12s" $instance {*}$row]
  }
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

puts ""
puts "---- summary (ps)"
puts [format "%-6s %-6s %10s %14s %10s %14s" mode corner setup "setup tns" hold "hold tns"]
foreach row $summary {
  puts [format "%-6s %-6s %10s %14s %10s %14s" {*}$row]
}
finish
