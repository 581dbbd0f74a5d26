# ---------------------------------------------------------------
# hold.tcl  Hold repair of the top with the kit's delay cells
# ---------------------------------------------------------------

# The top's hold repair takes the kit's HB delay cells, which are barred
# with the kit's other small cells elsewhere, and the layout tool's hold
# options (HOLD_TOOL_SETTINGS). By default the repair also pads ends that
# already meet the margin: replayed on the route stage of run
# route-top-11, it added 9,384 buffers where 4,059 reached TNS 0, and
# 929 with both changes. The partition, signed off with buffers and the
# default repair, keeps them.
set hold_options {}
if {$::env(LEVEL) eq "l2c" && [info exists ::env(HOLD_TOOL_SETTINGS)] && $::env(HOLD_TOOL_SETTINGS) ne ""} {
  source $::env(HOLD_TOOL_SETTINGS)
}

# The top's hold cells keep clear of paths with less setup slack than
# setup_margin, which allows for the wires still to come. On route-top-22
# five cells on core3_rsp_ready's shared net, put there at the tree stage
# for a neighbour's hold, took 145 ps from the 138 response registers
# that the ready input enables (-125.7 ps after routing).
proc repair_hold {margin {setup_margin 0}} {
  if {$::env(LEVEL) ne "l2c"} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} {
    error "hold: no HB delay cells in the libraries"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$::hold_options
  set_dont_use $delay_cells
}
