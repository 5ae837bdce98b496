# ----------------------------------------------------------------
# pairing.tcl
# Pairing of slots with spare cells for the stepping-B ECO
# ----------------------------------------------------------------

# costs is a dict slot -> spare -> cost. The result pairs every slot
# with a spare of its own, such that the dearest pair is as cheap as any
# pairing allows, and the sum is least among the pairings under that
# bound. Ties go to the lower slot and the first spare listed, so a
# rerun on the same database gives the same pairs.
proc pairing_within {costs bound} {
  set matched_slot [dict create]
  foreach slot [lsort -integer [dict keys $costs]] {
    set visited [dict create]
    if {![augment $costs $bound $slot visited matched_slot]} {
      return {}
    }
  }
  set pairs [dict create]
  dict for {inst slot} $matched_slot {
    dict set pairs $slot $inst
  }
  return $pairs
}

proc augment {costs bound slot visited_name matched_name} {
  upvar $visited_name visited
  upvar $matched_name matched_slot
  dict for {inst cost} [dict get $costs $slot] {
    if {$cost > $bound || [dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    if {![dict exists $matched_slot $inst] ||
        [augment $costs $bound [dict get $matched_slot $inst] visited matched_slot]} {
      dict set matched_slot $inst $slot
      return 1
    }
  }
  return 0
}

proc cheapest_pairing {costs} {
  set values {}
  dict for {slot row} $costs {
    lappend values {*}[dict values $row]
  }
  set values [lsort -integer -unique $values]
  if {![llength [pairing_within $costs [lindex $values end]]]} {
    error "flb: fewer free spare AO22 than slots"
  }
  # Least bound by bisection over the costs that occur
  set low 0
  set high [expr {[llength $values] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[llength [pairing_within $costs [lindex $values $middle]]]} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set bound [lindex $values $low]

  # Least sum under the bound, by shortest augmenting paths: each slot
  # in turn reaches a free spare along the path of least added cost
  # (Bellman-Ford, since moving a paired slot gives back its cost).
  set owner [dict create]
  set pairs [dict create]
  foreach slot [lsort -integer [dict keys $costs]] {
    set reach [dict create $slot 0]
    set via [dict create]
    set changed 1
    while {$changed} {
      set changed 0
      foreach from [lsort -integer [dict keys $reach]] {
        set base [dict get $reach $from]
        dict for {inst cost} [dict get $costs $from] {
          if {$cost > $bound || ([dict exists $pairs $from] && [dict get $pairs $from] eq $inst)} {
            continue
          }
          set at_inst [expr {$base + $cost}]
          if {[dict exists $via $inst] && [lindex [dict get $via $inst] 1] <= $at_inst} {
            continue
          }
          dict set via $inst [list $from $at_inst]
          set changed 1
          if {[dict exists $owner $inst]} {
            set next [dict get $owner $inst]
            set at_next [expr {$at_inst - [dict get $costs $next $inst]}]
            if {![dict exists $reach $next] || $at_next < [dict get $reach $next]} {
              dict set reach $next $at_next
            }
          }
        }
      }
    }
    set end NULL
    set best 0
    dict for {inst entry} $via {
      if {![dict exists $owner $inst] && ($end eq "NULL" || [lindex $entry 1] < $best)} {
        set end $inst
        set best [lindex $entry 1]
      }
    }
    if {$end eq "NULL"} {
      error "flb: no pairing of slot $slot within $bound"
    }
    # Walk back, moving each slot on the path to the spare it reached
    set inst $end
    while 1 {
      set from [lindex [dict get $via $inst] 0]
      set previous [expr {[dict exists $pairs $from] ? [dict get $pairs $from] : "NULL"}]
      dict set pairs $from $inst
      dict set owner $inst $from
      if {$from == $slot} {
        break
      }
      set inst $previous
    }
  }
  return $pairs
}
