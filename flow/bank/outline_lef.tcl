# ---------------------------------------------------------------
# outline_lef.tcl  Partition LEF from its placed database
# ---------------------------------------------------------------

# The outline and pins are fixed from the floorplan on, so the placed
# partition gives the top's floorplan the same cell as the routed one.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHECK_DB)

file mkdir $::env(RESULTS)
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/l2c_bank.lef
