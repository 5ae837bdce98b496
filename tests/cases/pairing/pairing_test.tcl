# ----------------------------------------------------------------
# pairing_test.tcl
# The ECO's pairing of slots with spares, against every pairing
# ----------------------------------------------------------------

# Each random cost table is paired by the ECO's procedure and by trying
# every assignment (costs from -30 to 39, as slack-priced ones can be
# below zero). The dearest pair and then the sum must both equal
# the best that any assignment reaches. A table with more slots than
# spares must stop the procedure with an error. With "bad" as argument
# the test pairs by cheapest-first over all slots instead, which must
# fail it.

source [file join [file dirname [file normalize [info script]]] ../../../eco/pairing.tcl]

proc greedy_pairing {costs} {
  set pairs {}
  dict for {slot row} $costs {
    dict for {inst cost} $row {
      lappend pairs [list $cost $slot $inst]
    }
  }
  set chosen [dict create]
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost slot inst
    if {[dict exists $chosen $slot] || [lsearch -exact $taken $inst] >= 0} {
      continue
    }
    dict set chosen $slot $inst
    lappend taken $inst
  }
  return $chosen
}

proc score {costs pairs} {
  set worst -1000000
  set sum 0
  dict for {slot inst} $pairs {
    set cost [dict get $costs $slot $inst]
    set worst [expr {max($worst, $cost)}]
    incr sum $cost
  }
  return [list $worst $sum]
}

# Best (worst pair, sum) over every assignment of distinct spares
proc best_score {costs slots spares} {
  set best {}
  foreach assignment [assignments [llength $slots] $spares {}] {
    set worst -1000000
    set sum 0
    foreach slot $slots inst $assignment {
      set cost [dict get $costs $slot $inst]
      set worst [expr {max($worst, $cost)}]
      incr sum $cost
    }
    if {![llength $best] || $worst < [lindex $best 0] ||
        ($worst == [lindex $best 0] && $sum < [lindex $best 1])} {
      set best [list $worst $sum]
    }
  }
  return $best
}

proc assignments {count spares used} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach inst $spares {
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    foreach rest [assignments [expr {$count - 1}] $spares [concat $used [list $inst]]] {
      lappend result [concat [list $inst] $rest]
    }
  }
  return $result
}

set method [expr {[lindex $argv 0] eq "bad" ? "greedy_pairing" : "cheapest_pairing"}]
expr {srand(7)}
set failures 0
set tables 0
for {set table 0} {$table < 300} {incr table} {
  set slot_count [expr {1 + int(rand() * 5)}]
  set spare_count [expr {$slot_count + int(rand() * 3)}]
  set spares {}
  for {set i 0} {$i < $spare_count} {incr i} {
    lappend spares "spare$i"
  }
  set costs [dict create]
  for {set slot 0} {$slot < $slot_count} {incr slot} {
    foreach inst $spares {
      dict set costs $slot $inst [expr {int(rand() * 70) - 30}]
    }
  }
  set pairs [$method $costs]
  set distinct [lsort -unique [dict values $pairs]]
  set expected [best_score $costs [dict keys $costs] $spares]
  set got [score $costs $pairs]
  incr tables
  if {[dict size $pairs] != $slot_count || [llength $distinct] != $slot_count || $got ne $expected} {
    incr failures
    if {$failures <= 3} {
      puts "table $table: paired $pairs, (worst, sum) $got, best $expected"
    }
  }
}

# One spare for two slots
set short [dict create 0 {spare0 5} 1 {spare0 7}]
if {[catch {$method $short} message]} {
  puts "two slots, one spare: stopped ($message)"
} else {
  puts "two slots, one spare: paired $message without an error"
  incr failures
}

puts "$tables tables, $failures failed"
exit [expr {$failures ? 1 : 0}]
