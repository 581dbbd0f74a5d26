# ---------------------------------------------------------------
# clock.tcl  Top clock trunk and balanced tree
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set clock_net [[$block findBTerm clk] getNet]
set die       [$block getDieArea]

# ===============================================================
# Trunk
# ===============================================================

# The trunk runs from the clk pin on the west edge, east of the filter
# macros and up the hub, then along the middle of the north strip to the
# centre of the bank row. Its buffers stand every 140 um, and every sink
# moves to the centre tap, from which the tree builder balances the
# partitions, the switch, the hub and the south strip as one tree. The
# memories' clock pins are off the net at this point.
set bank_x1 1e9
set bank_x2 0
set bank_y2 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_bank"} {
    set box [$inst getBBox]
    set bank_x1 [expr {min($bank_x1, [$box xMin])}]
    set bank_x2 [expr {max($bank_x2, [$box xMax])}]
    set bank_y2 [expr {max($bank_y2, [$box yMax])}]
  }
}
set centre_x [expr {($bank_x1 + $bank_x2) / 2.0 / $dbu}]
set centre_y [expr {($bank_y2 + [$die yMax]) / 2.0 / $dbu}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

# West end of the hub's channel between the filter macros and the
# writeback buffer
set hub_x 20.0

set trunk_step 140.0
set waypoints [list $hub_x $pin_y $hub_x $centre_y $centre_x $centre_y]
set trunk_points [list [lrange $waypoints 0 1]]
foreach {x1 y1 x2 y2} [concat [lrange $waypoints 0 3] [lrange $waypoints 2 5]] {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps  [expr {int(ceil($length / $trunk_step))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    lappend trunk_points [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
  }
}

set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}

set trunk_cell   BUFx16f_ASAP7_75t_L
set trunk_master [$db findMaster $trunk_cell]
set driven_net   $clock_net
set trunk_nets   [list $clock_net]
set index 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block clk_trunk_$index]
  $driven_net setSigType CLOCK
  [$buffer findITerm Y] connect $driven_net
  lappend trunk_nets $driven_net
  incr index
}
set centre_net $driven_net

# The scan lockup latches are dont_touch, so that repair leaves them, and
# are released for the move alone.
foreach iterm $sinks {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $centre_net
  $inst setDoNotTouch $held
}
global_connect

puts [format "clock: trunk of %d buffers to (%.1f, %.1f) um, %d sinks at the centre tap" \
  [llength $trunk_points] $centre_x $centre_y [llength $sinks]]

# ===============================================================
# Tree
# ===============================================================

# Each clock gate's output gets a tree of its own. The builder does not
# balance these against the main tree, so the registers behind gates come
# 200 to 400 ps late. pclk gets its own tree in the hub.
set tree_nets [list [$centre_net getName] [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

# The partitions' clock pins are sinks with an insertion delay, the
# max_clock_tree_path arc of clk in the partition's slow timing view, and
# the builder balances the top's registers to that pin latency plus the
# delay. The skew bound of 30 ps stands for sign-off's spread of the port
# registers around their mean.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Trunk buffers to legal sites
detailed_placement

clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_cell -buf_list $tree_buffers \
  -no_inverters -max_skew 30 -max_sink_slew 70

