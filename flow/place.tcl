# ---------------------------------------------------------------
# place.tcl  Global placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/3_scan.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/wires.tcl

# Every endpoint timed, every register clocked, no combinational loop.
# The top only reports gaps, because the partitions' views carry no arcs
# to their scan outputs until the chains are stitched.
if {![check_setup -unconstrained_endpoints -no_clock -loops -verbose] &&
    $::env(STRICT_CONSTRAINTS)} {
  error "place: the constraints leave endpoints or registers untimed"
}

# Timing-driven spreading
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Partial blockages only steer the global placer. They are removed here,
# because the taps and end caps inside them fail the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legal positions already here, so that the floorplan check and the early
# sign-off run read a placement that keeps to rows and halos.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db  $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
