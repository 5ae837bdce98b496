# --------------------------------------------------------------------
# dump_db.tcl
# Layout database written as DEF and Verilog
# --------------------------------------------------------------------

read_db $::env(DB)

write_def $::env(DEF)
write_verilog $::env(NETLIST)
