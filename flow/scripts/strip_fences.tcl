# ----------------------------------------------------------------
# strip_fences.tcl
# Key unit fenced into the north strip
# ----------------------------------------------------------------

# Without a fence the placer spread the hit merge, tracker, filter and
# insert controller over both strips, and 6,200 nets crossed the
# partitions on M7. The key unit alone goes to the north strip, as the
# floorplan has it, and every other cell must then stand in the south
# strip. Only registers keep their module's name after synthesis, so
# the fence takes the named registers and the logic of their inputs
# back to the nearest register or port.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip [expr {round($::env(FLB_NORTH_STRIP) * $dbu)}]
set modules $::env(FLB_NORTH_MODULES)

proc ::flb_clocked {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set members [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $modules [lindex [split [$inst getName] .] 0]] >= 0} {
    dict set members [$inst getName] $inst
    lappend queue $inst
  }
}

# Input cones, stopping at registers, clock gates, macros and ports
while {[llength $queue] > 0} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $members [$source getName]] || [[$source getMaster] isBlock] || [flb_clocked $source]} {
        continue
      }
      dict set members [$source getName] $source
      lappend queue $source
    }
  }
}

set region [odb::dbRegion_create $block north_strip]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region north_strip]
foreach inst [dict values $members] {
  $group addInst $inst
}
utl::info FLW 955 "north strip holds [dict size $members] cells of [join $modules {, }] and their input logic"
