# ----------------------------------------------------------------
# cut_clock.sed
# Top netlist with one port register unclocked
# ----------------------------------------------------------------

# link_up_q[0] is the pin register of link_up[0].
s/^\( *SDFH[^ ]* \\link_up_q\[0\]\$_DFF_P_ *\)(\.CLK([^)]*),/\1(.CLK(),/
