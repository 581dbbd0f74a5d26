# ---------------------------------------------------------------
# cts.tcl  Clock tree and timing repair in every mode and corner
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ===============================================================
# Libraries of both corners
# ===============================================================

# Hold is repaired at FF while setup is kept at SS, so both corners are
# loaded together and each mode is timed at both. The memories have one
# typical view, which serves both corners under the constraints' derate.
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

# Hardened partitions, at the top only
if {$::env(LEVEL) eq "l2c"} {
  lappend libraries(SS) $::env(BANK_LIB)
  lappend libraries(FF) $::env(BANK_FAST_LIB)
}

foreach file [lsort -unique [concat $libraries(SS) $libraries(FF)]] {
  read_liberty $file
}

read_db $::env(RESULTS)/5_repair.odb
source $::env(FLOW_DIR)/hold.tcl

# The top's unit regions keep every cell that is not a member out, so the
# trunk, the tree and the repair buffers of a unit were pushed to its
# edge. The centre tap then stood 116 um east of the middle of the
# switch, and the clk port registers spread over 328 ps. The placed cells
# stay where they are, and the regions are released for the rest of the
# flow.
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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ===============================================================
# Modes
# ===============================================================

# The functional constraints hold scan_en low and the shift constraints
# hold it high, so that the scan enable is timed in neither and the scan
# inputs of the flops get hold repair from the shift mode.
proc read_modes {} {
  set ::env(SCAN_ENABLE) 0
  read_sdc -mode func $::env(SDC)
  unset ::env(SCAN_ENABLE)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

read_modes
define_scene func_slow  -mode func  -liberty $libraries(SS)
define_scene func_fast  -mode func  -liberty $libraries(FF)
define_scene shift_slow -mode shift -liberty $libraries(SS)
define_scene shift_fast -mode shift -liberty $libraries(FF)
set scenes {func_slow func_fast shift_slow shift_fast}

source $::env(FLOW_DIR)/wires.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

# ===============================================================
# Port buffers
# ===============================================================

# Sign-off wants a buffer between every switching port and the logic, so
# that the partition's pins see one known load and drive. Clock and
# constant ports are left out, and the scan enable already has its tree.
buffer_ports -inputs -outputs

# A port whose net already ends in one repeater gets no new buffer, and the
# tree stage's repair then took that repeater out and joined the logic to
# the pin (up_op[0] of route-bank-4). Each port's lone buffer is kept.
set kept_port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept_port_buffers
    }
  }
}
puts "cts: $kept_port_buffers port buffers kept through repair"
detailed_placement

# ===============================================================
# Memory clock pins
# ===============================================================

# The tree builder puts macros on a tree of their own, which reaches them
# well ahead of the flops and costs hold buffers on every memory input.
# Their clock pins are taken off the clock net here and joined to the
# register tree once it is built. A register file has a read and a write
# clock (rclk, wclk), and both stay on one buffer, so that the two ports
# are clocked alike.
set clock_port_net [[$block findBTerm clk] getNet]
set memory_clocks  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] ne $clock_port_net} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on the clk port's net"
    }
    dict lappend memory_clocks [$inst getName] $iterm
    $iterm disconnect
  }
  if {![dict exists $memory_clocks [$inst getName]]} {
    error "cts: memory [$inst getName] has no clock pin"
  }
}
puts "cts: [dict size $memory_clocks] memories held off the tree"

# ===============================================================
# Tree
# ===============================================================

# LVT buffers of x6 to x12, sized by load. The skew bound stops the
# builder from spending skew on timing, and the sink slew keeps the
# clock pins within the 60 ps that sign-off allows at TT.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

if {$::env(LEVEL) eq "l2c"} {
  source $::env(FLOW_DIR)/top/clock.tcl
} else {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -no_inverters -apply_ndr none -max_skew 40 -max_sink_slew 70
}

set ::clock_tree_built 1

# ===============================================================
# Clock networks
# ===============================================================

# Nets reached from the clk port through buffers alone. Nets behind a
# clock gate are left out, because a memory hung there would be gated.
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || $net in $clock_nets} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pending [[$inst findITerm Y] getNet]
  }
}

# Leaves drive flops. Trunk nets drive only buffers and gates, and take
# the non-default rule of double width and spacing against crosstalk.
set leaves {}
set trunk  {}
foreach net $clock_nets {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  } else {
    lappend trunk $net
  }
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $clock_nets] clock nets, [llength $leaves] leaves, [llength $trunk] trunk nets with the double rule"

# ===============================================================
# Memories on the register tree
# ===============================================================

# A memory clock pin loads 25 fF, which would slow a leaf to 150 ps of
# slew. Each memory gets a buffer of its own instead, driven by the net
# above the nearest leaf buffer, so that it is clocked with the flops
# that the leaf serves.
set memory_buffer BUFx6f_ASAP7_75t_L
set dbu [$block getDefUnits]
dict for {name iterms} $memory_clocks {
  set pin_box  [[lindex $iterms 0] getBBox]
  set nearest  NULL
  set distance 1e18
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      lassign [$driver getLocation] x y
      set gap [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$gap < $distance && [string match BUF* [[$driver getMaster] getName]]} {
        set nearest  $driver
        set distance $gap
      }
    }
  }
  if {$nearest eq "NULL"} {
    error "cts: no leaf buffer for $name"
  }

  set parent [[$nearest findITerm A] getNet]
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend load_pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
  lassign [$nearest getLocation] x y
  insert_buffer -buffer_cell $memory_buffer -load_pins $load_pins \
    -buffer_name clkbuf_memory -net_name clknet_memory \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts [format "cts: %s below %s, %.1f um away" $name [$parent getName] \
    [expr {$distance / double($dbu)}]]
}
detailed_placement

# ===============================================================
# Timing repair
# ===============================================================

# The constraints are read again with the tree in place, so that port
# delays count from the mean arrival at the flops.
read_modes
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
detailed_placement

# Hold inside the partition reads 4 to 6 ps worse in flat timing at the
# top, so every scene keeps 8 ps in hand. The route stage repairs hold
# again on the global routes.
#
# The top's port inputs are held against sign-off's FF reference here
# already, so that their delay cells are placed before the global route.
# Held from the route stage alone, 1,373 to 2,470 endpoints took 8,000 to
# 10,000 cells there, in the band under the core pins (runs route-top-17
# and route-top-18).
estimate_parasitics -placement
# On placement estimates the top's setup read 150 to 200 ps better than
# on its global routes (+7.6 against -193.5 ps in run route-top-22), so
# its hold cells keep off paths with less setup slack than 150 ps.
if {$::env(LEVEL) eq "l2c"} {
  source $::env(FLOW_DIR)/top/port_hold.tcl
}
repair_hold 8 150
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS)/6_cts.odb

# ===============================================================
# Reports
# ===============================================================

estimate_parasitics -placement

set clock_report [open $reports/clock.rpt w]
close $clock_report
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $reports/clock.rpt
  report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1 >> $reports/clock.rpt
  report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1 >> $reports/clock.rpt
}

set timing_report [open $reports/cts_timing.rpt w]
close $timing_report
foreach scene $scenes {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -format end -group_path_count 5 \
      >> $reports/cts_timing.rpt
  }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
