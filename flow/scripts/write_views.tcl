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
read_sdc $::env(FLB_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------

# The database is placed and unrouted, so the view is an estimate
# with ideal clocks. Its library name says so.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(FLB_VIEWS)
write_timing_model -library_name ${design}_$::env(FLB_CORNER)_placed_estimate \
  $::env(FLB_VIEWS)/${design}_$::env(FLB_CORNER).lib

if {$::env(FLB_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLB_VIEWS)/$design.lef
}
