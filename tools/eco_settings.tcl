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
