# ---------------------------------------------------------------
# eco_settings.tcl  Layout tool settings of the ECO stage
# ---------------------------------------------------------------

# Sourced by flow/eco.tcl ahead of its setup repair (ECO_TOOL_SETTINGS).
# On the routed top of run route-top-5 the repair stopped at -44 ps by
# the flow's timing (-23.3 ps at sign-off) with 121,450 um2 free, because
# at its default price a step gained less slack than it cost in area
# (RSZ-9933). Area is cheap on the routed top, whose hub and strips fill
# a small part of their rows, so speed is priced higher.
set_opt_config -area_per_period 20

# On route-top-39 the repair stopped at its worst end, bank 3's reset pin
# behind the fixed reset trunk, after resizing one cell, and left eight
# other ends of the strip's chains missing by up to 46 ps at sign-off. The
# repair goes on past an end that it cannot close.
set_opt_config -close_reachable 1

# Routes kept and taken back
#
# The ECO stage's rounds against router markers (flow/eco.tcl) keep the
# best route so far and take a worse round back. The layout tool keeps a
# copy of the design, wires and all, under a name, and its router counts
# the markers of a route without routing.
proc eco_keep_route {} {
  save_snapshot -replace eco_best_route
}

proc eco_take_back_route {} {
  restore_snapshot eco_best_route
}

proc eco_check_route {report} {
  detailed_route -check_only -output_drc $report \
    -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER)
}
