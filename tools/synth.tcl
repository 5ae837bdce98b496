# --------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# --------------------------------------------------------------------
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC BOXES THREADS FILE...
# BOXES is a comma list of hardened partitions kept as black boxes, or "-".

lassign $argv level out_dir sdc boxes threads
set files [lrange $argv 5 end]

set_thread_count $threads

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# Slow corner, all three Vt flavours. The SRAM views come last because the
# first file sets the time unit (ps) and theirs are in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by
# hand or by the scan swap, never chosen here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# --------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------

# Registers pair by name with the RTL and never hold their complement, so
# the equivalence and sign-off checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

foreach box [split $boxes ,] {
    if {$box ne "-"} { read_rtl -blackbox $box }
}
read_rtl -top $level {*}$files
link_design $level

read_sdc -read_dir /opt/signoff $sdc

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------

file mkdir $out_dir/synth.stages
synthesize -stages $out_dir/synth.stages

write_netlist $out_dir/synth.v

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

report_results
report_wns
report_tns
report_checks -group_path_count 3
report_cell_usage -flat
