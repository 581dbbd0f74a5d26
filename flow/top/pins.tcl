# ---------------------------------------------------------------
# pins.tcl  Top signal pins clear of every supply shape
# ---------------------------------------------------------------

# Sourced by the power stage once the grid is built, and again by the
# route stage, where it finds nothing to move unless a later stage moved a
# pin. The pins were placed with the floorplan, before the grid, and 183
# of them fell within one track of a supply shape, where the detailed
# router cannot reach them without a short (run route-top-2). Every supply
# shape of the pin's layer counts: the via stacks from the rails to the M5
# straps leave M3 and M4 pads at every rail under each strap (62 pins on
# M3 stood beside one in run route-top-3). A north or south pin moves to
# the nearest free M3 or M5 track, a west pin along M6, in either case
# clear of the supply shapes and two tracks from every other pin of the
# layer, and the file stops if any pin is left beside a shape.
# Only shapes within 2 um of the die's edge can stand beside a pin, so the
# others are left out of the search.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]

proc layer_straps {block layer_name} {
  set die    [$block getDieArea]
  set margin [expr {2 * [$block getDefUnits]}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name &&
            ([$box xMin] < [$die xMin] + $margin || [$box yMin] < [$die yMin] + $margin ||
             [$box yMax] > [$die yMax] - $margin || [$box xMax] > [$die xMax] - $margin)} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# A pin keeps one track from a strap of its layer, and two from an M5
# strap: the 120 nm M5 straps end at the die's edge, and a pin one track
# beside such an end broke the spacing of wide metal at 11 of the 12
# router markers of run route-top-4.
proc strap_clearance {layer} {
  if {[$layer getName] eq "M5"} {
    return [expr {2 * [$layer getPitch]}]
  }
  return [$layer getPitch]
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
foreach layer_name {M3 M4 M5 M6 M7} {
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

# Each pin within its clearance of a strap of its layer moves to the nearest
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
      ![near_strap [dict get $straps_of $layer_name] [strap_clearance [$box getTechLayer]] \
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
        [near_strap [dict get $straps_of $name] [strap_clearance $layer] {*}[pin_box $die $edge $target $half $length]]} {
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
         [near_strap [dict get $straps_of $name] [strap_clearance $layer] \
            [$new_box xMin] [$new_box yMin] [$new_box xMax] [$new_box yMax]])} {
      continue
    }
    dict lappend taken "$edge $name" $actual
    dict incr moved "$layer_name to $name"
    set placed 1
    break
  }
  if {!$placed} {
    error "pins: no free track near [$bterm getName] on the $edge edge"
  }
}
dict for {move count} $moved {
  puts "pins: $count pins moved from $move, clear of the supply shapes"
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
          [near_strap [dict get $straps_of $layer_name] [strap_clearance [$box getTechLayer]] \
             [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "pins: pin [$bterm getName] stays within its clearance of an $layer_name strap"
      }
    }
  }
}

