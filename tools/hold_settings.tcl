# ---------------------------------------------------------------
# hold_settings.tcl  Layout tool options of the top's hold repair
# ---------------------------------------------------------------

# Sourced by flow/hold.tcl (HOLD_TOOL_SETTINGS) at the top's tree, route
# and ECO stages. The hold repair pads ends that already meet the margin
# unless told otherwise: replayed on the route stage of run route-top-11
# it added 9,384 buffers, 1,795 with -hold_missed_only, and on that
# run's ECO 2,900 buffers and 600 resized cells for the 10 endpoints that
# missed (-5.6 ps at worst).
set hold_options {-hold_missed_only}
