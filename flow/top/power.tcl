# ---------------------------------------------------------------
# power.tcl  Top power grid, M1 to the M9 mesh
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/1_floorplan.odb

# ===============================================================
# Supply nets
# ===============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================

# M5 and M6 straps serve the strips and the hub and stop at the
# partitions, whose abstracts close M1 to M6. M7 runs over the whole die,
# and M8 and M9 stand for the bump array above the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 50.0 -offset 10.0

# pdngen's default V6 and V8 arrays break the kit's cut spacing, so their
# cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ===============================================================
# Partitions
# ===============================================================

# Each partition's supply pins are its M6 straps, reached from the M7
# straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells l2c_bank \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ===============================================================
# Hub memories
# ===============================================================

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# The rails reach the die edge, and pdngen makes their ends part of the
# supply pins. The pins are drawn again from the M9 straps alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# ===============================================================
# Signal pins clear of the straps
# ===============================================================

# The pins were placed with the floorplan, before the grid, and about 180
# of them fell within one track of an M5 or M6 strap, where the detailed
# router cannot reach them without a short (run route-top-2). Such a pin
# on the north or south edge moves to the nearest free M3 track, since M3
# carries no strap, and one on the west edge moves along the edge on M6
# to the nearest track clear of the straps and of the other pins. The route
# stage counts these pins again and stops on any left.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]

proc layer_straps {block layer_name} {
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc near_strap {straps clearance x1 y1 x2 y2} {
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    if {$x2 + $clearance > $sx1 && $x1 - $clearance < $sx2 &&
        $y2 + $clearance > $sy1 && $y1 - $clearance < $sy2} {
      return 1
    }
  }
  return 0
}

set straps_of [dict create]
foreach layer_name {M5 M6} {
  dict set straps_of $layer_name [layer_straps $block $layer_name]
}

# Pins on each edge and layer, by the centre of their boxes along the edge
set die [$block getDieArea]
proc pin_edge {die box} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return south
}
proc along {edge box} {
  if {$edge eq "west"} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set taken [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $die $box]
      dict lappend taken "$edge [[$box getTechLayer] getName]" [along $edge $box]
    }
  }
}

# Tracks of a layer near a position, each as {distance layer position}
proc track_candidates {layer position count} {
  set block [ord::get_db_block]
  set pitch [$layer getPitch]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origin [lindex [$grid getGridX] 0]
  } else {
    set origin [lindex [$grid getGridY] 0]
  }
  set base [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
  set candidates {}
  for {set step -$count} {$step <= $count} {incr step} {
    set candidate [expr {$base + $step * $pitch}]
    lappend candidates [list [expr {abs($candidate - $position)}] $layer $candidate]
  }
  return $candidates
}

proc clear_of_taken {taken pitch position} {
  foreach other $taken {
    if {abs($other - $position) < 2 * $pitch} {
      return 0
    }
  }
  return 1
}

# A pin of LENGTH across the edge and HALF its width along it, at
# POSITION on LAYER of EDGE, as a box
proc pin_box {die edge position half length} {
  switch $edge {
    west  { return [list 0 [expr {$position - $half}] $length [expr {$position + $half}]] }
    north { return [list [expr {$position - $half}] [expr {[$die yMax] - $length}] [expr {$position + $half}] [$die yMax]] }
    south { return [list [expr {$position - $half}] 0 [expr {$position + $half}] $length] }
  }
}

# Each pin within one track of a strap of its layer moves to the nearest
# place on the same edge, on a layer that the edge allows, that is clear
# of the straps and two tracks from every other pin of that layer.
# place_pin snaps a pin to the track and manufacturing grid that it finds,
# so each try is read back before it is kept.
set edge_layers [dict create north {M3 M5} south {M3 M5} west {M6}]
set moved [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer_name [[$box getTechLayer] getName]
  if {![dict exists $straps_of $layer_name] ||
      ![near_strap [dict get $straps_of $layer_name] [[$box getTechLayer] getPitch] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  set edge     [pin_edge $die $box]
  set position [along $edge $box]
  set key      "$edge $layer_name"
  dict set taken $key [lsearch -all -inline -not -exact [dict get $taken $key] $position]

  set candidates {}
  foreach name [dict get $edge_layers $edge] {
    lappend candidates {*}[track_candidates [$tech findLayer $name] $position 1500]
  }
  set placed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance layer target
    set name   [$layer getName]
    set pitch  [$layer getPitch]
    set half   [expr {[$layer getWidth] / 2}]
    set length [$layer getPitch]
    if {$edge eq "west"} {
      set limit [$die yMax]
    } else {
      set limit [$die xMax]
    }
    if {$target - 2 * $pitch < 0 || $target + 2 * $pitch > $limit} {
      continue
    }
    set taken_here [expr {[dict exists $taken "$edge $name"] ? [dict get $taken "$edge $name"] : {}}]
    if {![clear_of_taken $taken_here $pitch $target]} {
      continue
    }
    if {[dict exists $straps_of $name] &&
        [near_strap [dict get $straps_of $name] $pitch {*}[pin_box $die $edge $target $half $length]]} {
      continue
    }
    if {$edge eq "west"} {
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {$target / double($dbu)}]]
    } else {
      set location [list [expr {$target / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    place_pin -pin_name [$bterm getName] -layer $name -location $location -force_to_die_boundary
    set new_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set actual  [along $edge $new_box]
    if {![clear_of_taken $taken_here $pitch $actual] ||
        ([dict exists $straps_of $name] &&
         [near_strap [dict get $straps_of $name] $pitch \
            [$new_box xMin] [$new_box yMin] [$new_box xMax] [$new_box yMax]])} {
      continue
    }
    dict lappend taken "$edge $name" $actual
    dict incr moved "$layer_name to $name"
    set placed 1
    break
  }
  if {!$placed} {
    error "power: no free track near [$bterm getName] on the $edge edge"
  }
}
dict for {move count} $moved {
  puts "power: $count pins moved from $move, clear of the straps"
}

# The pins as placed, checked once more against the straps
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $straps_of $layer_name] &&
          [near_strap [dict get $straps_of $layer_name] [[$box getTechLayer] getPitch] \
             [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "power: pin [$bterm getName] stays within one track of an $layer_name strap"
      }
    }
  }
}

# Every strap, rail and supply pin joined
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power: $net grid is not connected"
  }
}

write_db $::env(RESULTS)/2_power.odb
