# --------------------------------------------------------------------
# port_skew.sdc
# Clock and port delays of the skew cases
# --------------------------------------------------------------------

create_clock -name clk -period 1120 [get_ports clk]

set_input_delay  952 -clock clk [get_ports din]
set_output_delay 952 -clock clk [get_ports dout]
