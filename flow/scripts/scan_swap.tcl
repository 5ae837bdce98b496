# ----------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by scan flops
# ----------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "[$block getName] has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# ----------------------------------------------------------------
# Swap DFFHQNxN for SDFHxN
# ----------------------------------------------------------------

# SDFH has two more pins than DFFHQN, so swapMaster refuses it. Each
# flop is rebuilt in place under its own name instead. Like DFFHQN,
# SDFH has only QN, so the data polarity is unchanged.
set swapped   0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
        && ![string match ICG* $master_name] \
        && ![string match SDFH* $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster SDFHx1_$suffix]
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 921 "$swapped flops replaced by scan flops"
foreach entry $unscanned {
  utl::warn FLW 922 "no scan twin for $entry"
}
