# ----------------------------------------------------------------
# pins.tcl
# Top-level pin sides
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts port_query.tcl]

set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc ::flb_span {centre width} {
  return [format "%.3f-%.3f" [expr {$centre - $width / 2.0}] [expr {$centre + $width / 2.0}]]
}

# Queue manager on the north edge
set_io_pin_constraint -region top:[flb_span $centre $::env(FLB_NORTH_PIN_SPAN)] -pin_names [flb_ports desc_* clk rst_n]

# Tool MACs on the south edge
set_io_pin_constraint -region bottom:[flb_span $centre 300] -pin_names [flb_ports dec_* link_up*]

# Ring in, interrupt and scan in on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [flb_ports ring_in_* ring_id* ring_clk ring_rst_n irq scan_in* scan_en]

# Ring out and scan out on the east edge
set_io_pin_constraint -region right:* -pin_names [flb_ports ring_out_* scan_out*]
