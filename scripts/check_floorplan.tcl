# ---------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan rules of a placed level
# ---------------------------------------------------------------

set checks   0
set failures 0

proc check {name passed detail} {
  incr ::checks
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# True when a length in database units is a whole multiple of a grid in um
proc on_grid {value grid} {
  set step [expr {round($grid * $::dbu)}]
  return [expr {$value % $step == 0}]
}

proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}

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
      lappend found [list [instance_index [$inst getName]] [$inst getName] $inst]
    }
  }
  set found [lsort -integer -index 0 [lsort -index 1 $found]]
  return [lmap entry $found {lindex $entry 2}]
}

# Edge of the die that a pin touches: north, south, west, east or none
proc pin_edge {bterm} {
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    return none
  }
  set box [$box getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

# Pins of a group that are not on the expected edge
proc misplaced_pins {patterns edge} {
  set misses {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[pin_edge $bterm] ne $edge} {
          lappend misses "$name ([pin_edge $bterm])"
        }
        break
      }
    }
  }
  return $misses
}

proc first_few {items} {
  if {[llength $items] > 4} {
    return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more"
  }
  return [join $items {, }]
}

# ===============================================================
# Checks on both levels
# ===============================================================

proc check_outline {} {
  set die [$::block getDieArea]
  check "outline grid" \
    [expr {[$die xMin] == 0 && [$die yMin] == 0 && [on_grid [$die dx] 1.728]}] \
    "die [box_text $die], width on 1.728 um"
}

# A goal's bound from the level's locked limits
proc goal_limit {figure bound} {
  set path signoff/$::env(LEVEL).limits.toml
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach entry [lrange [regexp -all -inline -indices {\[\[goal\]\]} $text] 0 end] {
    set body [string range $text [lindex $entry 1] end]
    regexp {^(.*?)(\[\[|\Z)} $body -> body
    if {[regexp "figure\\s*=\\s*\"$figure\"" $body] &&
        [regexp "(?n)^\\s*$bound\\s*=\\s*(\\S+)" $body -> value]} {
      return $value
    }
  }
  error "no $bound of goal $figure in $path"
}

proc check_die_area {} {
  set die  [$::block getDieArea]
  set area [expr {[um [$die dx]] * [um [$die dy]]}]
  set most [goal_limit die_area_um2 max]
  check "die area" [expr {$area <= $most}] \
    [format "%.1f um2, at most %s" $area $most]
}

proc check_die_aspect {} {
  set die    [$::block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set least  [goal_limit die_aspect min]
  set most   [goal_limit die_aspect max]
  check "die aspect" [expr {$aspect >= $least && $aspect <= $most}] \
    [format "%.3f x %.3f um, %.4f:1, allowed %s to %s" [um [$die dx]] [um [$die dy]] $aspect $least $most]
}

proc check_utilization {low high} {
  set core [$::block getCoreArea]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  check "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (cells, taps and macros), allowed %.0f%% to %.0f%%" \
      $utilization $core_area $low $high]
}

proc check_halos {halo_x halo_y} {
  set keep_outs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [$inst getName] \
        [expr {[$box xMin] - round($halo_x * $::dbu)}] [expr {[$box yMin] - round($halo_y * $::dbu)}] \
        [expr {[$box xMax] + round($halo_x * $::dbu)}] [expr {[$box yMax] + round($halo_y * $::dbu)}]]
    }
  }
  set intruders {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out macro x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend intruders "[$inst getName] in $macro"
        break
      }
    }
  }
  check "macro halos" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $halo_x x $halo_y um of a macro [first_few $intruders]"
}

proc check_unplaced {} {
  set unplaced {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  check "placed" [expr {[llength $unplaced] == 0}] \
    "[llength $unplaced] instances unplaced [first_few $unplaced]"
}

# Every plain flip-flop is a scan flip-flop, and each scan enable is the
# scan_en port, through buffers and pairs of inverters at most.
proc check_scan {allowed_plain} {
  set plain   {}
  set allowed 0
  set scan    {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan $inst
    } elseif {[regexp {^DFF[HL]Q} $master]} {
      lappend plain "[$inst getName] ($master)"
    } elseif {[regexp $allowed_plain $master]} {
      incr allowed
    }
  }
  check "scan flops" [expr {[llength $plain] == 0 && [llength $scan] > 0}] \
    "[llength $scan] scan flops, [llength $plain] plain flops [first_few $plain],\
     $allowed with asynchronous reset kept"

  # Nets reached from the port through buffers and inverters, with parity
  set reached [dict create]
  set port [$::block findBTerm scan_en]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set frontier [list [list [$port getNet] 0]]
    while {[llength $frontier] > 0} {
      set frontier [lassign $frontier entry]
      lassign $entry net parity
      if {[dict exists $reached $net]} {
        continue
      }
      dict set reached $net $parity
      foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9]|INV|CKINV)} $cell -> kind]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend frontier [list $next [expr {[string match *INV $kind] ? 1 - $parity : $parity}]]
          }
        }
      }
    }
  }
  set foreign {}
  foreach inst $scan {
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $reached $net] || [dict get $reached $net] != 0} {
      lappend foreign [$inst getName]
    }
  }
  check "scan enable" [expr {[llength $foreign] == 0}] \
    "[llength $foreign] scan flops whose SE is not scan_en [first_few $foreign]"
}

# Clock source of a flip-flop or latch: a clock gate's output or a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Chain pins on a net, through buffers and inverters: scan inputs of scan
# flops, data inputs of lockup latches, partition scan inputs and scan
# output ports
proc chain_loads {net} {
  set loads {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
        lappend loads [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend loads [list partition $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      }
    }
  }
  return $loads
}

# Every chain runs from scan_in[n] to scan_out[n] and every scan flop is on
# exactly one. A chain keeps to one clock domain, passes a lockup latch
# wherever its clock source changes and before a partition, and never
# ends on a synchronizer's first stage. The chains of a domain differ in
# length by one flop at most.
proc check_chains {} {
  set faults  {}
  set visited [dict create]
  set lengths [dict create]
  set first   [dict create]
  set latches 0
  set index 0
  while {[set bterm [$::block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set count 0
    set previous ""
    set latched 0
    set ended ""
    while {$ended eq ""} {
      set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
      if {[llength $loads] != 1} {
        lappend faults "chain $index has [llength $loads] successors after [expr {$previous eq {} ? [$bterm getName] : [$previous getName]}]"
        set ended fault
        break
      }
      lassign [lindex $loads 0] kind object
      switch $kind {
        port {
          if {[$object getName] ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends on [$object getName]"
          }
          if {$previous ne "" && [regexp {sync\.stage1} [$previous getName]]} {
            lappend faults "chain $index ends on the synchronizer stage [$previous getName]"
          }
          set ended port
        }
        latch {
          if {[dict exists $visited $object]} {
            lappend faults "chain $index meets [$object getName] a second time"
            set ended fault
            break
          }
          dict set visited $object $index
          incr latched
          incr latches
          set net [[$object findITerm Q] getNet]
        }
        partition {
          if {!$latched} {
            lappend faults "chain $index enters [[$object getInst] getName] without a lockup latch"
          }
          set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
          set net [[[$object getInst] findITerm $pin] getNet]
          set previous ""
          set latched 0
        }
        flop {
          if {[dict exists $visited $object]} {
            lappend faults "chain $index meets [$object getName] a second time"
            set ended fault
            break
          }
          dict set visited $object $index
          set root [clock_root $object]
          if {$previous ne "" && [clock_root $previous] ne $root} {
            if {!$latched} {
              lappend faults "chain $index passes from [$previous getName] to [$object getName] without a lockup latch"
            }
            if {[clock_domain $previous] ne [clock_domain $object]} {
              lappend faults "chain $index passes from the [clock_domain $previous] domain to [clock_domain $object]"
            }
          }
          if {$count == 0} {
            dict set first $index $object
          }
          incr count
          set previous $object
          set latched 0
          set net [[$object findITerm QN] getNet]
        }
      }
    }
    dict set lengths $index $count
    incr index
  }

  set off 0
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $visited $inst]} {
      incr off
    }
  }
  if {$off > 0} {
    lappend faults "$off scan flops on no chain"
  }
  if {$index == 0} {
    lappend faults "no scan_in ports"
  }

  # Chains of one domain, by the port that clocks their flops
  set by_domain [dict create]
  dict for {chain flop} $first {
    dict lappend by_domain [clock_domain $flop] [dict get $lengths $chain]
  }
  dict for {domain counts} $by_domain {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      lappend faults "$domain chains of [join $counts /] flops"
    }
  }

  set text [join [lmap {chain count} $lengths {expr {$count > 0 ? "$chain:$count" : [continue]}}] " "]
  check "scan chains" [expr {[llength $faults] == 0}] \
    "[dict size $lengths] chains ($text), $latches lockup latches, [llength $faults] faults [first_few $faults]"
}

# Clock port behind a flop, through clock gates
proc clock_domain {inst} {
  while 1 {
    set root [clock_root $inst]
    set net [$::block findNet $root]
    set gate ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq ""} {
      return $root
    }
    set inst $gate
  }
}

proc check_layers {signal_layer supply_layer} {
  set tech [ord::get_db_tech]
  set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

  set setting [$::block getMaxRoutingLayer]
  check "routing layers" \
    [expr {$::env(MAX_LAYER) eq $signal_layer && $setting == $signal_level}] \
    "flow setting $::env(MAX_LAYER), database top routing level $setting, target $signal_layer"

  set high {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
        if {$level > $limit} {
          lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          lappend high "[$net getName] strap on [$layer getName]"
        }
      }
    }
  }
  check "layers in use" [expr {[llength $high] == 0}] \
    "[llength [lsort -unique $high]] pins or straps above $signal_layer (signals) or $supply_layer (supplies) [first_few [lsort -unique $high]]"
}

# Centre of every edge pin on a track of its layer
proc check_pin_tracks {} {
  set off {}
  set grids [dict create]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set name  [$layer getName]
        if {![dict exists $grids $name]} {
          set grid [$::block findTrackGrid $layer]
          set positions [dict create]
          set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
          foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
            dict set positions $position 1
          }
          dict set grids $name [list $vertical $positions]
        }
        lassign [dict get $grids $name] vertical positions
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $positions $centre]} {
          lappend off "[$bterm getName] on $name"
        }
      }
    }
  }
  check "pin tracks" [expr {[llength $off] == 0}] \
    "[llength $off] pins off their layer's tracks [first_few $off]"
}

# ===============================================================
# Bank partition
# ===============================================================

proc check_bank {} {
  check_outline
  check_die_area
  check_utilization 51.0 58.0
  check_unplaced

  set data  [instances_of fakeram_256x128]
  set check [instances_of fakeram_256x64]
  set tag   [instances_of fakeram7_64x256]
  check "macro count" \
    [expr {[llength $data] == 8 && [llength $check] == 2 && [llength $tag] == 1}] \
    "[llength $data] data, [llength $check] check-bit, [llength $tag] tag macros"
  if {[llength $data] != 8 || [llength $check] != 2 || [llength $tag] != 1} {
    return
  }

  # Planned row, west to east, with each macro's orientation
  set row [list \
    [lindex $data 0] MY [lindex $data 1] R0 [lindex $data 2] MY [lindex $data 3] R0 \
    [lindex $check 0] MY [lindex $tag 0] R0 \
    [lindex $data 4] MY [lindex $data 5] R0 [lindex $data 6] MY [lindex $data 7] R0]
  set turned {}
  foreach {inst orient} [concat $row [list [lindex $check 1] MY]] {
    if {[$inst getOrient] ne $orient} {
      lappend turned "[$inst getName] [$inst getOrient], planned $orient"
    }
  }
  check "macro orientation" [expr {[llength $turned] == 0}] \
    "[llength $turned] macros not as planned [first_few $turned]"

  set previous ""
  set order_misses {}
  foreach {inst orient} $row {
    if {$previous ne "" && [[$inst getBBox] xMin] < [[$previous getBBox] xMax]} {
      lappend order_misses "[$inst getName] west of [$previous getName]"
    }
    set previous $inst
  }
  if {[[[lindex $check 0] getBBox] yMin] < [[[lindex $check 1] getBBox] yMax] ||
      [[[lindex $check 0] getBBox] xMin] != [[[lindex $check 1] getBBox] xMin]} {
    lappend order_misses "[[lindex $check 0] getName] not over [[lindex $check 1] getName]"
  }
  check "macro order" [expr {[llength $order_misses] == 0}] \
    "D0 | D1 D2 | D3 C | issue | T D4 | D5 D6 | D7 [first_few $order_misses]"

  # The row sits at mid-height between a 22 um north band and a 26 um south band.
  # The stacked check-bit macros stand 0.192 um apart for the router, so the
  # upper one may reach that far above the row.
  set die [$::block getDieArea]
  set bottom [um [[[lindex $data 0] getBBox] yMin]]
  set top    [um [[[lindex $data 0] getBBox] yMax]]
  set level {}
  foreach inst [concat $data $check $tag] {
    set box [$inst getBBox]
    set reach [expr {$inst in $check ? 0.193 : 0.001}]
    if {[um [$box yMin]] < $bottom - 0.001 || [um [$box yMax]] > $top + $reach} {
      lappend level [$inst getName]
    }
  }
  set south_band $bottom
  set north_band [expr {[um [$die yMax]] - $top}]
  check "macro row" \
    [expr {[llength $level] == 0 && abs($south_band - 26.0) <= 1.0 && abs($north_band - 22.0) <= 1.0}] \
    [format "south band %.2f um, north band %.2f um, %d macros outside the row" \
      $south_band $north_band [llength $level]]

  # Pin edges face channels of at least 10 um, and the issue column is 24 um
  set gaps {}
  set blocked {}
  set index 0
  set macros [lmap {inst orient} $row {set inst}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set neighbour [lindex $macros [expr {$index + 1}]]
      set gap [expr {$neighbour eq "" ? [um [expr {[$die xMax] - [$box xMax]}]] : [um [expr {[[$neighbour getBBox] xMin] - [$box xMax]}]]}]
    } else {
      set neighbour [expr {$index > 0 ? [lindex $macros [expr {$index - 1}]] : ""}]
      set gap [expr {$neighbour eq "" ? [um [$box xMin]] : [um [expr {[$box xMin] - [[$neighbour getBBox] xMax]}]]}]
    }
    lappend gaps [format "%.2f" $gap]
    if {$gap < 10.0} {
      lappend blocked "[$inst getName] faces [format %.2f $gap] um"
    }
    incr index
  }
  set issue [um [expr {[[[lindex $tag 0] getBBox] xMin] - [[[lindex $check 0] getBBox] xMax]}]]
  check "pin edges" [expr {[llength $blocked] == 0 && abs($issue - 24.0) <= 0.5}] \
    [format "channels at pin edges %s um, issue column %.2f um %s" \
      [join [lsort -unique -real $gaps] /] $issue [first_few $blocked]]

  check_halos 2.16 1.08

  # The issue column keeps room for the late change's cells beside the
  # logic they join.
  set x1 [expr {[[[lindex $check 0] getBBox] xMax] + round(2.16 * $::dbu)}]
  set x2 [expr {[[[lindex $tag 0] getBBox] xMin] - round(2.16 * $::dbu)}]
  set y1 [[[lindex $data 0] getBBox] yMin]
  set y2 [[[lindex $data 0] getBBox] yMax]
  set used 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set width  [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set density [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]
  check "issue column" [expr {$density < 60.0}] \
    [format "placement density %.1f%%, below 60%%" $density]

  set north {up_* dn_* clk}
  set south {mem_* fill_* flt* cfg_* err_* walk_busy inject_* init_done rst_n bank_index* scan_*}
  set misses [concat [misplaced_pins $north north] [misplaced_pins $south south]]
  set others {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_edge $bterm] in {west east none}} {
      lappend others [$bterm getName]
    }
  }
  check "pin side" [expr {[llength $misses] == 0 && [llength $others] == 0}] \
    "core-side links north, hub-side links south: [llength $misses] misplaced,\
     [llength $others] elsewhere [first_few [concat $misses $others]]"

  set clock [lindex [[$::block findBTerm clk] getBPins] 0]
  set clock_x [um [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2}]]
  set centre  [um [expr {[$die xMax] / 2}]]
  check "clock pin" [expr {[pin_edge [$::block findBTerm clk]] eq "north" && abs($clock_x - $centre) <= 1.0}] \
    [format "clk at x %.3f um, centre %.3f um" $clock_x $centre]

  check_pin_tracks
  check_scan {^$}
  check_chains
  check_layers M6 M6
}

# ===============================================================
# Top
# ===============================================================

# Outline, partitions, channels, strips, hub macros and pin sides, which
# the floorplan alone fixes
proc check_top_outline {} {
  check_outline
  check_die_aspect
  check_die_area

  set die   [$::block getDieArea]
  set banks [instances_of l2c_bank]
  set channels {}
  set misses {}
  set previous ""
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] ne "R0" || ![on_grid [$box xMin] 1.728] || ![on_grid [$box yMin] 0.27] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend misses "[$bank getName] at [box_text $box] [$bank getOrient]"
    }
    if {$previous ne ""} {
      lappend channels [format "%.3f" [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]]
    }
    set previous $bank
  }
  check "partitions" [expr {[llength $banks] == 4 && [llength $misses] == 0}] \
    "[llength $banks] l2c_bank at R0 inside the die, origins on 1.728 um in x and on rows in y [first_few $misses]"

  set wide [lmap channel $channels {expr {$channel > 12.0 || $channel < 0.0 ? $channel : [continue]}}]
  check "channels" [expr {[llength $channels] == 3 && [llength $wide] == 0}] \
    "between partitions [join $channels { / }] um, at most 12 um"

  # Strips: south below the partitions, north above them
  set partition_box [[lindex $banks 0] getBBox]
  set south [um [$partition_box yMin]]
  set north [um [expr {[$die yMax] - [$partition_box yMax]}]]
  check "strips" [expr {$south >= 29.5 && $north >= 35.5}] \
    [format "south %.2f um (planned 30), north %.2f um (planned 36)" $south $north]

  # Hub memories stand west of the first partition
  set hub_edge [[lindex $banks 0] getBBox]
  set outside {}
  foreach master {fakeram_256x128 fakeregfile_64x64} {
    foreach inst [instances_of $master] {
      if {[[$inst getBBox] xMax] > [$hub_edge xMin]} {
        lappend outside [$inst getName]
      }
    }
  }
  check "hub macros" [expr {[llength [instances_of fakeram_256x128]] == 2 &&
      [llength [instances_of fakeregfile_64x64]] == 2 && [llength $outside] == 0}] \
    "2 filter and 2 writeback macros west of [um [$hub_edge xMin]] um [first_few $outside]"

  set west {apb_* clk pclk presetn scan_* err_irq}
  set misses [concat [misplaced_pins {core* rst_n} north] [misplaced_pins axi_* south] [misplaced_pins $west west]]
  set reset_pin [[lindex [[$::block findBTerm rst_n] getBPins] 0] getBBox]
  if {[$reset_pin xMax] > [$hub_edge xMin]} {
    lappend misses "rst_n (east of the hub)"
  }
  check "pin side" [expr {[llength $misses] == 0}] \
    "core ports and rst_n north, rst_n over the hub, AXI south, APB, clocks,\
     presetn, scan and err_irq west: [llength $misses] misplaced [first_few $misses]"
}

proc check_top {} {
  check_top_outline
  check_unplaced

  set die      [$::block getDieArea]
  set banks    [instances_of l2c_bank]
  set hub_edge [[lindex $banks 0] getBBox]
  set partition_box $hub_edge

  # Nothing is placed in the channels between partitions
  set in_channels {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach bank [lrange $banks 0 2] next [lrange $banks 1 3] {
      set x1 [[$bank getBBox] xMax]
      set x2 [[$next getBBox] xMin]
      if {[$box xMax] > $x1 && [$box xMin] < $x2 &&
          [$box yMax] > [$partition_box yMin] && [$box yMin] < [$partition_box yMax]} {
        lappend in_channels [$inst getName]
      }
    }
  }
  check "channel cells" [expr {[llength $in_channels] == 0}] \
    "[llength $in_channels] cells in the channels between partitions [first_few $in_channels]"

  check_halos 2.16 1.08

  # Registers of each unit in their planned area: the hub's units and the
  # chains' hub end west of the partitions, each station in the south strip
  # under its own bank, the relay in the south strip within 60 um of the
  # point halfway between the hub's edge and bank 3's centre, and the
  # switch in the north strip.
  set hub_x   [um [$hub_edge xMin]]
  set far_box [[lindex $banks 3] getBBox]
  set relay_x [expr {($hub_x + [um [expr {([$far_box xMin] + [$far_box xMax]) / 2}]]) / 2.0}]
  set south_y [um [$partition_box yMin]]
  set north_y [um [$partition_box yMax]]
  set unit_misses {}
  set unit_counts [dict create]
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    set x    [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^u_south_strip\.g_station\[([0-3])\]\.} $name -> index]} {
      set bank_box [[lindex $banks $index] getBBox]
      set unit station
      set inside [expr {$y < $south_y && $x >= [um [$bank_box xMin]] && $x <= [um [$bank_box xMax]]}]
    } elseif {[string match u_south_strip.relay_* $name]} {
      set unit relay
      set inside [expr {$y < $south_y && abs($x - $relay_x) <= 60.0}]
    } elseif {[regexp {^(u_snoop_filter|u_wb_buffer|u_axi_read|u_apb_bridge|u_cfg_regs|u_preset_sync|u_reset_pclk_sync|u_south_strip\.end_)} $name]} {
      set unit hub
      set inside [expr {$x < $hub_x}]
    } elseif {[string match u_switch.* $name]} {
      set unit switch
      set inside [expr {$y > $north_y}]
    } else {
      continue
    }
    dict incr unit_counts $unit
    if {!$inside} {
      lappend unit_misses [format "%s at (%.1f %.1f)" $name $x $y]
    }
  }
  set counts [join [lmap unit {hub station relay switch} {
    format "%s %d" $unit [expr {[dict exists $unit_counts $unit] ? [dict get $unit_counts $unit] : 0}]
  }] ", "]
  check "unit placement" [expr {[dict size $unit_counts] == 4 && [llength $unit_misses] == 0}] \
    "$counts registers, [llength $unit_misses] outside their area [first_few $unit_misses]"

  check_pin_tracks
  check_scan {^DFFASRHQN}
  check_chains
  check_layers M7 M9
}

# ===============================================================
# Run
# ===============================================================

if {[catch {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  puts "check_floorplan: $::env(LEVEL) from $::env(CHECK_DB)"
  set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "placed"}]
  puts "check_floorplan: scope $scope"
  switch $::env(LEVEL),$scope {
    l2c_bank,placed { check_bank }
    l2c,placed      { check_top }
    l2c,outline     { check_top_outline }
    default         { error "unknown level and scope $::env(LEVEL), $scope" }
  }
} message]} {
  puts "FAIL  check_floorplan could not run: $message"
  exit 1
}

puts "check_floorplan: $failures of $checks checks failed"
exit [expr {$failures > 0 ? 1 : 0}]
