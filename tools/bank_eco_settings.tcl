# ---------------------------------------------------------------
# bank_eco_settings.tcl  Layout tool settings of the partition's ECO
# ---------------------------------------------------------------

# Sourced by flow/bank/eco.tcl ahead of its repair (ECO_TOOL_SETTINGS),
# which passes these options to the setup and hold repair.

# Setup repair by sizes and rebuilt cones, without buffers
#
# On the draft walker limit's patch the full repair took the changed
# partition from -545 to -38 ps with 774 buffers and 2,167 resized cells,
# where the change may add 150 cells in all and move 400. Sizes and
# rebuilt cones alone reached -61 ps with 21 cells added and 222 moved;
# steps of a few cells (-few_cells) stopped at -484 ps.
set setup_options {-remap -skip_cell_moves -skip_buffering -skip_gate_cloning}

# Hold repair only where hold is missed
#
# The same repair padded 684 endpoints that met hold narrowly with 234
# buffers, although none missed.
set hold_options {-hold_missed_only}
