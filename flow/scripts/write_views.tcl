# ----------------------------------------------------------------
# write_views.tcl
# Partition abstract and one corner's timing view
# ----------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(FLB_DB)
set design [[ord::get_db_block] getName]

# The driving cells of the inputs would be counted into every arc of
# the view, so the constraints are read without them.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(FLB_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

read_spef $::env(FLB_SPEF)

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------

# The clock's insertion delay inside the partition stays in the view,
# so the top's tree can balance against it.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(FLB_VIEWS)
write_timing_model -library_name ${design}_$::env(FLB_CORNER) \
  $::env(FLB_VIEWS)/${design}_$::env(FLB_CORNER).lib

if {$::env(FLB_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLB_VIEWS)/$design.lef
}
