# --------------------------------------------------------------------
# flb_bank.shift.sdc
# Flow-table bank constraints, scan shift mode
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Scan shift is on in this mode, so every scan mux passes the chain.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------------

# Leave the driver out (timing_views = 1) while timing views are written,
# because the abstract would count it into every arc.
if {![info exists timing_views] || !$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# --------------------------------------------------------------------
# Boundary ports (clk, 25% of the period inside the bank)
# --------------------------------------------------------------------

set core    [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$core -max 7500 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 7500 $outputs
set_output_delay {*}$core -min 0    $outputs
