# ----------------------------------------------------------------
# strip_fences.tcl
# Top-level modules fenced into parts of the strips
# ----------------------------------------------------------------

# Without fences the placer spread the hit merge, tracker, filter and
# insert controller over both strips and along their whole length. Each
# fence takes the named registers and the logic of their inputs back to
# the nearest register or port, because only registers keep their
# module's name after synthesis. The fences hold for global placement
# only (post_global_place_top.tcl releases them).
#
# FLB_FENCES holds one entry a fence: name:strip:x_from:x_to:module,module
# with x in um from the core's west edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc ::flb_clocked {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set taken [dict create]
foreach fence $::env(FLB_FENCES) {
  lassign [split $fence :] name strip x_from x_to module_list
  set modules [split $module_list ,]

  # Registers of the modules, then their input cones
  set members [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set module [lindex [split [$inst getName] .] 0]
    if {[lsearch -exact $modules $module] >= 0 && ![dict exists $taken [$inst getName]]} {
      dict set members [$inst getName] $inst
      lappend queue $inst
    }
  }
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
        set source_name [$source getName]
        if {[dict exists $members $source_name] || [dict exists $taken $source_name]
            || [[$source getMaster] isBlock] || [flb_clocked $source]} {
          continue
        }
        dict set members $source_name $source
        lappend queue $source
      }
    }
  }

  # Region in the named strip
  if {$strip eq "north"} {
    set y0 [expr {[$core yMax] - round($::env(FLB_NORTH_STRIP) * $dbu)}]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr {[$core yMin] + round($::env(FLB_SOUTH_STRIP) * $dbu)}]
  }
  set x0 [expr {[$core xMin] + round($x_from * $dbu)}]
  set x1 [expr {min([$core xMax], [$core xMin] + round($x_to * $dbu))}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  dict for {member_name inst} $members {
    $group addInst $inst
    dict set taken $member_name 1
  }
  utl::info FLW 955 "fence $name holds [dict size $members] cells of [join $modules {, }] and their input logic"
}
