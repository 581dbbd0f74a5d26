# ---------------------------------------------------------------
# repair.tcl  Buffering, legal placement and setup repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/4_stitch.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/wires.tcl

# ===============================================================
# Regions released
# ===============================================================

# The top's unit regions guide the global placement only. The detailed
# placer keeps every cell that is not a member out of their boxes, so the
# repair buffers of the strips' long nets stood only in the gaps between
# them: relay to bank 3 ran through the north strip and back across two
# partitions (-163.6 ps), and the tree's trunk and buffers were pushed to
# the units' edges. Released here, the same placement was repaired to
# +65.1 ps (run pnr-top-7i). The placed cells stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set reports $::env(RESULTS)/reports
file mkdir $reports

# ===============================================================
# Electrical repair
# ===============================================================

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose

# ===============================================================
# Setup repair
# ===============================================================

# Clocks are still ideal here, so hold is left to the tree stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

write_db  $::env(RESULTS)/5_repair.odb
write_def $::env(RESULTS)/5_repair.def
write_verilog $::env(RESULTS)/5_repair.v

# ===============================================================
# Reports
# ===============================================================

estimate_parasitics -placement

report_worst_slack -max -digits 1 >  $reports/timing.rpt
report_tns -digits 1              >> $reports/timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt

# Congestion from a global route of the placed cells, with the capacity
# that the route stage leaves to the detailed router. The route itself is
# not kept, and the per-layer table stands in the stage's log. On an
# overfull top the rounds against overflow each took about a minute and
# gained little, so they are cut to eight.
source $::env(FLOW_DIR)/layers.tcl
global_route -allow_congestion -congestion_iterations 8 -verbose \
  -congestion_report_file $reports/congestion_placed.rpt

if {$::env(LEVEL) eq "l2c"} {
  source $::env(FLOW_DIR)/top/strips.tcl

  # The placement estimate gives every net the kit's average wire (32 ohm/um),
  # while the router takes the long reset trunks and strip buses to M6 and
  # M7 (12 ohm/um). Timing from the global routes is reported beside it.
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 >  $reports/timing_global_route.rpt
  report_tns -digits 1              >> $reports/timing_global_route.rpt
  puts [exec cat $reports/timing_global_route.rpt]
}
