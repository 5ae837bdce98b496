# ----------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Chains of each clock, as "clock:chain,chain"
set domains $::env(FLB_SCAN_DOMAINS)

# Ports that reach flops without a register of the same clock first
set async_ports {}
if {[info exists ::env(FLB_ASYNC_PORTS)]} {
  set async_ports $::env(FLB_ASYNC_PORTS)
}

# ----------------------------------------------------------------
# Tracing procedures
# ----------------------------------------------------------------

proc ::flb_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Follow a net back through buffers, inverters and clock gates
proc ::flb_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [flb_driver $net]
    if {[llength $driver] == 0} {
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $driver
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc ::flb_clock_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm clk]
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set source [flb_source [$clock_pin getNet]]
  if {[lindex $source 0] eq "port"} {
    return [lindex $source 1]
  }
  return ""
}

# ----------------------------------------------------------------
# Chain members
# ----------------------------------------------------------------

# Spare flops keep their tied inputs and join no chain. A hardened
# partition joins each chain of its clock with its own chain of the
# same number.
set members [dict create]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$inst findITerm scan_in\[0\]] ne "NULL"} {
      lappend partitions $inst
    }
    continue
  }
  if {![string match SDFH* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  dict lappend members [flb_clock_of $inst] $inst
}

proc ::flb_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer first stages, which must never end a chain
proc ::flb_first_stage {inst clock async_ports} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [flb_source $net]
  lassign $source kind object
  if {$kind eq "port"} {
    return [expr {[lsearch -exact $async_ports $object] >= 0}]
  }
  if {$kind eq "inst" && [[$object getMaster] isSequential]} {
    return [expr {[flb_clock_of $object] ne $clock}]
  }
  return 0
}

# A first stage may feed its second stage and the next flop's SI, but
# sign-off reads a partition's scan input or a scan port as one more
# load. A first stage that would stand before either moves ahead of the
# nearest plain flop before it.
proc ::flb_first_stages_inside {elements partitions clock async_ports} {
  set count [llength $elements]
  for {set i 1} {$i <= $count} {incr i} {
    if {$i < $count && [lsearch -exact $partitions [lindex $elements $i]] < 0} {
      continue
    }
    set stage [lindex $elements [expr {$i - 1}]]
    if {[lsearch -exact $partitions $stage] >= 0 || ![flb_first_stage $stage $clock $async_ports]} {
      continue
    }
    set target -1
    for {set j [expr {$i - 2}]} {$j >= 0} {incr j -1} {
      set other [lindex $elements $j]
      if {[lsearch -exact $partitions $other] < 0 && ![flb_first_stage $other $clock $async_ports]} {
        set target $j
        break
      }
    }
    if {$target < 0} {
      utl::error FLW 934 "no flop to put after the first stage [$stage getName]"
    }
    set elements [linsert [lreplace $elements [expr {$i - 1}] [expr {$i - 1}]] $target $stage]
    incr i -1
  }
  return $elements
}

# ----------------------------------------------------------------
# Location order
# ----------------------------------------------------------------

# Each chain gets an equal slice of its flops from west to east. It
# climbs the west half of the slice and comes back down the east
# half, so that it starts and ends at the south edge, where the scan
# ports are placed.
set band [expr {round(2.16 * $dbu)}]
proc ::flb_serpentine {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [flb_center $inst] x y
    set row [expr {($y - [[[ord::get_db_block] getCoreArea] yMin]) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set x_key [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $x_key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc ::flb_by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [flb_center $inst] 0] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------

# A flop whose output reaches an output port, directly or through a
# chain of up to three single-load buffers or inverters (the synthesized
# output inverter and the port buffer)
proc ::flb_drives_output {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    if {[llength [$net getITerms]] != 2} {
      return 0
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL" || ![regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
      return 0
    }
    set net [flb_output_of $next]
  }
  return 0
}

proc ::flb_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Top order: between two partitions the chain takes the north strip's
# flops west to east, then the south strip's, then the next partition,
# whose scan pins face south. Sorted by x alone, the chain crossed the
# partitions on M7 at almost every flop, and detailed routing left 1,364
# M7 shorts among those crossings.
proc ::flb_strip_order {flops partitions} {
  set core_middle [expr {([[[ord::get_db_block] getCoreArea] yMin] + [[[ord::get_db_block] getCoreArea] yMax]) / 2}]
  set result {}
  set rest $flops
  foreach partition [concat [flb_by_x $partitions] [list {}]] {
    set before {}
    set after {}
    foreach inst $rest {
      if {$partition eq {} || [lindex [flb_center $inst] 0] < [lindex [flb_center $partition] 0]} {
        lappend before $inst
      } else {
        lappend after $inst
      }
    }
    set north {}
    set south {}
    foreach inst [flb_by_x $before] {
      if {[lindex [flb_center $inst] 1] > $core_middle} {
        lappend north $inst
      } else {
        lappend south $inst
      }
    }
    set result [concat $result $north $south]
    if {$partition ne {}} {
      lappend result $partition
    }
    set rest $after
  }
  return $result
}

# Flop of a list nearest a port's pin
proc ::flb_nearest {insts bterm} {
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach inst $insts {
    lassign [flb_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc ::flb_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set out [open $chain_file w]
puts $out "# chain scan_in scan_out clock length"

set stitched_clocks {}
foreach domain $domains {
  lassign [split $domain :] clock chain_list
  set chains [split $chain_list ,]
  set count [llength $chains]
  lappend stitched_clocks $clock
  set flops {}
  if {[dict exists $members $clock]} {
    set flops [flb_by_x [dict get $members $clock]]
  }

  set clock_partitions {}
  foreach inst $partitions {
    if {[flb_clock_of $inst] eq $clock} {
      lappend clock_partitions $inst
    }
  }

  # In a partition the last flop drives its scan port within the port's
  # share of the period, so each chain ends on the output-port register
  # nearest its scan_out pin, whose path to its own port already fits
  # the share. These leave the flops that are sliced below.
  set chain_ends [dict create]
  if {[llength $clock_partitions] == 0} {
    set drivers {}
    foreach inst $flops {
      if {[flb_drives_output $inst]} {
        lappend drivers $inst
      }
    }
    foreach chain $chains {
      set scan_out [$block findBTerm scan_out\[$chain\]]
      if {$scan_out eq "NULL" || [llength $drivers] == 0} {
        continue
      }
      set end [flb_nearest $drivers $scan_out]
      dict set chain_ends $chain $end
      set drivers [lsearch -all -inline -exact -not $drivers $end]
      set flops [lsearch -all -inline -exact -not $flops $end]
    }
  }

  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    if {[llength $clock_partitions] > 0} {
      # At the top, every chain of the clock runs west to east through
      # the partitions and takes every count-th flop on its way.
      set slice {}
      for {set i $k} {$i < [llength $flops]} {incr i $count} {
        lappend slice [lindex $flops $i]
      }
      set elements [flb_strip_order $slice $clock_partitions]
    } else {
      set first [expr {$k * [llength $flops] / $count}]
      set last  [expr {($k + 1) * [llength $flops] / $count - 1}]
      set slice [lrange $flops $first $last]
      set half [expr {[llength $slice] / 2}]
      set elements [concat \
        [flb_serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
        [flb_serpentine [lrange $slice $half end] $band 0]]
    }

    set scan_in  [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 930 "chain $chain has no scan_in/scan_out port"
    }

    # A partition's chain starts on the flop nearest its scan_in pin
    if {[llength $clock_partitions] == 0 && [llength $elements] > 1} {
      set first [flb_nearest $elements $scan_in]
      set elements [concat [list $first] [lsearch -all -inline -exact -not $elements $first]]
    }
    if {[dict exists $chain_ends $chain]} {
      lappend elements [dict get $chain_ends $chain]
    }

    set elements [flb_first_stages_inside $elements $partitions $clock $async_ports]

    set net [$scan_in getNet]
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $elements]"
    foreach element $elements {
      if {[lsearch -exact $partitions $element] >= 0} {
        flb_connect [$element findITerm scan_in\[$chain\]] $net
        set output [$element findITerm scan_out\[$chain\]]
        puts $out "  [$element getName]/scan_in\[$chain\] [$element getName]/scan_out\[$chain\]"
      } else {
        flb_connect [$element findITerm SI] $net
        set output [$element findITerm QN]
        puts $out "  [$element getName] inverting"
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan${chain}_net_[$element getId]"]
        $output connect $net
      }
    }

    # The scan output is tied low in the RTL. When the placer has put a
    # buffer on the port, the chain takes the buffer's input and the port
    # keeps its buffer; otherwise the port moves to the chain. The tie
    # cell goes too when nothing else hangs on it.
    set out_net [$scan_out getNet]
    set port_buffer NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne "NULL"} {
      foreach iterm [$port_buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set out_net [$iterm getNet]
          flb_connect $iterm $net
        }
      }
    } else {
      # Without one, the last flop's output would reach the port beside its
      # logic loads, which sign-off's port-buffer check fails (scan_out[3]
      # of the bank): a buffer is put in at the port.
      set buffer_master [[$block getDb] findMaster BUFx2_ASAP7_75t_R]
      set buffer [odb::dbInst_create $block $buffer_master "scan${chain}_port_buffer"]
      set port_net [odb::dbNet_create $block "scan${chain}_port"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $scan_out disconnect
      $scan_out connect $port_net
      set box [$scan_out getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    set loads 0
    set ties {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$out_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $out_net
    } elseif {[$out_net getName] eq [$scan_out getName]} {
      # A tie net that other constants share keeps the port's name, and a
      # DEF reader then joins it to the port again, so it is renamed.
      $out_net rename "scan${chain}_tie"
    }
    utl::info FLW 931 "chain $chain on $clock: [llength $elements] elements, [[lindex $elements 0] getName] to [[lindex $elements end] getName]"
  }
}
close $out

foreach clock [dict keys $members] {
  if {[lsearch -exact $stitched_clocks $clock] < 0} {
    utl::error FLW 932 "[llength [dict get $members $clock]] scan flops on clock '$clock' belong to no chain"
  }
}
