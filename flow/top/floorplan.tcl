# ---------------------------------------------------------------
# floorplan.tcl  Top outline, partitions, hub memories and pins
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(BANK_LEF)

read_verilog $::env(NETLIST)
link_design l2c

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Index from the instance path, such as u_bank2 or g_ram[1].u_ram.u_macro
proc instance_index {name} {
  regsub -all {[0-9]+x[0-9]+} $name {} name
  if {[regexp {.*\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  if {[regexp {.*?([0-9]+)[^0-9]*$} $name -> index]} {
    return $index
  }
  return -1
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [instance_index [$inst getName]] [$inst getName]]
    }
  }
  set found [lsort -integer -index 0 [lsort -index 1 $found]]
  return [lmap entry $found {lindex $entry 1}]
}

# ===============================================================
# Outline
# ===============================================================

# Partition origins and the channels between them are multiples of
# 1.728 um, so every copy's pins land on the top's M3, M5 and M7 tracks.
set x_grid       1.728
set hub_width    [expr {45 * $x_grid}]
set channel      [expr {6 * $x_grid}]
set south_strip  30.24

# The north strip carries the switch's crossbar, whose cut at the centre
# holds about 1,800 nets, so it is 54 um tall (200 rows) where the first
# plan gave 36.
set north_strip  54.0

set banks [instances_of l2c_bank]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 l2c_bank partitions, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set width  [expr {$hub_width + 4 * $bank_width + 3 * $channel}]
set height [expr {$south_strip + $bank_height + $north_strip}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
  $width $height $bank_width $bank_height $channel]

# ===============================================================
# Partitions
# ===============================================================

set index 0
foreach bank $banks {
  set x [expr {$hub_width + $index * ($bank_width + $channel)}]
  place_macro -macro_name $bank -orientation R0 -exact -location [list $x $south_strip]
  incr index
}

# ===============================================================
# Hub memories
# ===============================================================

# The filter macros stand at the west edge, pins turned east (MY) toward
# the hub logic. The writeback buffer faces them across a 20 um channel,
# low in the hub next to the AXI pins.
set filters   [instances_of fakeram_256x128]
set writeback [instances_of fakeregfile_64x64]
if {[llength $filters] != 2 || [llength $writeback] != 2} {
  error "floorplan: expected 2 filter and 2 writeback macros,\
    found [llength $filters] and [llength $writeback]"
}

place_macro -macro_name [lindex $filters 1] -orientation MY -exact -location {0 15.12}
place_macro -macro_name [lindex $filters 0] -orientation MY -exact -location {0 99.12}
place_macro -macro_name [lindex $writeback 0] -orientation R0 -exact -location {36.72 30.24}
place_macro -macro_name [lindex $writeback 1] -orientation R0 -exact -location {36.72 60.48}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ===============================================================
# Halos and channels
# ===============================================================

set halo_x 2.16
set halo_y 1.08

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max(0, [$box xMin] - [dbu $halo_x])}] \
    [expr {max(0, [$box yMin] - [dbu $halo_y])}] \
    [expr {min([dbu $width], [$box xMax] + [dbu $halo_x])}] \
    [expr {min([dbu $height], [$box yMax] + [dbu $halo_y])}]
}

# The channels between partitions carry only wires between the strips.
# The row pieces left in them are too short for taps and are dropped.
for {set index 0} {$index < 3} {incr index} {
  set x1 [expr {$hub_width + ($index + 1) * $bank_width + $index * $channel}]
  odb::dbBlockage_create $block \
    [dbu $x1] [dbu $south_strip] \
    [dbu [expr {$x1 + $channel}]] [dbu [expr {$south_strip + $bank_height}]]
}

# ===============================================================
# Regions
# ===============================================================

# Synthesis keeps the hierarchical names of registers and clock gates, so
# each unit's registers are held in its region and its logic follows them.
# The regions are inclusive, so repair buffers and the free pipelines
# (status, credit and snoop stages) may still use them. The database
# escapes the brackets of these names, and the patterns match them bare.
# A region may have several boxes (x1 y1 x2 y2 each), and no two regions
# overlap, because the detailed placer gives each row to one region.
proc region {name patterns args} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set bare [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $bare]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: region $name matches no cell"
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach {x1 y1 x2 y2} $args {
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    puts [format "floorplan: region %-10s box %7.1f..%7.1f x %6.1f..%6.1f um" $name $x1 $x2 $y1 $y2]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "floorplan: region %-10s %6d cells %8.0f um2" $name [llength $members] $area]
  return $area
}

proc cell_area {patterns} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set bare [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $bare]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

set partition_top [expr {$south_strip + $bank_height}]
set strip_top     [expr {$south_strip - $halo_y}]

# The south strip enters the hub in its lowest 30 um, so the hub end of
# its chains and buses stands there, east of the filter macros. Spread over
# the whole hub, these registers pulled the strip's wires up the hub's east
# edge, and the router spilled them over bank 0.
set filter_east [expr {16.72 + $halo_x}]
set hub_east    [expr {$hub_width - $halo_x}]
region hub_end {u_south_strip.end_* u_south_strip.hub_phase*} \
  $filter_east 0 $hub_east [expr {2.0 * $south_strip}]

# The clk reset synchronizer stands at the rst_n pin, in the hub's north
# corner above the filter macros, where the north strip starts. Its output
# gates the core ports' ready and valid outputs and the AXI valid and ready
# outputs, which must all fall within the cycle of the assertion. At the
# switch's west end the synchronizer was as far from the AXI gates, and its
# synchronous fan-out was slower.
set reset_y [expr {$height - 12.0}]
region reset {u_reset_sync.*} 0 $reset_y $filter_east $height

# Hub: filter, writeback buffer, AXI, APB, configuration and the pclk
# reset synchronizer, around the two boxes above
region hub {u_snoop_filter.* u_wb_buffer.* u_axi_read.* u_apb_bridge.* u_cfg_regs.*
            u_preset_sync.*} \
  0 0 $filter_east $reset_y \
  $filter_east [expr {2.0 * $south_strip}] $hub_east $height

# The relay stage of banks 2 and 3 stands halfway between the hub and the
# centre of bank 3, so that its wires to the hub and to the far station
# are about equal. The box is 80 um wide.
set far_box  [[$block findInst [lindex $banks 3]] getBBox]
set relay_x  [expr {($hub_width + ([um [$far_box xMin]] + [um [$far_box xMax]]) / 2.0) / 2.0}]
set relay_x1 [expr {$relay_x - 40.0}]
set relay_x2 [expr {$relay_x + 40.0}]
region relay [list u_south_strip.relay_* {u_south_strip.g_direct\[[23]\].g_relayed.*}] \
  $relay_x1 0 $relay_x2 $strip_top

# Each bank's station stands under the middle of the hub-side pins on its
# partition's south edge, which its queues and slots face, in a box 68 um
# wide. A 34 um box at the partition's west end put the broadcast buses,
# the chains and the station's own wiring through one short cut of the
# strip (298% at station 2), and a box over the whole pin span piled the
# station's logic at its ends. A few single pins (scan, one filter flag)
# stand apart at the partition's west end, so the span leaves out the
# outer 2% of the pins.
set south_pins {}
foreach mterm [$bank_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0} {
        lappend south_pins [um [$box xMin]]
      }
    }
  }
}
set south_pins [lsort -real $south_pins]
set outliers   [expr {int(0.02 * [llength $south_pins])}]
set pins_x     [expr {([lindex $south_pins $outliers] + [lindex $south_pins end-$outliers]) / 2.0}]
set station_width 68.0

set index 0
foreach bank $banks {
  set box [[$block findInst $bank] getBBox]
  set x1  [expr {[um [$box xMin]] + $pins_x - $station_width / 2.0}]
  set x2  [expr {$x1 + $station_width}]
  if {$x1 < $relay_x2 && $x2 > $relay_x1} {
    set x2 $relay_x1
  }
  set pattern "u_south_strip.g_station\\\[$index\\\].*"
  region station$index [list $pattern] $x1 0 $x2 $strip_top
  incr index
}

# The switch is centred on the bank row in the north strip. Its width is
# set from its registers' area at a quarter of the box, which leaves the
# other quarter for its logic, 235 um in the 54 um strip. Kept at the 352 um
# of the 36 um strip, the box stretched each port's ready input and each
# response head across the crossbar and took those paths to -1.1 ns.
# Columns holding all of a core's logic made every bank's responses cross
# the box and took the miss to -3.3 ns, and so did bands for each core's
# port stages, so only the response buffers get boxes of their own.
set switch_x     [expr {($hub_width + $width) / 2.0}]
set north_y      [expr {$partition_top + $halo_y}]
set north_height [expr {$height - $north_y}]
set switch_width [expr {[cell_area {u_switch.*}] / 0.25 / $north_height}]
set switch_width [expr {min($switch_width, $width - $hub_width)}]
set switch_x1    [expr {max($hub_width, $switch_x - $switch_width / 2.0)}]
set column_width [expr {$switch_width / 4.0}]
# The up links of the outer banks pass one register stage, which stands in
# the north strip halfway between the switch's edge and the bank's centre.
foreach index {0 3} {
  set box    [[$block findInst [lindex $banks $index]] getBBox]
  set bank_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  if {$bank_x < $switch_x} {
    set stage_x [expr {($bank_x + $switch_x1) / 2.0}]
  } else {
    set stage_x [expr {($bank_x + $switch_x1 + $switch_width) / 2.0}]
  }
  region stage$index [list "u_switch.g_up\\\[$index\\\].g_outer_stage.*"] \
    [expr {$stage_x - 20.0}] $north_y [expr {$stage_x + 20.0}] $height
}

# Each bank's 8-beat response buffer stands in the switch's lower band,
# next to the partitions' north edge, in bank order from west to east, so
# that a bank's response data stops on the side of the switch that faces
# the bank. Spread over the whole switch, bank 1's buffer entries took
# their data 1,500 um round the crowded box. The port stages and arbiters
# share the upper band under the core pins.
set response_y [expr {$north_y + 0.4 * $north_height}]
for {set index 0} {$index < 4} {incr index} {
  set column_x1 [expr {$switch_x1 + $index * $column_width}]
  region response$index [list "u_switch.g_dn\\\[$index\\\].*"] \
    $column_x1 $north_y [expr {$column_x1 + $column_width}] $response_y
}

region switch {u_switch.*} \
  $switch_x1 $response_y [expr {$switch_x1 + $switch_width}] $height

# The snoop stage between the filter and the switch stands in the north
# strip halfway between the hub and the switch's west edge, 80 um wide.
set snoop_x [expr {($hub_width + $switch_x - $switch_width / 2.0) / 2.0}]
region snoop {u_snoop_pipe.* u_snoop_credit_pipe.*} \
  [expr {$snoop_x - 40.0}] $north_y [expr {$snoop_x + 40.0}] $height

# Synthesis names only registers and clock gates, and the global placer
# places each region apart from the free cells. The logic between a
# unit's registers was left outside its region, up to 150 um away across
# a partition. So each unnamed cell joins the region of its neighbours,
# where all of them that have a region agree, over four passes. Nets of
# more than 32 pins (resets, enables) are not followed.
set member [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set member [$inst getName] $group
  }
}

for {set pass 0} {$pass < 4} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $member $name] || [[$inst getMaster] isBlock] ||
        [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $member $other_name]} {
          lappend groups [dict get $member $other_name]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1} {
      lappend joined $inst [lindex $groups 0]
    }
  }
  foreach {inst group} $joined {
    $group addInst $inst
    dict set member [$inst getName] $group
  }
  puts "floorplan: pass [expr {$pass + 1}] joined [expr {[llength $joined] / 2}] cells to regions"
}

# ===============================================================
# Reset fan-out
# ===============================================================

# Synthesis builds the synchronous reset of the top (about 1,000 pins) as a
# few inverters, each driving 200 to 300 pins spread over the whole die, and
# repair chained those across the strips. The inverters are removed here, and
# each region's pins of each polarity get one buffer in that region, so that
# repair builds the long wires between a handful of buffers and the short
# ones inside each region. A cell without a region counts with the region
# of most of its neighbours, and one with none stays on the source nets.
set reset_source [[$block findInst {u_reset_sync.stage2$_DFF_PN0_}] findITerm QN]
if {$reset_source eq "NULL"} {
  error "floorplan: no reset synchronizer output"
}
set low_net [$reset_source getNet]
set pending [list [list $low_net 0]]
set tree_cells {}
set loads {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      lappend tree_cells $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[string match BUF* $master_name]} {
      lappend tree_cells $inst
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } else {
      lappend loads $iterm $inverted
    }
  }
}

# The region that most of a cell's neighbours belong to, or NULL
proc neighbour_group {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {[dict size $votes] == 0} {
    return NULL
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  return [$::block findGroup $best]
}

# Source nets: the synchronizer's output and one inverter beside it
set db          [ord::get_db]
set inverter    [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] reset_fanout_inverter]
set high_net    [odb::dbNet_create $block reset_fanout_high]
[$inverter findITerm A] connect $low_net
[$inverter findITerm Y] connect $high_net
[$block findGroup reset] addInst $inverter

set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set region_buffers [dict create]
foreach {iterm inverted} $loads {
  set group [[$iterm getInst] getGroup]
  if {$group eq "NULL"} {
    set group [neighbour_group [$iterm getInst]]
  }
  set source [expr {$inverted ? $high_net : $low_net}]
  $iterm disconnect
  if {$group eq "NULL"} {
    $iterm connect $source
    continue
  }
  set key "[$group getName]_[expr {$inverted ? "high" : "low"}]"
  if {![dict exists $region_buffers $key]} {
    set buffer [odb::dbInst_create $block $buffer_master reset_fanout_$key]
    set net    [odb::dbNet_create $block reset_fanout_$key]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $group addInst $buffer
    dict set region_buffers $key $net
  }
  $iterm connect [dict get $region_buffers $key]
}
set tree_nets [lmap inst $tree_cells {[$inst findITerm Y] getNet}]
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $tree_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts [format "floorplan: reset fan-out of %d pins, %d synthesis inverters removed, %d region buffers" \
  [expr {[llength $loads] / 2}] [llength $tree_cells] [dict size $region_buffers]]

# ===============================================================
# Pins
# ===============================================================

# Core ports stand above the core-side switch, each core's in its own
# quarter of the switch's width, and AXI below the hub, so that every port
# register is near its pin and no AXI wire enters the south strip. APB, clocks, resets, scan and the interrupt are on the west
# edge, on M6 above the filter macros' M4.
set axi_reach  [expr {$hub_width - $halo_x}]

set core_ports {}
set axi_ports  {}
set west_ports {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {[string match core* $name]} {
    lappend core_ports $name
  } elseif {[string match axi_* $name]} {
    lappend axi_ports $name
  } elseif {$name ni {clk rst_n}} {
    lappend west_ports $name
  }
}

place_pin -pin_name clk -layer M6 -force_to_die_boundary \
  -location [list 0 [expr {$height / 2.0}]]
place_pin -pin_name rst_n -layer M6 -force_to_die_boundary \
  -location [list 0 [expr {($reset_y + $height) / 2.0}]]

for {set index 0} {$index < 4} {incr index} {
  set column_x1 [expr {$switch_x1 + $index * $column_width}]
  set_io_pin_constraint -pin_names [lsearch -all -inline $core_ports core${index}_*] \
    -region top:[expr {$column_x1 + 1.0}]-[expr {$column_x1 + $column_width - 1.0}]
}
set_io_pin_constraint -pin_names $axi_ports -region bottom:0-$axi_reach
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2.0 -exclude right:*

# ===============================================================
# Taps
# ===============================================================

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25.0 \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {$channel + 1.0}]

write_db $::env(RESULTS)/1_floorplan.odb
