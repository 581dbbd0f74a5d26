# ---------------------------------------------------------------
# route.tcl  Global and detailed routing with antenna checks
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ===============================================================
# Libraries of both corners
# ===============================================================

# Hold is repaired once more on the global routes, at FF in both modes,
# so both corners are loaded as in the tree stage.
foreach corner {SS FF} {
  set libraries($corner) {}
  foreach vt {LVT RVT} {
    lappend libraries($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libraries($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
}

if {$::env(LEVEL) eq "l2c"} {
  lappend libraries(SS) $::env(BANK_LIB)
  lappend libraries(FF) $::env(BANK_FAST_LIB)
}

foreach file [lsort -unique [concat $libraries(SS) $libraries(FF)]] {
  read_liberty $file
}

read_db $::env(RESULTS)/6_cts.odb
source $::env(FLOW_DIR)/hold.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ===============================================================
# Modes
# ===============================================================

# The tree is built, so the constraints count port delays from the mean
# arrival at the flops, as sign-off does.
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

# ===============================================================
# Pins against the grid
# ===============================================================

# A signal pin less than one track from a supply strap on its own layer
# cannot be reached without a short, and the detailed router then loops
# on it for hours. Such pins stop the stage here.
if {$::env(LEVEL) eq "l2c"} {
  source $::env(FLOW_DIR)/top/pins.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] $box
      }
    }
  }
}

set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [$layer getPitch]
      if {![dict exists $straps [$layer getName]]} {
        continue
      }
      foreach strap [dict get $straps [$layer getName]] {
        if {[$box xMax] + $clearance > [$strap xMin] && [$box xMin] - $clearance < [$strap xMax] &&
            [$box yMax] + $clearance > [$strap yMin] && [$box yMin] - $clearance < [$strap yMax]} {
          lappend crowded [$bterm getName]
          break
        }
      }
    }
  }
}
set crowded [lsort -unique $crowded]
set crowded_file [open $reports/crowded_pins.rpt w]
puts $crowded_file [join $crowded \n]
close $crowded_file

# A level whose pins are not yet placed clear of its straps can give the
# reason in ROUTE_ALLOW_CROWDED_PINS, and its route then runs under its
# time limit with these pins listed in the report.
if {[llength $crowded] > 0} {
  set message "[llength $crowded] pins lie within one track of a supply strap, first [lrange $crowded 0 4]"
  if {![info exists ::env(ROUTE_ALLOW_CROWDED_PINS)] || $::env(ROUTE_ALLOW_CROWDED_PINS) eq ""} {
    error "route: $message"
  }
  puts "route: $message, accepted because $::env(ROUTE_ALLOW_CROWDED_PINS)"
}

# ===============================================================
# Global route
# ===============================================================

# A fifth of each layer is held back for the detailed router's vias and
# the clock trunk's wide rule, and M2, which carries the cells' pin access,
# keeps a little more, unless the level sets its own shares.
source $::env(FLOW_DIR)/layers.tcl

# Overflow stops the stage here, before the detailed router is started,
# unless the level's settings give a reason to accept it in
# ROUTE_ALLOW_CONGESTION. The route is then finished as far as the
# router gets, and its markers are the result. Each round against
# overflow took about a minute on the top and gained little, so such a
# route gets eight.
set congestion_options {-congestion_iterations 50}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) ne ""} {
  puts "route: overflow accepted, because $::env(ROUTE_ALLOW_CONGESTION)"
  set congestion_options {-congestion_iterations 8 -allow_congestion}
}
global_route {*}$congestion_options -verbose \
  -congestion_report_file $reports/congestion.rpt

# ===============================================================
# Repair on the global routes
# ===============================================================

# Placement estimates read short wires between neighbouring flops (scan
# inputs, port registers) too fast, and extraction then took up to 15 ps
# of hold from them at FF. Slew and hold are repaired again with the
# routes' own wires, and the routes of the changed nets are updated.
#
# The top's tree stage repairs setup on placement estimates, and its
# routed layout then read 180 ps worse at sign-off (-374.6 against
# -196.8 ps in run route-top-4), while the estimate from the global routes
# came within 35 ps of sign-off's extraction (-339.7 ps). A level that sets
# ROUTE_REPAIR_SETUP repairs setup on the global routes before the last
# hold repair.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$::env(LEVEL) eq "l2c"} {
  source $::env(FLOW_DIR)/top/port_hold.tcl
}
# The top's setup repair checks hold as it goes, and takes itself back
# whole where hold is worse at its end. On the global routes of run
# route-top-36, core 3's port registers had their clock 127 ps after the
# input ports' reference at FF (a leaf of 42 registers), so their input
# paths missed hold by 68 ps before any setup move. The repair's own hold
# passes, without the delay cells, left -53 ps, and the repair was taken
# back (-331.9 ps). Replayed from the same tree stage, hold repaired first
# with the delay cells let the setup repair stand: -334.6 to -14.9 ps,
# hold met (+8.0 ps). The top repairs hold before setup here, and again
# after it.
if {$::env(LEVEL) eq "l2c" && [info exists ::env(ROUTE_REPAIR_SETUP)] && $::env(ROUTE_REPAIR_SETUP) ne ""} {
  repair_hold 8 20
}
if {[info exists ::env(ROUTE_REPAIR_SETUP)] && $::env(ROUTE_REPAIR_SETUP) ne ""} {
  # The top's tree stage puts delay cells on its port inputs for hold, and
  # this repair sized and removed them: it reached -152.8 ps and was then
  # taken back whole for the hold that it cost, leaving -346.7 ps (run
  # route-top-26). Held through the repair, on the same layout, they let
  # it reach -111.5 ps and stand.
  set held_cells {}
  if {$::env(LEVEL) eq "l2c"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
      }
    }
    puts "route: [llength $held_cells] hold cells held through setup repair"
  }
  # Removing buffers on short paths cost the port stages their hold, and
  # the repair was then taken back whole (run route-top-34).
  set removal [expr {$::env(LEVEL) eq "l2c" ? "-skip_buffer_removal" : ""}]
  repair_timing -setup -setup_margin 0 {*}$removal
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
}
repair_hold 8 20
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ===============================================================
# Antennas
# ===============================================================

set antenna_repairs [repair_antennas -ratio_margin 10]
puts "route: antenna repair added $antenna_repairs cells"
global_connect

# ===============================================================
# Detailed route
# ===============================================================

# A route still open after its time limit (an hour unless the level sets
# ROUTE_TIME_LIMIT) is not converging, so it stops with its markers left
# for the count below and for sign-off. The partition routes in a few
# minutes.
set time_limit 3600
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
  set time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -droute_time_limit $time_limit -verbose 1

set antennas [check_antennas -report_file $reports/antenna.rpt]

# Every marker in the router's report starts with its rule's name
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
      incr violations
    }
  }
  close $drc_file
}

set count_file [open $reports/route_counts.rpt w]
puts $count_file "router_violations $violations"
puts $count_file "antenna_violations $antennas"
close $count_file
puts "route: $violations router violations, $antennas antenna violations"

write_db $::env(RESULTS)/7_route.odb
