# ----------------------------------------------------------------
# placed_timing.tcl
# Setup and hold of a placed level at one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(FLB_DB)

read_sdc $::env(FLB_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

puts "corner $::env(FLB_CORNER)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
