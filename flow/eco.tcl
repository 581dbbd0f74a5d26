# ---------------------------------------------------------------
# eco.tcl  Setup and hold repair on the routed layout
# ---------------------------------------------------------------

# The tree stage repairs setup on placement estimates, and the route's
# own wires then cost the top 130 ps more: its extracted WNS was -324 ps
# where the tree stage read -197 ps (run route-top-4). The worst paths
# were chains of x2 and x3 repair buffers on long strip wires. This stage
# reads the sign-off extraction of the routed layout, repairs setup and
# then hold on it, reroutes only the nets whose pins changed or moved, and
# keeps every other wire as routed.

set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/hold.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set ::clock_tree_built 1
set ::env(SCAN_ENABLE) 0
read_sdc -mode func $::env(SDC)
unset ::env(SCAN_ENABLE)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_slow  -mode func  -liberty $libraries(SS)
define_scene func_fast  -mode func  -liberty $libraries(FF)
define_scene shift_slow -mode shift -liberty $libraries(SS)
define_scene shift_fast -mode shift -liberty $libraries(FF)

source $::env(FLOW_DIR)/wires.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# ===============================================================
# Parasitics of the routed layout
# ===============================================================

# The sign-off command's extraction of the routed layout (ECO_SPEF). The
# kit has one set of rules, so both corners read the same file. The
# flow's own extraction finds no rules file for ASAP7 and read the routed
# top's worst setup slack 50 ps better (-324.6 against -374.4 ps in run
# route-top-4).
read_spef $::env(ECO_SPEF)

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set before [open $reports/eco_before.rpt w]
puts $before [format "setup %.1f ps, TNS %.1f ns, hold %.1f ps" [sta::worst_slack -max] \
  [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min]]
close $before

# ===============================================================
# Repair
# ===============================================================

# Every placed cell is locked, so that detailed placement moves only the
# cells that repair adds or resizes, and is released again afterwards.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# On the parasitics of run route-top-4 the setup repair took the routed
# top from -374 to about -120 ps by resizing some 450 cells. With a hold
# margin of 2 ps the hold repair added 7,682 buffers for 495 endpoints, so
# it keeps none beyond the constraints' uncertainty.
global_route -start_incremental
source $::env(ECO_TOOL_SETTINGS)

# The reset trunks take the double rule, and hold cells that paths
# missing setup no longer need go (flow/top/eco_moves.tcl). Replayed on
# route-top-37 the removal took 698 of the 1,108 hold cells on 609 such
# paths and TNS from -15.4 to -3.3 ns before the setup repair.
# The port inputs' hold is timed against sign-off's FF reference register
# (flow/top/port_hold.tcl), so that the hold cells that go are judged on
# the same hold as the repair's.
source $::env(FLOW_DIR)/top/port_hold.tcl
source $::env(FLOW_DIR)/top/eco_moves.tcl
set widened [widen_reset_trunks reset_trunk_*_net]
set joined [remove_excess_hold_cells 10]

# The setup repair alone left one pin over the slew limit at sign-off
# (0.357 against 0.32 ns, run route-top-37-eco-r), so slew and
# capacitance are repaired first on the routed wires.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0
repair_hold 0

foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] &&
      [lindex [dict get $masters [$inst getName]] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of every net that touches a new, resized or moved cell go,
# and the incremental global route and the detailed router route them
# again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    lassign [dict get $masters $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The widened trunks and the nets joined by removed hold cells are routed
# again too.
foreach name [concat $widened $joined] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# The markers of the router's report, and the signal nets at each
proc router_markers {report} {
  set violations 0
  set nets [dict create]
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set drc_file [open $report]
  foreach line [split [read $drc_file] \n] {
    set line [string trim $line]
    if {[string match {violation type:*} $line]} {
      incr violations
    } elseif {[string match {srcs:*} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $drc_file
  return [list $violations [dict keys $nets]]
}

detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -droute_time_limit 3600 -verbose 1
lassign [router_markers $reports/eco_drc.rpt] violations marker_nets

# The incremental route of run route-top-5 left 45 markers, where the
# router itself says that a further call goes on from its wires. Each
# further round takes out the wires of the signal nets at the markers and
# routes them again along their guides. On route-top-37 with this stage's
# moves the rounds left 72, 6, 4 and 8 markers, all at partition 0's
# south-west corner, so each round after the first draws the router's
# choices anew (its seed), a round that leaves more markers than the best
# so far is taken back, and up to eight rounds are made. The layout tool's settings
# (ECO_TOOL_SETTINGS) keep the best route and take a round back.
set best_violations $violations
set best_nets       $marker_nets
eco_keep_route
for {set round 1} {$best_violations > 0 && $round <= 8} {incr round} {
  set ripped 0
  foreach name $best_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name of the router's markers"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
    -droute_time_limit 3600 -verbose 1 -or_seed [expr {$round - 1}]
  lassign [router_markers $reports/eco_drc.rpt] violations marker_nets
  puts "eco: round $round, wires of $ripped nets taken out, $violations markers after it (best $best_violations)"
  if {$violations < $best_violations} {
    set best_violations $violations
    set best_nets       $marker_nets
    eco_keep_route
  } else {
    eco_take_back_route
  }
}
# The report of the route that is kept
eco_check_route $reports/eco_drc.rpt
lassign [router_markers $reports/eco_drc.rpt] violations marker_nets
if {$violations != $best_violations} {
  error "eco: $violations markers in the kept route, where its round left $best_violations"
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

write_db $::env(RESULTS)/7_eco.odb

# ===============================================================
# Reports
# ===============================================================

# The repaired layout is timed on the flow's own extraction, which read
# the routed top 50 ps better than sign-off's (-324.6 against -374.4 ps in
# run route-top-4); sign-off extracts the whole layout again.
# A layout with router markers is refused by the extraction and timed on
# placement estimates instead.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} refusal]} {
  puts "eco: no extraction of the repaired layout ($refusal), placement estimates used"
  estimate_parasitics -placement
} else {
  write_spef $::env(RESULTS)/eco_after.spef
  read_spef $::env(RESULTS)/eco_after.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set after [open $reports/eco_after.rpt w]
puts $after [format "setup %.1f ps, TNS %.1f ns, hold %.1f ps, router markers %d" [sta::worst_slack -max] \
  [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min] $violations]
close $after
