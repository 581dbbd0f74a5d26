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
set channel      [expr {6 * $x_grid}]

# The global route of the placed top counts about 2,800 nets at the
# busiest cut of the north strip (the switch's centre) and 1,600 at that of
# the south strip (station 2), where the router has about 50 horizontal
# tracks a micrometre. At 54 and 30.24 um both overflowed, and the estimate
# led the switch's and the relay's wires round them, over the partitions
# and through the other strip (runs pnr-top-5c to 5e). At 59.4 um the
# north strip's global route, with the share of each layer that the
# detailed router needs held back, overflowed by 85,022 gcell tracks and
# read -422 ps; at 70.2 um by 54,897 and -200 ps, with the same placed
# slack (run pnr-top-6). So the strips are 70.2 um (260 rows) and 36.72 um
# (136 rows).
set south_strip  36.72
set north_strip  70.2
if {[info exists ::env(NORTH_STRIP)] && $::env(NORTH_STRIP) ne ""} {
  set north_strip $::env(NORTH_STRIP)
}

set banks [instances_of l2c_bank]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 l2c_bank partitions, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set height [expr {$south_strip + $bank_height + $north_strip}]

# The die is the specification's 6:1 strip at the strips' height. The hub
# takes the width that the partitions and channels leave, rounded up to
# the 1.728 um grid: 226.368 um, where 77.76 um held the same units. The
# room goes to the writeback buffer's register files, set side by side
# with their own straps, and to the hub logic between the filter macros
# and the first partition.
set aspect    6.0
set hub_width [expr {ceil(($aspect * $height - 4 * $bank_width - 3 * $channel) / $x_grid - 1e-6) * $x_grid}]
set width     [expr {$hub_width + 4 * $bank_width + 3 * $channel}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um (%.4f:1), hub %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
  $width $height [expr {$width / $height}] $hub_width $bank_width $bank_height $channel]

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
# the filter's logic. The writeback buffer's register files stand in one
# column low in the hub, 18.6 um west of the box of the south strip's hub
# end, from which their lines arrive, with their pins facing west toward
# the AXI write registers, which stand under them beside the AXI pins.
# With the second register file 28 um east of the first and the buffer's
# logic free to spread over the widened hub, the write data's select
# between them missed by 41.6 and 120.4 ps after placement (runs
# route-top-15 and route-top-16).
set filters   [instances_of fakeram_256x128]
set writeback [instances_of fakeregfile_64x64]
if {[llength $filters] != 2 || [llength $writeback] != 2} {
  error "floorplan: expected 2 filter and 2 writeback macros,\
    found [llength $filters] and [llength $writeback]"
}

# The filter macros stand 1.104 um apart, 23 M4 tracks, so that the upper
# one's pins stay on the tracks. Abutted, its lowest pin (rd_out[0], 48 nm
# above the seam) could be reached on M4 only within spacing of the lower
# one's obstruction: the one router marker left on every top route from
# route-top-4 to route-top-9.
set writeback_x [expr {$hub_width - 86.4}]
place_macro -macro_name [lindex $filters 1] -orientation MY -exact -location {0 15.12}
place_macro -macro_name [lindex $filters 0] -orientation MY -exact -location {0 100.224}
place_macro -macro_name [lindex $writeback 0] -orientation R0 -exact -location [list $writeback_x 30.24]
place_macro -macro_name [lindex $writeback 1] -orientation R0 -exact -location [list $writeback_x 60.48]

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
# The regions guide the global placement alone, and the repair stage
# releases them. The database escapes the brackets of these names, and
# the patterns match them bare.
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
# its chains and buses stands there, in a box 56.72 um wide at the hub's
# east edge. Spread over the whole hub, these registers pulled the strip's
# wires up the hub's east edge, and the router spilled them over bank 0.
set filter_east [expr {16.72 + $halo_x}]
set hub_east    [expr {$hub_width - $halo_x}]
set end_west    [expr {$hub_east - 56.72}]
set end_top     [expr {2.0 * $south_strip}]
region hub_end {u_south_strip.end_* u_south_strip.hub_phase*} \
  $end_west 0 $hub_east $end_top

# The strip under partition 0's west end is kept free of cells. Left open,
# it took the hub end's logic, whose wires then crossed the hub's east edge
# twice, into the strip and back, and the strip's cut at that edge, the only
# way from the hub to the stations, overflowed on M2, M4 and M6.
create_blockage -region [list $hub_east 0 [expr {$hub_width + 20.0}] $strip_top] -max_density 10

# The clk reset synchronizer stands at the rst_n pin, in the hub's
# north-east corner, where the north strip starts. Its output gates the
# core ports' ready and valid outputs and the AXI valid and ready outputs,
# which must all fall within the cycle of the assertion. In the hub's
# north-west corner, 150 um further from the core ports on the 6:1
# outline, the assertion reached core 3's ready 180 ps late on the global
# routes (run route-top-25), while the AXI gates, which have 60 ps more,
# can take the longer way down the hub.
set reset_y  [expr {$height - 12.0}]
set reset_x1 [expr {$hub_east - $filter_east}]
region reset {u_reset_sync.*} $reset_x1 $reset_y $hub_east $height

# The AXI write data registers stand under the register files, beside the
# AXI pins. Spread over the hub's height, up to 138 um from axi_wready,
# whose handshake loads all 128 of them, they missed by 112 ps in the
# placement of run route-top-8. The rest of the writeback buffer and the
# AXI read side keep to a box between the register files' pins and the
# hub end, and the filter, APB, configuration and the pclk reset
# synchronizers take the rest of the hub.
set axi_west       [expr {$writeback_x - 36.0}]
set axi_top        [expr {30.24 - $halo_y}]
set writeback_west [expr {$writeback_x - 60.0}]
set writeback_top  120.0
region axi_write {u_wb_buffer.w_data* u_wb_buffer.w_last* u_wb_buffer.w_valid* u_wb_buffer.w_beat*} \
  $axi_west 0 $end_west $axi_top
region writeback {u_wb_buffer.* u_axi_read.*} \
  $writeback_west 0 $axi_west $axi_top \
  $writeback_west $axi_top $end_west $writeback_top

# Hub: filter, APB, configuration and the pclk reset synchronizers, around
# the boxes above
region hub {u_snoop_filter.* u_wb_buffer.* u_axi_read.* u_apb_bridge.* u_cfg_regs.*
            u_preset_sync.* u_reset_pclk_sync.*} \
  0 0 $filter_east $height \
  $filter_east 0 $writeback_west $height \
  $writeback_west $writeback_top $end_west $height \
  $end_west $end_top $hub_east $reset_y \
  $end_west $reset_y $reset_x1 $height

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
# other quarter for its logic, 211 um in the 59.4 um strip. Kept at the 352 um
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

# The top 20 um under the core pins are placed at a third of their room, so
# that the tree stage's hold cells on the port inputs find space there.
# Placed to the strip's density, the port stages of all four cores, their
# input buffers and 1,506 hold cells filled 64% of that band, 846 of the
# route stage's 848 overflowing gcells lay in it, and the detailed route
# held 20,909 markers there (run route-top-28). With the band held to 35%
# the route stage ended at -3.5 ps and its route fell to 227 markers, none
# of them in the band (run route-top-31).
set band_x1 [expr {max($hub_width, $switch_x - 0.75 * $switch_width)}]
set band_x2 [expr {$switch_x + 0.75 * $switch_width}]
create_blockage -region [list $band_x1 [expr {$height - 20.0}] $band_x2 $height] -max_density 35

# The snoop stage between the filter and the switch stands in the north
# strip halfway between the hub and the switch's west edge, 80 um wide.
set snoop_x [expr {($hub_width + $switch_x - $switch_width / 2.0) / 2.0}]
region snoop {u_snoop_pipe.* u_snoop_credit_pipe.*} \
  [expr {$snoop_x - 40.0}] $north_y [expr {$snoop_x + 40.0}] $height

# The status pipes of banks 2 and 3 have two stages. The first stands in
# the bank's station under its pins and the second in the relay. Left free,
# bank 3's first stage was placed 700 um west of the bank (-231 ps in run
# pnr-top-4p).
set status_stages {}
foreach inst [$block getInsts] {
  set bare [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_south_strip\.g_direct\[([0-9])\]\.u_status_pipe\.control_stage\[([0-9])\]} $bare -> bank stage]} {
    lappend status_stages [list $inst $bank $stage]
  }
}
set relayed_banks {}
foreach entry $status_stages {
  if {[lindex $entry 2] > 0} {
    lappend relayed_banks [lindex $entry 1]
  }
}
set relayed_banks [lsort -unique $relayed_banks]
foreach entry $status_stages {
  lassign $entry inst bank stage
  if {$bank ni $relayed_banks} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  [$block findGroup [expr {$stage == 0 ? "station$bank" : "relay"}]] addInst $inst
}
puts "floorplan: status pipe stages of banks $relayed_banks in their stations and the relay"

# The chain stages take only their own merge gates (below), so a cell is
# not drawn to them by the loads it drives. A gate that fed a stage and
# the configuration registers alike was pulled 560 um out of the hub.
set stage_groups [list [$block findGroup relay] [$block findGroup hub_end]]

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
        if {![dict exists $member $other_name]} {
          continue
        }
        set other_group [dict get $member $other_name]
        if {[$iterm isOutputSignal] && $other_group in $stage_groups} {
          continue
        }
        lappend groups $other_group
      }
    }
    # A gate between the switch and the response stages under it joins
    # the region of most of its neighbours. Left free, such gates were
    # pushed out of the full north strip, one of them 140 um down into the
    # south strip (-289.5 ps in run route-top-9).
    #
    # Likewise a gate among the hub's regions, such as the AXI write data
    # multiplexers and the gates between the chains' end and the write-back
    # lines. Left free, 400 of them stood in the south strip east of the hub,
    # and their nets crossed the hub's edge there twice (run route-top-37).
    set names [lmap group $groups {$group getName}]
    foreach family {{^(switch|response[0-9])$} {^(hub|hub_end|writeback|axi_write|reset)$}} {
      if {[llength [lsort -unique $names]] > 1 &&
          [llength [lsearch -all -inline -regexp -not $names $family]] == 0} {
        set counts [dict create]
        foreach name $names {
          dict incr counts $name
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        set groups [list [$block findGroup $best]]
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

# The chains are OR buses, and synthesis merges the relay's register with
# the payloads of stations 0 and 1 in gates of its own order. The passes
# above put such a gate with any one of its sources: at the relay, it sent
# station 0's payload 400 um east and back (-571 ps in run pnr-top-4a),
# and in the stage's own box it tripled the bus across the south strip
# (175,591 tracks of overflow in pnr-top-4g). So every gate in the input
# cone of the hub end that draws on more than one station or stage goes to
# the source nearest the hub, where the bus passes it on its way. The
# relay's merges stay with the passes above: moved into its box or to
# station 2, they overflowed by 73,886 tracks or missed by 903 ps (runs 4k
# and 4q). A partition's outputs count with its station, and sources
# outside the chains (resets, the hub's counters) do not count.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] ne "CORE" ||
                [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc source_regions {inst} {
  if {[dict exists $::sources $inst]} {
    return [dict get $::sources $inst]
  }
  dict set ::sources $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        lappend found station[instance_index [$source getName]]
      } elseif {[is_register $source]} {
        set group [$source getGroup]
        if {$group ne "NULL" && [regexp {^(station[0-9]|relay|hub_end)$} [$group getName]]} {
          lappend found [$group getName]
        }
      } else {
        lappend found {*}[source_regions $source]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::sources $inst $found
  return $found
}

# Middle of each chain region along the strip
set chain_x [dict create]
foreach group [$block getGroups] {
  if {[regexp {^(station[0-9]|relay|hub_end)$} [$group getName]]} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    dict set chain_x [$group getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}

set sources [dict create]
set visited [dict create]
set moved 0
set group   [$block findGroup hub_end]
set stage_x [dict get $chain_x hub_end]
foreach member [$group getInsts] {
  if {![is_register $member]} {
    continue
  }
  foreach iterm [$member getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pending {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![is_register [$driver getInst]]} {
        lappend pending [$driver getInst]
      }
    }
    while {[llength $pending] > 0} {
      set pending [lassign $pending inst]
      if {[dict exists $visited $inst] || [llength [source_regions $inst]] < 2} {
        continue
      }
      dict set visited $inst 1
      set nearest [lindex [lsort -real -index 1 [lmap source [source_regions $inst] {
        list $source [expr {abs([dict get $chain_x $source] - $stage_x)}]}]] 0 0]
      set target [$block findGroup $nearest]
      if {[$inst getGroup] ne $target} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $target addInst $inst
        incr moved
      }
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isOutputSignal] || $input_net eq "NULL" || [$input_net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$input_net getITerms] {
          if {[$driver isOutputSignal] && ![is_register [$driver getInst]]} {
            lappend pending [$driver getInst]
          }
        }
      }
    }
  }
}
puts "floorplan: $moved chain merge gates placed with their nearest source"

# Configuration write check
#
# The legality check of an APB write reads every way mask and range, whose
# registers also feed the relay, and the passes above put some of its gates
# in the relay's box. Repair then took the check 500 um east and back
# (-288 ps in run pnr-top-4p). Every gate in the input cone of the
# configuration registers is therefore held in the hub. Nets of more than
# 32 pins, such as the reset, are not followed.
set hub_group [$block findGroup hub]
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_cfg_regs.*} [$inst getName]] && [is_register $inst]} {
    lappend pending $inst
  }
}
set visited [dict create]
set moved 0
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getITerms]] > 32} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || [is_register $source] || [dict exists $visited $source]} {
        continue
      }
      dict set visited $source 1
      if {[$source getGroup] ne $hub_group} {
        if {[$source getGroup] ne "NULL"} {
          [$source getGroup] removeInst $source
        }
        $hub_group addInst $source
        incr moved
      }
      lappend pending $source
    }
  }
}
puts "floorplan: [dict size $visited] gates of the configuration registers' input cone in the hub, $moved moved"

# ===============================================================
# Reset fan-out
# ===============================================================

# Synthesis builds the synchronous reset of the top (about 1,000 pins) as a
# few inverters, each driving 200 to 300 pins spread over the whole die, and
# repair chained those across the strips. The inverters are removed here, and
# each region's pins of each polarity get one buffer in that region, fed
# from the trunks below, so that repair builds only the short wires inside
# each region. A cell without a region counts with the region
# of the register that it drives, else with that of most of its neighbours,
# and one with none stays on the source nets. By the vote alone the relay's
# valid registers took their reset from station 3, 500 um away.
set reset_source [[$block findInst {u_reset_sync.stage2$_DFF_PN0_}] findITerm QN]
if {$reset_source eq "NULL"} {
  error "floorplan: no reset synchronizer output"
}
set low_net [$reset_source getNet]

# The synchronizer's output gets a net of its own, which the trunks below
# reach through one buffer beside it.
set db          [ord::get_db]
set sync_net    [odb::dbNet_create $block reset_sync_out]
set tree_source [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] reset_fanout_source]
$reset_source disconnect
$reset_source connect $sync_net
[$tree_source findITerm A] connect $sync_net
[$tree_source findITerm Y] connect $low_net
[$block findGroup reset] addInst $tree_source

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

# The region of the register that a cell drives, else the one that most
# of its neighbours belong to, or NULL
proc neighbour_group {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set group [[$other getInst] getGroup]
      if {![$other isOutputSignal] && $group ne "NULL" && [is_register [$other getInst]]} {
        return $group
      }
    }
  }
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
set inverter    [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] reset_fanout_inverter]
set high_net    [odb::dbNet_create $block reset_fanout_high]
[$inverter findITerm A] connect $low_net
[$inverter findITerm Y] connect $high_net
[$block findGroup reset] addInst $inverter

# Gates whose output is a top port, such as core0_req_ready
proc output_port_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
  }
  return ""
}

# Reset gates shared by two units
#
# Each reset gate stands in the region of the registers that it leads to,
# and a gate that leads to registers of several regions gets a copy for each
# further region. Synthesis shared the gate of station 3's write credit with
# the relay's valid register 490 um west, so the relay took its reset from
# the far end of the south trunk (-347 ps in run pnr-top-4p).
proc group_ahead {iterm depth} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [$inst getGroup]
  }
  if {$depth == 0} {
    return NULL
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set group [group_ahead $sink [expr {$depth - 1}]]
      if {$group ne "NULL"} {
        return $group
      }
    }
  }
  return NULL
}

proc move_to_group {inst group} {
  if {$group eq "NULL" || [$inst getGroup] eq $group} {
    return
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
}

# A gate with two reset pins is split once, and each copy takes both.
set reset_pins [dict create]
foreach {iterm inverted} $loads {
  dict lappend reset_pins [$iterm getInst] [list [[$iterm getMTerm] getName] $inverted]
}
set split_loads {}
set split_done  [dict create]
set copies 0
foreach {iterm inverted} $loads {
  lappend split_loads $iterm $inverted
  set inst [$iterm getInst]
  if {[dict exists $split_done $inst] || [is_register $inst] || [output_port_of $inst] ne ""} {
    continue
  }
  dict set split_done $inst 1
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] != 1} {
    continue
  }
  set sinks_by_group [dict create]
  foreach sink [[[lindex $outputs 0] getNet] getITerms] {
    if {![$sink isOutputSignal]} {
      dict lappend sinks_by_group [group_ahead $sink 3] $sink
    }
  }
  set own  [$inst getGroup]
  set keep [expr {[dict exists $sinks_by_group $own] ? $own : [lindex [dict keys $sinks_by_group] 0]}]
  move_to_group $inst $keep
  dict for {group sinks} $sinks_by_group {
    if {$group eq $keep || $group eq "NULL"} {
      continue
    }
    set name "[$inst getName]_[$group getName]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    foreach pin [$inst getITerms] {
      set copy_pin [$copy findITerm [[$pin getMTerm] getName]]
      if {[$pin isOutputSignal]} {
        $copy_pin connect $copy_net
      } elseif {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        $copy_pin connect [$pin getNet]
      }
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    $group addInst $copy
    foreach pin [dict get $reset_pins $inst] {
      lappend split_loads [$copy findITerm [lindex $pin 0]] [lindex $pin 1]
    }
    incr copies
  }
}
set loads $split_loads
puts "floorplan: reset gates stand with the registers they lead to, $copies copies for shared gates"

set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set region_buffers [dict create]
set gated_loads {}

set load_polarity [dict create]
foreach {iterm inverted} $loads {
  dict set load_polarity "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inverted
}

set pin_polarity [dict create]
foreach {iterm inverted} $loads {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set pin_polarity [[$iterm getInst] getName] $inverted
    $iterm disconnect
    $iterm connect [expr {$inverted ? $high_net : $low_net}]
    continue
  }
  set port [output_port_of [$iterm getInst]]
  if {$port ne ""} {
    $iterm disconnect
    lappend gated_loads $iterm $inverted $port
    continue
  }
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
    set net    [odb::dbNet_create $block reset_fanout_${key}_net]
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
puts [format "floorplan: reset fan-out of %d pins, %d synthesis inverters removed, %d region buffers, %d gated outputs" \
  [expr {[llength $loads] / 2}] [llength $tree_cells] [dict size $region_buffers] [expr {[llength $gated_loads] / 3}]]

# ===============================================================
# Pins
# ===============================================================

# Core ports stand above the core-side switch, each core's in its own
# quarter of a span centred on it, on M3 and M5, and AXI below the hub, so that every port
# register is near its pin and no AXI wire enters the south strip. APB, clocks, presetn, scan and the interrupt are on the west
# edge, on M6 above the filter macros' M4, and rst_n on the north edge above its synchronizer.
# The AXI pins keep west of the south strip's hub end: run route-top-20
# left 311 router markers where the pins up to x = 224 um met the strip's
# buses at the hub's south-east corner.
set axi_reach  $end_west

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
place_pin -pin_name rst_n -layer M5 -force_to_die_boundary \
  -location [list [expr {($reset_x1 + $hub_east) / 2.0}] $height]

# Each core's pins may take a quarter of a span one and a half times the
# switch's width, centred on the switch. In run route-top-6 the 2,000 core
# pins stood in 596 to 769 um, each 20 um of the north strip's top 12.6 um
# held 1,500 to 1,800 cells, and the ECO's route left its last 46 markers
# there. The wider span left them where they were (592 to 771 um in run
# route-top-7), since the pin placer keeps each pin nearest its register;
# with the hold buffers added ahead of the full detailed route, no marker
# was left there.
set pin_span   [expr {1.5 * $switch_width}]
set pin_x1     [expr {max($hub_width, $switch_x - $pin_span / 2.0)}]
set pin_column [expr {$pin_span / 4.0}]
for {set index 0} {$index < 4} {incr index} {
  set column_x1 [expr {$pin_x1 + $index * $pin_column}]
  set_io_pin_constraint -pin_names [lsearch -all -inline $core_ports core${index}_*] \
    -region top:[expr {$column_x1 + 1.0}]-[expr {$column_x1 + $pin_column - 1.0}]
}
set_io_pin_constraint -pin_names $axi_ports -region bottom:0-$axi_reach
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers M6 -ver_layers {M3 M5} -corner_avoidance 2.0 -exclude right:*

# ===============================================================
# Taps
# ===============================================================

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25.0 \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {$channel + 1.0}]

# ===============================================================
# Reset gating trunks
# ===============================================================

# The gated ready and valid outputs must fall within the cycle in which
# rst_n is asserted, and the core ports lie 550 to 800 um from the
# synchronizer. Shared with the synchronous tree, their gates stood behind
# chains of repair buffers with 200 um gaps (-541 ps in pnr-top-3j). They
# now have trunks of their own, laid straight from the synchronizer and
# fixed, which repair leaves alone.
set leaf_invert_master [$db findMaster INVx6_ASAP7_75t_L]

# Free sites of each row, after the taps
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_fixed {inst x y} {
  set master [$inst getMaster]
  set site   [[$master getSite] getWidth]
  set y_dbu  [dbu $y]
  set x_dbu  [dbu $x]
  set best {}
  set best_cost 0
  dict for {row_y segments} $::rows {
    foreach row $segments {
      set box  [$row getBBox]
      set away [expr {max(0, [$box xMin] - $x_dbu, $x_dbu - [$box xMax] + [$master getWidth])}]
      set cost [expr {abs($row_y - $y_dbu) + $away}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $row]
        set best_cost $cost
      }
    }
  }
  lassign $best row_y row
  set box    [$row getBBox]
  set origin [$box xMin]
  set x_dbu  [expr {min(max($x_dbu, $origin), [$box xMax] - [$master getWidth])}]
  set x_dbu  [expr {$origin + int(($x_dbu - $origin) / $site) * $site}]
  set width  [$master getWidth]
  set taken  [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    set free 1
    foreach span $taken {
      if {$x_dbu < [lindex $span 1] && $x_dbu + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
    set x_dbu [expr {$x_dbu + $site}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x_dbu $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $row_y [list $x_dbu [expr {$x_dbu + $width}]]
}

# Points every pitch or less along a path of corners
proc points_along {corners pitch} {
  set length 0.0
  set legs {}
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x1 y1
    lassign [lindex $corners $index] x2 y2
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend legs [list $x1 $y1 $x2 $y2 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $pitch)))}]
  set step  [expr {$length / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $step}]
    foreach leg $legs {
      lassign $leg x1 y1 x2 y2 leg_length
      if {$along <= $leg_length || $leg eq [lindex $legs end]} {
        set fraction [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 0.0}]
        lappend points [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
        break
      }
      set along [expr {$along - $leg_length}]
    }
  }
  return $points
}

proc new_stage {master name input} {
  set inst [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  return [list $inst $net]
}

# Synchronizer, fixed in its corner, and one buffer beside it that alone
# loads its weak output
set start_x [expr {($reset_x1 + $hub_east) / 2.0}]
set start_y [expr {$height - 6.0}]
set stage1 [$block findInst {u_reset_sync.stage1$_DFF_PN0_}]
set stage2 [$reset_source getInst]
place_fixed $stage1 [expr {$start_x - 4.0}] $start_y
place_fixed $stage2 $start_x $start_y
lassign [new_stage [$db findMaster BUFx6f_ASAP7_75t_L] reset_sync_head $sync_net] head head_net
place_fixed $head [expr {$start_x + 3.0}] $start_y
[$tree_source findITerm A] disconnect
[$tree_source findITerm A] connect $head_net
$sync_net setDoNotTouch 1

# Each gate stands at its port's pin, one size up, so that it neither
# waits on a long output wire nor pulls the chain's end toward its
# register.
proc stronger {master} {
  foreach size {x4 x3 x2} {
    regsub {x[0-9]+(_ASAP7)} [$master getName] "${size}\\1" name
    set candidate [$::db findMaster $name]
    if {$candidate ne "NULL" && $name ne [$master getName]} {
      return $candidate
    }
  }
  return $master
}

# Leaves by chain, group of ports and polarity
set chains [dict create]
foreach {iterm inverted port} $gated_loads {
  set inst [$iterm getInst]
  set pin  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x    [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y    [expr {[$pin yMin] > 0 ? $height - 1.0 : 1.0}]
  set pin_name [[$iterm getMTerm] getName]
  $inst swapMaster [stronger [$inst getMaster]]
  set iterm [$inst findITerm $pin_name]
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  place_fixed $inst $x $y
  if {[regexp {^core([0-9])} $port -> core]} {
    set chain core
    set leaf  core${core}_$inverted
  } else {
    set chain axi
    set leaf  axi_$inverted
  }
  set members [expr {[dict exists $chains $chain $leaf] ? [dict get $chains $chain $leaf] : {}}]
  dict set chains $chain $leaf [linsert $members end [list $iterm $x $y]]
}

# Trunks of strong buffers every 120 um, along the north strip to the
# farthest core port, and down the hub's channel east of the filter
# macros and along the south edge to the AXI ports. Each leaf hangs from
# the nearest stop, through an inverter or a buffer by its polarity. On
# the global routes the assertion crossed the core trunk in 446 ps over
# inverters of 11 every 60 um, whose input pins were half of each stage's
# load (run route-top-26), and in 340 ps over these buffers.
set gate_trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set gate_leaf_buffer  [$db findMaster BUFx6f_ASAP7_75t_L]
set gate_pitch        120.0
set channel_x [expr {($filter_east + 36.72 - $halo_x) / 2.0}]
dict for {chain leaves} $chains {
  set points [concat {*}[dict values $leaves]]
  if {$chain eq "core"} {
    set far_x [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    set corners [list [list $start_x $start_y] [list $far_x $start_y]]
  } else {
    set low_y [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]
    set axi_x [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    set corners [list [list $start_x $start_y] [list $channel_x $start_y] [list $channel_x [expr {$low_y + 4.0}]] \
      [list $axi_x [expr {$low_y + 4.0}]]]
  }
  set net $head_net
  set index 0
  set stops {}
  set trunk_nets {}
  foreach point [points_along $corners $gate_pitch] {
    lassign [new_stage $gate_trunk_master reset_gate_${chain}_$index $net] inst net
    place_fixed $inst {*}$point
    lappend trunk_nets $net
    lappend stops [list {*}$point $net]
    incr index
  }

  dict for {leaf members} $leaves {
    set inverted [lindex [split $leaf _] end]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set y [expr {$y > $height / 2.0 ? $y - 3.0 : $y + 3.0}]
    set best {}
    set best_distance 0
    foreach stop $stops {
      lassign $stop stop_x stop_y stop_net
      set distance [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $stop_net
        set best_distance $distance
      }
    }
    set leaf_master [expr {$inverted ? $leaf_invert_master : $gate_leaf_buffer}]
    lassign [new_stage $leaf_master reset_leaf_$leaf $best] inst leaf_net
    place_fixed $inst $x $y
    foreach member $members {
      [lindex $member 0] connect $leaf_net
    }
  }
  foreach trunk_net $trunk_nets {
    $trunk_net setDoNotTouch 1
  }
  puts [format "floorplan: reset gating trunk %-4s %2d inverters, %d leaves" $chain $index [dict size $leaves]]
}
$head_net setDoNotTouch 1

# ===============================================================
# Synchronous reset trunks
# ===============================================================

# The region buffers of the synchronous reset stand fixed at the middle of
# their regions and hang from two trunks that leave the synchronizer, one
# along the north strip and one down the hub's east side and along the
# south strip. Left to repair, the buffers' inputs were chained across the
# die and missed the cycle by up to 536 ps (station 3 and the relay at the
# far end), and a trunk of small buffers took 1,070 ps to reach bank 3.
# Trunks of INVx11 every 60 um, whose input pins were half of each stage's
# load, still took 830 ps from the synchronizer to bank 3's rst_n over 23
# stages, the worst setup path of run route-top-35's sign-off (-65.6 ps
# at SS). The trunks are now strong buffers every 120 um, as the gating
# trunks are, which crossed the north strip at about 42 ps a stage. A
# trunk starts from the source net of its partitions' polarity, so that
# every stop serves their reset pins; each region buffer takes the
# nearest stop and becomes an inverter where the stop's polarity is not
# its own.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_pitch  120.0
set trunk_y(north) [expr {$height - 9.0}]
set trunk_y(south) [expr {$south_strip / 2.0}]
set targets {}
dict for {key net} $region_buffers {
  set inst   [$block findInst reset_fanout_$key]
  set region [[$block findGroup [join [lrange [split $key _] 0 end-1] _]] getRegion]
  set best_area 0
  foreach box [$region getBoundaries] {
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$area > $best_area} {
      set best_area $area
      set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  place_fixed $inst {*}$centre
  lappend targets [list $inst A {*}$centre [string match *_high $key]]
}
foreach bank $banks {
  set inst  [$block findInst $bank]
  set iterm [$inst findITerm rst_n]
  set box   [$iterm getBBox]
  lappend targets [list $inst rst_n [um [$box xMin]] $trunk_y(south) [dict get $pin_polarity $bank]]
}

# The reset region itself and the hub's west column stay on the source.
set trunk_taps [dict create north {} south {}]
foreach target $targets {
  lassign $target inst pin x y inverted
  if {$x < $filter_east + $halo_x && $y > $trunk_y(south) + 1.0} {
    continue
  }
  [$inst findITerm $pin] disconnect
  dict lappend trunk_taps [expr {$y > ($south_strip + $height) / 2.0 || $x < $hub_width && $y > 2.0 * $south_strip ? "north" : "south"}] $target
}

foreach side {north south} {
  set taps [dict get $trunk_taps $side]
  if {[llength $taps] == 0} {
    continue
  }
  set east [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 2}]]
  if {$side eq "north"} {
    set corners [list [list $start_x $trunk_y(north)] [list $east $trunk_y(north)]]
  } else {
    # Straight down the hub's east side, where the synchronizer stands
    set corners [list [list $start_x $trunk_y(north)] [list $start_x $trunk_y(south)] \
      [list $east $trunk_y(south)]]
  }
  # The partitions' reset pins on this trunk share one polarity.
  set block_polarity {}
  foreach tap $taps {
    if {[[[lindex $tap 0] getMaster] isBlock]} {
      lappend block_polarity [lindex $tap 4]
    }
  }
  set block_polarity [lsort -unique $block_polarity]
  if {[llength $block_polarity] > 1} {
    error "floorplan: the partitions on the $side reset trunk take both polarities"
  }
  set trunk_inverted [expr {[llength $block_polarity] == 1 ? $block_polarity : 0}]
  set net [expr {$trunk_inverted ? $high_net : $low_net}]
  set index 0
  set trunk_nets {}
  set stops {}
  foreach point [points_along $corners $trunk_pitch] {
    lassign [new_stage $trunk_master reset_trunk_${side}_$index $net] inst net
    place_fixed $inst {*}$point
    lappend trunk_nets $net
    lappend stops [list {*}$point $net $trunk_inverted]
    incr index
  }
  foreach tap $taps {
    lassign $tap inst pin x y inverted
    set block_pin [[$inst getMaster] isBlock]
    set best {}
    set best_distance 0
    foreach stop $stops {
      lassign $stop stop_x stop_y stop_net stop_inverted
      set distance [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
      if {$block_pin && $stop_inverted != $inverted} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best [list $stop_net $stop_inverted]
        set best_distance $distance
      }
    }
    lassign $best stop_net stop_inverted
    if {!$block_pin && $stop_inverted != $inverted} {
      $inst swapMaster [$db findMaster INVx6_ASAP7_75t_L]
    }
    [$inst findITerm $pin] connect $stop_net
  }
  foreach trunk_net $trunk_nets {
    $trunk_net setDoNotTouch 1
  }
  foreach tap $taps {
    set inst [lindex $tap 0]
    if {![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "floorplan: reset trunk %-5s %2d buffers to x = %.1f um, %d taps" $side $index $east [llength $taps]]
}

# ===============================================================
# Reset polarity
# ===============================================================

# Every load of the synchronizer must see the polarity that synthesis gave
# it, counted in inverters from the synchronizer's output.
set polarity [dict create]
set pending  [list [list $sync_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[string match BUF* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } else {
      dict set polarity "[$inst getName]/[[$iterm getMTerm] getName]" $inverted
    }
  }
}
set wrong {}
foreach {name inverted} $load_polarity {
  if {![dict exists $polarity $name] || [dict get $polarity $name] != $inverted} {
    lappend wrong $name
  }
}
if {[llength $wrong] > 0 || [dict size $polarity] != [dict size $load_polarity]} {
  error "floorplan: [llength $wrong] reset loads lost their polarity or their reset, such as [lindex $wrong 0]"
}
puts "floorplan: [dict size $polarity] reset loads keep their polarity"

# The layout tool's own settings for the trunks and the repairs, kept in
# the database for the later stages
if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
  source $::env(TOP_TOOL_SETTINGS)
}

write_db $::env(RESULTS)/1_floorplan.odb
