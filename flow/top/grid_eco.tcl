# ---------------------------------------------------------------
# grid_eco.tcl  Register file straps added to the routed top
# ---------------------------------------------------------------

# Each write-back register file draws 7.7 mW through an 8.4 um wide
# column, and under the core grid one M7 strap of each rail crosses it.
# Its whole current met M7 at five crossings of M6, so the two files read
# 14.1 and 13.7 mV on VSS where the cells beside them read 8.8 mV (2.02%
# against the limit of 2%, run route-top-39-eco2). This stage lays M6 and
# M7 straps of both rails every 2.7 um over the files, on the core grid's
# tracks, and routes again the signal nets that they cut. The same straps
# drawn into the power stage (run route-top-40) moved placement and the
# tree, and the top then missed setup by 20 ps after both ECO rounds.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_INPUT)
source $::env(ECO_TOOL_SETTINGS)

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $::env(RESULTS)/reports
file mkdir $reports

# ===============================================================
# Straps over the register files
# ===============================================================

set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend files $inst
  }
}
if {[llength $files] != 2} {
  error "grid_eco: [llength $files] register files found, 2 expected"
}

# A macro grid counts its offsets from the macro's lower left corner. The
# straps continue the core grid's pattern (M6 from 0.513 um, M7 from
# 2.0 um, at a quarter and half of its pitch), so that every fourth M7 and
# every second M6 strap lies on one of the core grid's.
proc core_offset {start origin pitch} {
  set offset [expr {fmod($start - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

global_route -start_incremental

set_voltage_domain -name CORE -power VDD -ground VSS
foreach inst $files {
  set box [$inst getBBox]
  set name register_file_[$inst getId]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [$inst getName] \
    -halo {2.16 1.08 2.16 1.08}
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
    -offset [core_offset 0.513 [expr {double([$box yMin]) / $dbu}] 2.7]
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 \
    -offset [core_offset 2.0 [expr {double([$box xMin]) / $dbu}] 2.7]
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $name -layers {M7 M8}
}
pdngen
global_connect

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "grid_eco: $net grid is not connected"
  }
}

# ===============================================================
# Signal nets cut by the straps
# ===============================================================

# The signal nets at the router's markers, read from its report
proc marker_nets {report} {
  set nets [dict create]
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match {violation type:*} $line]} {
      incr count
    } elseif {[string match {srcs:*} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$::block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
          set net [$::block findNet $name]
        }
        if {$net eq "NULL"} {
          error "grid_eco: no net $name of the router's markers"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $channel
  return [list $count [dict values $nets]]
}

proc take_out_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

eco_check_route $reports/grid_cuts.rpt
lassign [marker_nets $reports/grid_cuts.rpt] markers cut_nets
puts "grid_eco: $markers markers after the straps, [llength $cut_nets] signal nets to route again"
take_out_wires $cut_nets
global_route -end_incremental

# ===============================================================
# Route
# ===============================================================

# A round that leaves markers takes out the wires of their nets and
# routes them again with a new seed, at most eight times.
for {set round 0} {$round <= 8} {incr round} {
  detailed_route -output_drc $reports/grid_drc.rpt \
    -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
    -droute_time_limit 3600 -verbose 1 -or_seed $round
  eco_check_route $reports/grid_drc.rpt
  lassign [marker_nets $reports/grid_drc.rpt] markers round_nets
  puts "grid_eco: round $round, $markers markers"
  if {$markers == 0} {
    break
  }
  take_out_wires $round_nets
}
set antennas [check_antennas -report_file $reports/grid_antenna.rpt]
puts "grid_eco: $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "grid_eco: the route is not clean"
}

write_db $::env(RESULTS)/7_eco.odb
