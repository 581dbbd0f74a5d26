# ---------------------------------------------------------------
# stitch.tcl  Scan chains stitched by location after placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/4_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Chains of each clock domain, by scan port index
set chain_plan [dict create \
  l2c_bank {clk {0 1 2 3}} \
  l2c      {clk {16 17 18} pclk {19}}]
if {![dict exists $chain_plan $::env(LEVEL)]} {
  error "stitch: no chain plan for $::env(LEVEL)"
}
set plan [dict get $chain_plan $::env(LEVEL)]

set lockup_masters [dict create \
  H [$db findMaster DLLx1_ASAP7_75t_R] \
  L [$db findMaster DHLx1_ASAP7_75t_R]]
set leaf_buffer   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_buffer [$db findMaster BUFx8_ASAP7_75t_R]

# ===============================================================
# Netlist helpers
# ===============================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  return $bterm
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "stitch: net $name exists"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Port that drives a net through buffers
proc port_behind {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [master_of [$driver getInst]]]} {
      error "stitch: net [$net getName] is not driven from a port"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Source of a clock net through buffers: a clock gate's output or a port
proc clock_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [list port [[lindex $bterms 0] getName] $net]
      }
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      return [list gate [$inst getName] $net]
    } else {
      error "stitch: clock net [$net getName] is driven by $master"
    }
  }
}

# ===============================================================
# Path through the die
# ===============================================================

# A chain walks out from its scan_in pins and back to its scan_out pins.
# The frame puts the pins on the u axis (v is the distance from their
# edge) with scan_in at the lower u. The die is folded at the scan_out
# pins, or at the middle of the edge where both kinds of pin sit near one
# corner: the walk goes away from the edge in serpentine bands on the near
# side of the fold and comes back on the far side, so that it ends at
# the fold.
proc set_frame {start end} {
  set width  [$::die dx]
  set height [$::die dy]
  set middle [list [expr {([lindex $start 0] + [lindex $end 0]) / 2}] \
                   [expr {([lindex $start 1] + [lindex $end 1]) / 2}]]
  lassign $middle x y
  set edges [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
  set edge  [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  set ::frame [dict create edge $edge mirror 0 \
    length [expr {$edge in {south north} ? $width : $height}] \
    depth  [expr {$edge in {south north} ? $height : $width}]]
  set start_u [lindex [frame_point $start] 0]
  set end_u   [lindex [frame_point $end] 0]
  if {$start_u > $end_u} {
    dict set ::frame mirror 1
    set end_u [lindex [frame_point $end] 0]
  }
  dict set ::frame fold [expr {max($end_u, [dict get $::frame length] / 2)}]
  return $edge
}

proc frame_point {point} {
  lassign $point x y
  switch [dict get $::frame edge] {
    south { set u $x; set v $y }
    north { set u $x; set v [expr {[$::die dy] - $y}] }
    west  { set u $y; set v $x }
    east  { set u $y; set v [expr {[$::die dx] - $x}] }
  }
  if {[dict get $::frame mirror]} {
    set u [expr {[dict get $::frame length] - $u}]
  }
  return [list $u $v]
}

# Serpentine bands over the depth that a set of points covers, each about
# as high as the points' spacing: {first depth band height}
proc bands_for {points} {
  set depths [lmap point $points {lindex [frame_point $point] 1}]
  set first [tcl::mathfunc::min {*}$depths]
  set depth [expr {[tcl::mathfunc::max {*}$depths] - $first + $::dbu}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $::dbu) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $::dbu)}]
  set height [expr {sqrt(2.0 * $area / [llength $points])}]
  return [list $first $depth [expr {min(max($height, 1.08 * $::dbu), double($depth))}]]
}

# Position along the walk. The near side has an odd number of bands and
# the far side an even one, so that the walk crosses the fold at the far
# end and comes back to the fold at the edge.
proc walk_key {point bands} {
  lassign $bands first depth height
  lassign [frame_point $point] u v
  set v [expr {$v - $first}]
  set fold  [dict get $::frame fold]
  set count [expr {max(1, round($depth / $height))}]
  if {$u < $fold} {
    set rows  [expr {$count % 2 ? $count : $count + 1}]
    set index [expr {max(0, min($rows - 1, int($v * $rows / $depth)))}]
    set step  $index
    set side  0
  } else {
    set rows  [expr {$count % 2 ? $count + 1 : $count}]
    set index [expr {max(0, min($rows - 1, int($v * $rows / $depth)))}]
    set step  [expr {$rows - 1 - $index}]
    set side  1
  }
  set along [expr {$step % 2 ? 1.0e7 - $u : $u}]
  return [expr {(($side * 4096.0) + $step) * 1.0e7 + $along}]
}

# Flops of one run in walk order: {inst point} pairs
proc walk_order {flops} {
  set bands [bands_for [lmap flop $flops {lindex $flop 1}]]
  set keyed [lmap flop $flops {list [walk_key [lindex $flop 1] $bands] {*}$flop}]
  return [lmap entry [lsort -real -index 0 $keyed] {lrange $entry 1 2}]
}

# ===============================================================
# Scan flops by domain and clock group
# ===============================================================

set groups  [dict create]
set members [dict create]
set unplanned {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [master_of $inst] -> edge]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "stitch: [$inst getName] has no clock"
  }
  lassign [clock_source $clock] kind name source
  if {$kind eq "gate"} {
    set gate [$block findInst $name]
    lassign [clock_source [[$gate findITerm CLK] getNet]] root_kind domain
    if {$root_kind ne "port"} {
      error "stitch: clock gate $name is not fed from a port"
    }
  } else {
    set domain $name
  }
  if {![dict exists $plan $domain]} {
    lappend unplanned [$inst getName]
    continue
  }
  set group "[$source getName] $edge"
  dict set groups $group root [expr {$kind eq "port"}]
  dict set groups $group domain $domain
  dict set groups $group edge $edge
  dict lappend members $group [list $inst [centre $inst]]
}
if {[llength $unplanned] > 0} {
  error "stitch: [llength $unplanned] scan flops in no planned domain, such as [lindex $unplanned 0]"
}

# ===============================================================
# Chain order
# ===============================================================

# Each gated group goes whole to the least loaded chain of its domain, in
# walk order of the groups. The ungated root group fills every chain to
# its share, dealt in walk order so that each chain's part of it spans
# the whole walk. Each group is one contiguous run in its chain, so a
# lockup latch is needed only where runs meet.
set chain_runs  [dict create]
set chain_ports [dict create]
dict for {domain chains} $plan {
  set starts [lmap index $chains {pin_centre [port scan_in\[$index\]]}]
  set ends   [lmap index $chains {pin_centre [port scan_out\[$index\]]}]
  set start  [list [expr {[tcl::mathop::+ {*}[lmap point $starts {lindex $point 0}]] / [llength $chains]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $starts {lindex $point 1}]] / [llength $chains]}]]
  set end    [list [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 0}]] / [llength $chains]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 1}]] / [llength $chains]}]]
  set edge [set_frame $start $end]
  puts "stitch: $domain walks from its pins on the $edge edge, fold at [format %.1f [expr {[dict get $::frame fold] / double($dbu)}]] um"

  set root   {}
  set gated  {}
  set total  0
  set domain_points {}
  dict for {group fields} $groups {
    if {[dict get $fields domain] eq $domain} {
      lappend domain_points {*}[lmap flop [dict get $members $group] {lindex $flop 1}]
    }
  }
  set domain_bands [bands_for $domain_points]
  dict for {group fields} $groups {
    if {[dict get $fields domain] ne $domain} {
      continue
    }
    set count [llength [dict get $members $group]]
    incr total $count
    if {[dict get $fields root] && [dict get $fields edge] eq "H"} {
      set root $group
    } else {
      set points [lmap flop [dict get $members $group] {lindex $flop 1}]
      set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
                       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
      lappend gated [list [walk_key $middle $domain_bands] $group $count]
    }
  }

  set share [expr {$total / [llength $chains]}]
  set extra [expr {$total % [llength $chains]}]
  set load  [dict create]
  set want  [dict create]
  set position 0
  foreach index $chains {
    dict set load $index 0
    dict set want $index [expr {$share + ($position < $extra ? 1 : 0)}]
    dict set chain_runs $index {}
    dict set chain_ports $index [list $domain $start $end]
    incr position
  }

  foreach entry [lsort -real -index 0 $gated] {
    lassign $entry key group count
    set best [lindex $chains 0]
    foreach index $chains {
      if {[dict get $load $index] < [dict get $load $best]} {
        set best $index
      }
    }
    dict incr load $best $count
    dict lappend chain_runs $best $group
  }

  if {$root ne ""} {
    set need [dict create]
    foreach index $chains {
      set missing [expr {[dict get $want $index] - [dict get $load $index]}]
      if {$missing < 0} {
        error "stitch: $domain clock gates alone overfill chain $index"
      }
      dict set need $index $missing
    }
    # The two stages of a synchronizer go to one chain.
    set parts [dict create]
    set synchronizers [dict create]
    foreach flop [walk_order [dict get $members $root]] {
      set best ""
      set pair ""
      if {[regexp {^(.*sync\.)stage[12]} [[lindex $flop 0] getName] -> pair] &&
          [dict exists $synchronizers $pair]} {
        set index [dict get $synchronizers $pair]
        if {[llength [dict get $parts $index]] < [dict get $need $index]} {
          set best $index
        }
      }
      foreach index [expr {$best eq "" ? $chains : {}}] {
        set taken [expr {[dict exists $parts $index] ? [llength [dict get $parts $index]] : 0}]
        if {$taken >= [dict get $need $index]} {
          continue
        }
        set fill [expr {double($taken) / [dict get $need $index]}]
        if {$best eq "" || $fill < $best_fill} {
          set best $index
          set best_fill $fill
        }
      }
      dict lappend parts $best $flop
      if {$pair ne ""} {
        dict set synchronizers $pair $best
      }
    }
    dict for {index flops} $parts {
      dict set groups "$root $index" [dict create root 1 domain $domain edge H]
      dict set members "$root $index" $flops
      dict lappend chain_runs $index "$root $index"
    }
  }
}

# A synchronizer's first stage is followed by its own second stage, so
# that it never drives a lockup latch or a scan output in shift mode.
proc keep_synchronizers {order} {
  set names [lmap flop $order {[lindex $flop 0] getName}]
  set index 0
  foreach name $names {
    if {[regexp {^(.*sync\.)stage1(\$.*)?$} $name -> prefix]} {
      set next [lsearch -glob $names "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $prefix]stage2*"]
      if {$next >= 0 && $next != $index + 1} {
        set flop  [lindex $order $next]
        set order [lreplace $order $next $next]
        set at    [expr {$next < $index ? $index : $index + 1}]
        set order [linsert $order $at $flop]
        return [keep_synchronizers $order]
      }
      if {$next < 0 && $index == [llength $order] - 1 && $index > 0} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
      }
    }
    incr index
  }
  return $order
}

# Runs in order, each walked in the direction whose first flop lies nearer
# the end of the run before it. The root part comes last and always runs
# forward, so that the chain ends at its scan_out pin.
set chain_order [dict create]
dict for {index runs} $chain_runs {
  lassign [dict get $chain_ports $index] domain start end
  set_frame $start $end
  set roots [lmap group $runs {expr {[dict get $groups $group root] ? $group : [continue]}}]
  set runs  [concat [lmap group $runs {expr {$group in $roots ? [continue] : $group}}] $roots]
  set here  [pin_centre [port scan_in\[$index\]]]
  set order {}
  foreach group $runs {
    set forward [walk_order [dict get $members $group]]
    set reverse [lreverse $forward]
    set run $forward
    if {$group ni $roots &&
        [distance $here [lindex $reverse 0 1]] < [distance $here [lindex $forward 0 1]]} {
      set run $reverse
    }
    set run [keep_synchronizers $run]
    foreach flop $run {
      lappend order [list {*}$flop $group]
    }
    set here [lindex $run end 1]
  }
  dict set chain_order $index $order
}

# ===============================================================
# Stitch
# ===============================================================

set lockups [dict create]
set lockup_count 0
set kept {}

proc lockup_after {flop chain} {
  set master [dict get $::lockup_masters [dict get $::groups [lindex $flop 2] edge]]
  set name "scan_lockup_${chain}_[incr ::lockup_count]"
  set latch [odb::dbInst_create $::block $master $name]
  place_at $latch [lindex $flop 1]
  lappend ::kept $latch
  [$latch findITerm CLK] connect [[[lindex $flop 0] findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net [lindex $flop 0] QN]
  set net [new_net "${name}_q"]
  [$latch findITerm Q] connect $net
  dict incr ::lockups $chain
  return $net
}

# The scan_out pin takes the last flop through its port buffer when the
# buffer serves the pin alone, else directly.
proc drive_scan_out {bterm net} {
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB)} [master_of $inst]] && [llength [$port_net getITerms]] == 1} {
        reconnect [$inst findITerm A] $net
        return
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
}

dict for {index order} $chain_order {
  set bterm [port scan_in\[$index\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in_$index"]
    $bterm connect $net
  }
  set previous ""
  foreach flop $order {
    lassign $flop inst point group
    if {$previous ne ""} {
      if {[lindex $previous 2] ne $group} {
        set net [lockup_after $previous $index]
      } else {
        set net [output_net [lindex $previous 0] QN]
      }
    }
    reconnect [$inst findITerm SI] $net
    set previous $flop
  }
  drive_scan_out [port scan_out\[$index\]] [output_net [lindex $previous 0] QN]
}

# Ties that drove the scan outputs and now drive nothing
foreach inst [$block getInsts] {
  if {[string match TIE* [master_of $inst]]} {
    set iterm [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# ===============================================================
# Chains through the partitions
# ===============================================================

# A partition's first scan flop is clocked behind the partition's own
# tree, so each chain that enters one passes a lockup latch on the clock
# at the partition's pin. The latch stands beside that pin.
set entries {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm scan_en] eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm clk] getNet]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $clock eq "NULL"} {
      error "stitch: [$inst getName]/$pin or its clock is unconnected"
    }
    set name "scan_lockup_[$inst getName]_$chain"
    set latch [odb::dbInst_create $block [dict get $lockup_masters H] $name]
    set box [$iterm getBBox]
    place_at $latch [list [$box xMin] [expr {max(0, [$box yMin] - 2 * [[$latch getMaster] getHeight])}]]
    lappend kept $latch
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $net
    set latched [new_net "${name}_q"]
    [$latch findITerm Q] connect $latched
    reconnect $iterm $latched
    lappend entries [list [$inst getName] $chain [port_behind $net] $name]
  }
}

# ===============================================================
# Scan enable tree
# ===============================================================

# The buffers that placement left on scan_en are removed and the tree is
# built again by location: leaf buffers drive up to 32 scan enables,
# branch buffers up to 8 buffers, and edges longer than 100 um get
# repeaters. Repair leaves the tree alone, because the constraints hold
# scan_en constant in functional mode.
set leaf_fanout   32
set branch_fanout 8
set longest_edge  [expr {100 * $dbu}]

set scan_enable [port scan_en]
set root_net [$scan_enable getNet]
set sinks {}
set old_buffers {}
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [master_of $inst]]} {
      lappend old_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach sink $sinks {
  reconnect [lindex $sink 2] $root_net
}

# Clusters of at most limit points by halving along the longer side
proc clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]]
}

set buffer_count 0
set repeater_count 0

proc tree_buffer {master point} {
  set number [incr ::buffer_count]
  set inst [odb::dbInst_create $::block $master scan_enable_buffer_$number]
  place_at $inst $point
  lappend ::kept $inst
  set net [new_net scan_enable_$number]
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Load pin joined to a driver's net, through repeaters where it is far
proc join_load {net from iterm to} {
  set length [distance $from $to]
  if {$length > $::longest_edge} {
    set fraction [expr {double($::longest_edge) / $length}]
    set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
                    [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
    lassign [tree_buffer $::branch_buffer $point] repeater repeater_net
    incr ::repeater_count
    reconnect [$repeater findITerm A] $net
    join_load $repeater_net $point $iterm $to
    return
  }
  reconnect $iterm $net
}

set levels 0
set nodes $sinks
set limit $leaf_fanout
set master $leaf_buffer
while {$levels == 0 || [llength $nodes] > 1} {
  set next {}
  foreach cluster [clusters $nodes $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $cluster {lindex $node 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $cluster {lindex $node 1}]] / double([llength $cluster]))}]
    lassign [tree_buffer $master [list $x $y]] inst net
    foreach node $cluster {
      join_load $net [list $x $y] [lindex $node 2] [lrange $node 0 1]
    }
    lappend next [list $x $y [$inst findITerm A]]
  }
  set nodes $next
  set limit $branch_fanout
  set master $branch_buffer
  incr levels
}
lassign [lindex $nodes 0] x y iterm
join_load $root_net [pin_centre $scan_enable] $iterm [list $x $y]

puts "stitch: scan_en tree of $buffer_count buffers in $levels levels ($repeater_count repeaters), from [llength $old_buffers] buffers, for [llength $sinks] scan enables"

# ===============================================================
# Legal placement and outputs
# ===============================================================

# Repair would otherwise resize or remove the latches and the tree.
# Kept cells can still move, and are marked only once they are wired.
foreach inst $kept {
  $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose

write_db  $::env(RESULTS)/4_stitch.odb
write_def $::env(RESULTS)/4_stitch.def
write_verilog $::env(RESULTS)/4_stitch.v

# ===============================================================
# Report
# ===============================================================

set reports $::env(RESULTS)/reports
file mkdir $reports
set report [open $reports/scan_chains.rpt w]
puts $report "Scan chains of $::env(LEVEL), stitched by location after placement"
puts $report ""
puts $report [format "%-5s  %-6s  %6s  %7s  %6s  %10s  %9s  %7s  %8s  %s" \
  Chain Domain Flops Lockups Groups Inversions "Wire (um)" "In (um)" "Out (um)" "First and last flop"]

set total_flops 0
dict for {index order} $chain_order {
  set domain [lindex [dict get $chain_ports $index] 0]
  set here [pin_centre [port scan_in\[$index\]]]
  set entry [distance $here [lindex $order 0 1]]
  set exit [distance [lindex $order end 1] [pin_centre [port scan_out\[$index\]]]]
  set wire 0
  foreach flop $order {
    incr wire [distance $here [lindex $flop 1]]
    set here [lindex $flop 1]
  }
  incr wire $exit
  set runs [llength [lsort -unique [lmap flop $order {lindex $flop 2}]]]
  set count [llength $order]
  incr total_flops $count
  puts $report [format "%-5d  %-6s  %6d  %7d  %6d  %10d  %9.1f  %7.1f  %8.1f  %s %s" \
    $index $domain $count [expr {[dict exists $lockups $index] ? [dict get $lockups $index] : 0}] \
    $runs $count [expr {$wire / double($dbu)}] [expr {$entry / double($dbu)}] [expr {$exit / double($dbu)}] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

if {[llength $entries] > 0} {
  puts $report ""
  puts $report [format "%-10s  %-5s  %-13s  %s" Partition Chain "Scan input" "Lockup latch"]
  foreach entry [lsort -dictionary -index 2 $entries] {
    puts $report [format "%-10s  %-5s  %-13s  %s" {*}$entry]
  }
}

puts $report ""
puts $report "Flops on chains    $total_flops"
puts $report "Lockup latches     [expr {$lockup_count + [llength $entries]}]"
puts $report "Partition entries  [llength $entries]"
puts $report "Scan enable tree   $buffer_count buffers, $levels levels, $repeater_count repeaters, [llength $sinks] loads"
close $report

puts [exec cat $reports/scan_chains.rpt]
