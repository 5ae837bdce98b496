# ----------------------------------------------------------------
# stepping_b.tcl
# Stepping B rewired from spare cells, metal only
# ----------------------------------------------------------------

read_db $::env(FLB_DB)
set block  [ord::get_db_block]
set design [$block getName]

set touched {}

# The database escapes brackets in names, which the queries drop
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc connection {text} {
  puts "flb: $text"
}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------
# Spares by query
# ----------------------------------------------------------------

# A spare is a kept cell whose output is open and whose inputs all hang
# on a net driven by a tie-low cell. Spare tie-low cells are the kept
# drivers of those nets.
proc tie_low_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc free_spares {prefix} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] || ![string match ${prefix}* [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$prefix eq "TIELO"} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend spares $inst
      }
      continue
    }
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tie_low_driven [$iterm getNet]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend spares $inst
    }
  }
  return $spares
}

proc nearest {spares x y taken} {
  set best NULL
  set best_distance 0
  foreach inst $spares {
    if {[lsearch -exact $taken $inst] >= 0} {
      continue
    }
    set gap [distance $inst $x $y]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "flb: no free spare left near ($x, $y)"
  }
  return $best
}

# Spares and their tie nets are kept from repair. The mark is lifted
# for the edit alone and set again, so later repair leaves them be.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    touch $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------
# Logic values by random simulation
# ----------------------------------------------------------------

# Liberty functions turned into Tcl procedures on 60-bit words, so a
# net's function over random register states can be compared with the
# RTL's. Sequential outputs, macros and open inputs are sources.
source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/corner_libraries.tcl
set word_mask [expr {(1 << 60) - 1}]

# Fixed seed, so that a rerun on the same database makes the same choices
expr {srand(1)}

proc function_proc {master pin function inputs} {
  set name "fn_${master}_$pin"
  if {[info procs $name] ne ""} {
    return $name
  }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]} $function]
  set body ""
  set last ""
  foreach token $tokens {
    set starts [expr {[regexp {^[A-Za-z_01(!]} $token]}]
    if {$starts && [regexp {^([A-Za-z_0-9]+|\))$} $last]} {
      append body " & "
    }
    switch -- $token {
      "!" { append body "~" }
      "*" { append body " & " }
      "+" { append body " | " }
      "^" { append body " ^ " }
      "0" { append body "0" }
      "1" { append body "\$::word_mask" }
      "(" - ")" { append body $token }
      default {
        if {[lsearch -exact $inputs $token] < 0} {
          return ""
        }
        append body "\$$token"
      }
    }
    set last $token
  }
  proc $name $inputs "return \[expr {($body) & \$::word_mask}\]"
  return $name
}

proc random_word {} {
  return [expr {(wide(rand() * (1 << 30)) << 30) | wide(rand() * (1 << 30))}]
}

# One entry per combinational output: inst, output net, procedure,
# input nets in the procedure's order
proc build_gates {} {
  set gates {}
  set gate_of_net [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[$master isBlock] || $cell eq ""} {
      continue
    }
    set cell [lindex $cell 0]
    set inputs {}
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName]
        lappend input_nets [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set lib_pin [get_lib_pins -quiet [get_name $cell]/$pin]
      if {$lib_pin eq ""} {
        continue
      }
      set function [get_property [lindex $lib_pin 0] function]
      if {$function eq ""} {
        continue
      }
      set name [function_proc [$master getName] $pin $function $inputs]
      if {$name eq ""} {
        continue
      }
      dict set gate_of_net [$iterm getNet] [llength $gates]
      lappend gates [list $inst [$iterm getNet] $name $input_nets]
    }
  }

  # Gates in an order where every input is known before it is read
  set waiting {}
  set readers [dict create]
  set ready {}
  set index 0
  foreach gate $gates {
    set count 0
    foreach net [lindex $gate 3] {
      if {$net ne "NULL" && [dict exists $gate_of_net $net]} {
        incr count
        dict lappend readers $net $index
      }
    }
    lappend waiting $count
    if {$count == 0} {
      lappend ready $index
    }
    incr index
  }
  set order {}
  while {[llength $ready]} {
    set ready [lassign $ready index]
    lappend order $index
    set net [lindex $gates $index 1]
    if {[dict exists $readers $net]} {
      foreach reader [dict get $readers $net] {
        lset waiting $reader [expr {[lindex $waiting $reader] - 1}]
        if {[lindex $waiting $reader] == 0} {
          lappend ready $reader
        }
      }
    }
  }
  if {[llength $order] != [llength $gates]} {
    error "flb: [expr {[llength $gates] - [llength $order]}] gates stand in a loop"
  }
  set ::gates $gates
  set ::order $order

  set ::registers [dict create]
  foreach inst [$::block getInsts] {
    dict set ::registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

# One round of random states; returns the values of every net
proc simulate {} {
  array set value {}
  foreach index $::order {
    lassign [lindex $::gates $index] inst net name input_nets
    set args {}
    foreach input $input_nets {
      if {$input eq "NULL"} {
        lappend args 0
        continue
      }
      if {![info exists value($input)]} {
        set value($input) [random_word]
      }
      lappend args $value($input)
    }
    set value($net) [$name {*}$args]
  }
  return [array get value]
}

# The value a register holds, from the net on its only output
proc register_value {values name} {
  upvar $values value
  if {![dict exists $::registers $name]} {
    error "flb: no register $name"
  }
  set flop [dict get $::registers $name]
  set output [output_of $flop]
  set net [$output getNet]
  if {![info exists value($net)]} {
    set value($net) [random_word]
  }
  if {[string match QN* [[$output getMTerm] getName]]} {
    return [expr {~$value($net) & $::word_mask}]
  }
  return $value($net)
}

# Pairing of slots with spares, kept apart so that it can be tested
# without a database
source [file join [file dirname [file normalize [info script]]] pairing.tcl]

# ----------------------------------------------------------------
# Trial of one spare
# ----------------------------------------------------------------

# Connects without marking the net as touched, keeping dont_touch marks
proc trial_connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$net ne "NULL"} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
  }
  $inst setDoNotTouch $kept
}

# Worst setup slack through the spare's output with the spare joined
# between evict_n and its readers; the database is as before on return
proc trial_slack {ao22 evict_n pinned readers} {
  set saved {}
  foreach iterm [$ao22 getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend saved $iterm [$iterm getNet]
    }
  }
  set trial_net [odb::dbNet_create $::block eco_b_trial]
  trial_connect [$ao22 findITerm A1] $evict_n
  trial_connect [$ao22 findITerm B1] $pinned
  trial_connect [$ao22 findITerm A2] NULL
  trial_connect [$ao22 findITerm B2] NULL
  trial_connect [output_of $ao22] $trial_net
  foreach iterm $readers {
    trial_connect $iterm $trial_net
  }
  estimate_parasitics -placement
  set paths [find_timing_paths -through [get_nets eco_b_trial] -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "NULL"}]
  foreach iterm $readers {
    trial_connect $iterm $evict_n
  }
  foreach {iterm net} $saved {
    trial_connect $iterm $net
  }
  odb::dbNet_destroy $trial_net
  if {$slack eq "NULL"} {
    error "flb: no timed path through [$ao22 getName] on trial"
  }
  return $slack
}

# ----------------------------------------------------------------
# Bank: aging sweep skips pinned slots
# ----------------------------------------------------------------

# Each slot's evict_n is kept by name. Its readers take evict = ~evict_n,
# so they move to evict_n OR pinned. That is one spare AO22 a slot, with
# A1 on evict_n, B1 on pinned and A2, B2 on a spare tie-high output, and
# a spare inverter where synthesis left pinned only inverted.
proc sweep_change {} {
  set slots {}
  foreach net [$::block getNets] {
    if {[regexp {^u_sweep\.g_slot\[(\d+)\]\.evict_n$} [plain [$net getName]] -> slot]} {
      lappend slots $slot $net
    }
  }
  if {![llength $slots]} {
    error "flb: no evict_n net in $::design"
  }
  build_gates

  # pinned of slot s is bit 14 of the binding that the row buffer
  # entry picked for s gives the sweep (Sealane-FLB architecture plan,
  # section 3.2), a net the synthesis did not name.
  set candidates [dict create]
  for {set round 0} {$round < 8} {incr round} {
    array unset value
    array set value [simulate]
    foreach {slot evict_n} $slots {
      set lookup_cycle [register_value value "lookup_cycle\[$slot\]"]
      set expected 0
      for {set entry 0} {$entry < 8} {incr entry} {
        set lookup_pick [register_value value "lookup_pick\[[expr {$slot * 8 + $entry}]\]"]
        set maint_pick  [register_value value "maint_pick\[[expr {$slot * 8 + $entry}]\]"]
        set bit [register_value value "u_rowbuf.g_entry\[$entry\].g_slot\[$slot\].bind_stored\[14\]"]
        set pick [expr {($lookup_cycle & $lookup_pick) | (~$lookup_cycle & $maint_pick)}]
        set expected [expr {$expected | ($pick & $bit)}]
      }
      set expected [expr {$expected & $::word_mask}]
      foreach polarity {true inverted} word [list $expected [expr {$expected ^ $::word_mask}]] {
        set key [list $slot $polarity]
        set matching {}
        foreach {net net_word} [array get value] {
          if {$net_word == $word && ($round == 0 || [lsearch -exact [dict get $candidates $key] $net] >= 0)} {
            lappend matching $net
          }
        }
        dict set candidates $key $matching
      }
    }
  }

  # Pinned net and readers of each slot
  set plans {}
  foreach {slot evict_n} $slots {
    set evict_driver [driver_of $evict_n]
    lassign [center [$evict_driver getInst]] x y

    # The nearest net of the right polarity, else the nearest of the
    # other, which then takes a spare inverter
    set pinned NULL
    foreach polarity {true inverted} {
      set best 0
      foreach net [dict get $candidates [list $slot $polarity]] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          continue
        }
        set gap [distance [$driver getInst] $x $y]
        if {$pinned eq "NULL" || $gap < $best} {
          set pinned $net
          set best $gap
        }
      }
      if {$pinned ne "NULL"} {
        break
      }
    }
    if {$pinned eq "NULL"} {
      error "flb: no net carries pinned of slot $slot"
    }
    set equal_nets [llength [dict get $candidates [list $slot $polarity]]]

    set readers {}
    set reader_x 0
    set reader_y 0
    foreach iterm [$evict_n getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers $iterm
        lassign [center [$iterm getInst]] inst_x inst_y
        set reader_x [expr {$reader_x + $inst_x}]
        set reader_y [expr {$reader_y + $inst_y}]
      }
    }
    if {![llength $readers]} {
      error "flb: [$evict_n getName] has no reader"
    }
    set reader_x [expr {$reader_x / [llength $readers]}]
    set reader_y [expr {$reader_y / [llength $readers]}]
    dict set plans $slot [list $evict_n $pinned $polarity $equal_nets $readers $x $y $reader_x $reader_y]
  }

  # The AO22 stands between the driver and the readers of evict_n, and
  # the slot whose path then misses most sets the sweep's slack. Priced
  # by distance, the pairing left one slot short (runs Q11 and Q13);
  # priced by distance less A's slack, it gave slot 1 the spare of Q11
  # again. Each slot's nearest spares
  # are therefore tried in turn: the AO22 joined between driver and
  # readers (A2 and B2 left open, so that no tie constant hides an arc),
  # wires estimated from placement, and the worst setup slack at the
  # slow corner through its output read. A pair costs that slack's
  # shortfall. The pairing makes the dearest pair as cheap as it can be,
  # then the sum under that bound. Every trial is undone before the next.
  set ::clock_tree_built 1
  read_sdc $::env(FLB_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set dbu [expr {double([$::block getDbUnitsPerMicron])}]
  set ao22s [free_spares AO22x]
  set costs [dict create]
  set tried_per_slot 8
  dict for {slot plan} $plans {
    lassign $plan evict_n pinned - - readers x y reader_x reader_y
    set by_detour {}
    foreach inst $ao22s {
      lappend by_detour [list [expr {[distance $inst $x $y] + [distance $inst $reader_x $reader_y]}] $inst]
    }
    foreach entry [lrange [lsort -integer -index 0 $by_detour] 0 [expr {$tried_per_slot - 1}]] {
      lassign $entry detour inst
      set slack [trial_slack $inst $evict_n $pinned $readers]
      dict set costs $slot $inst [expr {round(-$slack)}]
      connection [format "slot %s: trial %s, %.1f um of detour, %.1f ps of setup slack" $slot [$inst getName] \
        [expr {$detour / $dbu}] $slack]
    }
  }
  set chosen [cheapest_pairing $costs]
  set taken [dict values $chosen]
  dict for {slot inst} $chosen {
    connection [format "slot %s: %s chosen, %d ps of estimated setup slack" $slot [$inst getName] \
      [expr {-[dict get $costs $slot $inst]}]]
  }

  set tie_highs [free_spares TIEHIx]
  set invs [free_spares INVx]
  set tie_nets [dict create]
  foreach {slot -} $slots {
    lassign [dict get $plans $slot] evict_n pinned polarity equal_nets readers x y reader_x reader_y
    if {![dict exists $chosen $slot]} {
      error "flb: no free spare AO22 left for slot $slot"
    }
    set ao22 [dict get $chosen $slot]
    lassign [center $ao22] ao22_x ao22_y
    connection [format "slot %s: %s, %.1f um from the evict_n driver, %.1f um from its readers" $slot [$ao22 getName] \
      [expr {[distance $ao22 $x $y] / $dbu}] [expr {[distance $ao22 $reader_x $reader_y] / $dbu}]]

    # A tie-high output serves every AO22 that it is nearest to
    set tie [nearest $tie_highs $ao22_x $ao22_y {}]
    if {![dict exists $tie_nets $tie]} {
      set tie_net [odb::dbNet_create $::block "eco_b_tie_high_[dict size $tie_nets]"]
      rewire [output_of $tie] $tie_net
      dict set tie_nets $tie $tie_net
      connection "slot $slot: [pin_name [output_of $tie]] -> [$tie_net getName]"
    }
    set tie_net [dict get $tie_nets $tie]

    if {$polarity eq "inverted"} {
      set pinned_inv [nearest $invs $ao22_x $ao22_y $taken]
      lappend taken $pinned_inv
      set pinned_net [odb::dbNet_create $::block "eco_b_pinned_$slot"]
      set pinned_input [input_of $pinned_inv]
      rewire $pinned_input $pinned
      rewire [output_of $pinned_inv] $pinned_net
      connection "slot $slot: [pin_name $pinned_input] <- [$pinned getName] (pinned inverted, one of $equal_nets equal nets)"
      connection "slot $slot: [pin_name [output_of $pinned_inv]] -> [$pinned_net getName]"
      set pinned $pinned_net
    } else {
      connection "slot $slot: [$pinned getName] carries pinned (one of $equal_nets equal nets)"
    }

    set evict_n_net [odb::dbNet_create $::block "eco_b_evict_n_$slot"]
    foreach {pin net} [list A1 $evict_n B1 $pinned A2 $tie_net B2 $tie_net] {
      set iterm [$ao22 findITerm $pin]
      rewire $iterm $net
      connection "slot $slot: [pin_name $iterm] <- [$net getName]"
    }
    rewire [output_of $ao22] $evict_n_net
    connection "slot $slot: [pin_name [output_of $ao22]] -> [$evict_n_net getName]"
    foreach iterm $readers {
      rewire $iterm $evict_n_net
      connection "slot $slot: [pin_name $iterm] <- [$evict_n_net getName] (was [$evict_n getName])"
    }
  }
}

# ----------------------------------------------------------------
# Top: only link-down triggers a rebind
# ----------------------------------------------------------------

# Layout repair may remap the cell under a new name, and may fold the
# last gate of hit_disabled into it, though it keeps the name of the
# output net. The cell is then the driver of the net that u_rebind_or
# drove in A's synthesized netlist.
proc synthesized_pins {cell_pattern} {
  set netlist [open $::env(FLB_SYNTH_NETLIST)]
  set text [read $netlist]
  close $netlist
  set pattern "\\S*$cell_pattern\\S*\\s*\\((\[^;\]*)\\);"
  if {![regexp -- $pattern $text -> body]} {
    error "flb: no $cell_pattern in $::env(FLB_SYNTH_NETLIST)"
  }
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\S+)\s*\)} $body] {
    dict set pins $pin $net
  }
  return $pins
}

proc rebind_change {} {
  set pins [synthesized_pins u_rebind_or]
  set cell NULL
  foreach inst [$::block getInsts] {
    if {[string match *u_rebind_or* [$inst getName]]} {
      set cell $inst
    }
  }
  if {$cell eq "NULL"} {
    set output_net [$::block findNet [dict get $pins Y]]
    if {$output_net eq "NULL"} {
      error "flb: net [dict get $pins Y] of u_rebind_or is gone from $::design"
    }
    set cell [[driver_of $output_net] getInst]
    connection "rebind: u_rebind_or is [$cell getName] ([[$cell getMaster] getName]) in the layout, found by its output net"
  }
  set link_down [$::block findNet [dict get $pins A]]
  if {$link_down eq "NULL"} {
    error "flb: net [dict get $pins A] (hit_link_down) of u_rebind_or is gone from $::design"
  }

  # The pin to tie low is one whose low value leaves the output equal to
  # hit_link_down over every sample, which is B's rebind select. The pin
  # on the synthesized hit_disabled net is taken first where it serves.
  set master [$cell getMaster]
  set inputs {}
  set input_iterms {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
      lappend input_iterms $iterm
    }
  }
  set output [[[output_of $cell] getMTerm] getName]
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  set function [get_property [lindex [get_lib_pins [get_name $lib_cell]/$output] 0] function]
  set name [function_proc [$master getName] $output $function $inputs]
  if {$name eq ""} {
    error "flb: no function for [$master getName]/$output"
  }
  build_gates
  set serving $input_iterms
  for {set round 0} {$round < 8} {incr round} {
    array unset value
    array set value [simulate]
    if {![info exists value($link_down)]} {
      error "flb: [$link_down getName] is read by no gate"
    }
    set kept {}
    foreach iterm $serving {
      set args {}
      foreach other $input_iterms {
        lappend args [expr {$other eq $iterm ? 0 : $value([$other getNet])}]
      }
      if {[$name {*}$args] == $value($link_down)} {
        lappend kept $iterm
      }
    }
    set serving $kept
  }
  if {![llength $serving]} {
    error "flb: no input of [$cell getName] leaves it equal to [$link_down getName] when tied low"
  }
  set pin [lindex $serving 0]
  foreach iterm $serving {
    if {[[$iterm getNet] getName] eq [dict get $pins B]} {
      set pin $iterm
    }
  }

  set hit_disabled [$pin getNet]
  lassign [center $cell] x y
  set tie [nearest [free_spares TIELO] $x $y {}]
  set tie_net [[output_of $tie] getNet]
  rewire $pin $tie_net
  connection "rebind: [pin_name $pin] <- [$tie_net getName] from [$tie getName] (was [$hit_disabled getName]; [$cell getName] now gives [$link_down getName])"
}

switch -- $design {
  flb_bank { sweep_change }
  flb_top  { rebind_change }
  default  { error "flb: stepping B changes nothing in $design" }
}

# ----------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------

global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  connection "rerouted [$net getName]"
}
global_route -end_incremental

set tech   [[ord::get_db] getTech]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set drc_report [file rootname $::env(FLB_OUT)]_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1

if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "flb: detailed routing after the ECO left faults, see $drc_report"
}
write_db $::env(FLB_OUT)
