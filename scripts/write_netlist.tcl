# ---------------------------------------------------------------
# write_netlist.tcl  Gate netlist of a saved layout database
# ---------------------------------------------------------------

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
