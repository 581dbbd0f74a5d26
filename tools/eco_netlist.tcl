# ---------------------------------------------------------------
# eco_netlist.tcl  Routed partition's netlist updated to a new one
# ---------------------------------------------------------------

# laypnr's update_netlist gives the layout the logic of a new netlist and
# keeps the cells that still serve. It also drops what the new netlist
# lacks, the scan chains and the buffers of repair, so its result is not
# kept: scripts/eco_patch.py takes from the two netlists written here
# only the changes of function, and flow/bank/eco.tcl applies them.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_INPUT)
write_verilog $::env(ECO_START_NETLIST)
update_netlist $::env(ECO_NETLIST)
write_verilog $::env(ECO_UPDATED_NETLIST)
