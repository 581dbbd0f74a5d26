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
set north_strip  36.0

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
proc region {name patterns x1 y1 x2 y2} {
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
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "floorplan: region %-10s %6d cells %8.0f um2 in %7.1f..%7.1f x %6.1f..%6.1f um" \
    $name [llength $members] $area $x1 $x2 $y1 $y2]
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

# Hub: filter, writeback buffer, AXI, APB, configuration, reset
# synchronizers, and the hub end of the south-strip chains
region hub {u_snoop_filter.* u_wb_buffer.* u_axi_read.* u_apb_bridge.* u_cfg_regs.*
            u_preset_sync.* u_south_strip.end_* u_south_strip.hub_phase*} \
  0 0 [expr {$hub_width - $halo_x}] $height

# Each bank's station sits in the south strip under the west end of its
# own partition, toward the hub end and the relay that its chains feed.
# The bank's outputs keep most of the cycle outside, so the station's
# inputs may come from anywhere along the south edge. The box is sized
# for the station's registers at a quarter of its area.
set index 0
foreach bank $banks {
  set box [[$block findInst $bank] getBBox]
  set pattern "u_south_strip.g_station\\\[$index\\\].*"
  set station_width [expr {max(30.0, [cell_area [list $pattern]] / 0.25 / $strip_top)}]
  region station$index [list $pattern] \
    [um [$box xMin]] 0 [expr {[um [$box xMin]] + $station_width}] $strip_top
  incr index
}

# The relay stage of banks 2 and 3 stands halfway between the hub and the
# centre of bank 3, so that its wires to the hub and to the far station
# are about equal. The box is 80 um wide.
set far_box  [[$block findInst [lindex $banks 3]] getBBox]
set relay_x  [expr {($hub_width + ([um [$far_box xMin]] + [um [$far_box xMax]]) / 2.0) / 2.0}]
region relay [list u_south_strip.relay_* {u_south_strip.g_direct\[[23]\].g_relayed.*}] \
  [expr {$relay_x - 40.0}] 0 [expr {$relay_x + 40.0}] $strip_top

# The switch is centred on the bank row in the north strip. Its width is
# set from its registers' area at a quarter of the box, which leaves the
# other quarter for its logic. Columns per core in this box made every
# bank's responses cross it and took the miss to -3.3 ns, so the switch is one
# region, and only the core ports are kept apart (see Pins).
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

region switch {u_switch.*} \
  $switch_x1 $north_y [expr {$switch_x1 + $switch_width}] $height

# The reset synchronizer stands at the centre of the switch, because every
# core's ready output is gated by its output and has only the core port's
# budget inside. Its paths to the hub's registers have a whole cycle.
region reset {u_reset_sync.*} \
  [expr {$switch_x - 10.0}] $north_y [expr {$switch_x + 10.0}] $height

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
  } elseif {$name ne "clk"} {
    lappend west_ports $name
  }
}

place_pin -pin_name clk -layer M6 -force_to_die_boundary \
  -location [list 0 [expr {$height / 2.0}]]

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
