# ----------------------------------------------------------------
# pins.tcl
# Load unit pin sides
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts port_query.tcl]

# Every port faces the south strip
set_io_pin_constraint -region bottom:* -pin_names [flb_ports *]
