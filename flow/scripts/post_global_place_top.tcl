# ----------------------------------------------------------------
# post_global_place_top.tcl
# Top's placement hook: fence released after global placement
# ----------------------------------------------------------------

source [file join [file dirname [info script]] post_global_place.tcl]

# The key unit's fence has done its work once the cells are placed. Kept,
# it would bar the tree's and the repair's new buffers from the north
# strip, and the first such run built 105 mm of clock wire with 179 ps of
# slew at the key unit's registers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 956 "fences released after global placement"
