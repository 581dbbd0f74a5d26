# ---------------------------------------------------------------
# wires.tcl  Wire parasitics and routing layers
# ---------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock estimate is a thin-layer average (51 ohm/um). The tree
# is built on M5 and above, so clock wires take M5's values.
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock M4-$::env(MAX_LAYER)
