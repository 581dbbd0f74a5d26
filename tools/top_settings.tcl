# ---------------------------------------------------------------
# top_settings.tcl  Layout tool settings of the top's layout
# ---------------------------------------------------------------

# Sourced by flow/top/floorplan.tcl once the reset trunks are built
# (TOP_TOOL_SETTINGS). Both settings are kept in the database, so every
# later stage keeps them.

# Reset trunks on M6 and M7
#
# The floorplan's reset trunks are fixed inverters 60 um apart, from the
# synchronizer to bank 3 and to the farthest core port. Timed with the
# kit's average wire (32 ohm/um) they reached bank 3 143 ps late in run
# route-top-8; held to M6 and M7 (12 ohm/um), where the router takes such
# wires, the same placement reads +214 ps there.
set_net_routing -layers M6-M7 [get_nets {reset_sync_head_net reset_trunk_*_net reset_gate_*_net}]

# Price of speed
#
# The top's repair stopped with 124,000 um2 free, because at the default
# price a step gained less slack than it cost in area (RSZ-9933). The
# hub and strips fill a small part of their rows, so speed is priced
# higher, as in the ECO stage.
set_opt_config -area_per_period 20
