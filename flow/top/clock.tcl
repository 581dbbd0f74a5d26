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

# Just east of the filter macros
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
  # Verilog readers keep cells and wires in one name space, so the net
  # must not take the buffer's name.
  set driven_net [odb::dbNet_create $block clk_trunk_net_$index]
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
# Tree roots
# ===============================================================

# Each clock gate's output is a root of its own, or its registers would
# stay on the gate's one output net. pclk gets its own tree in the hub.
set tree_nets [list [$centre_net getName] [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

# ===============================================================
# Partition insertion delay
# ===============================================================

# The routed partition's slow view gives the delay from its clk pin to
# its registers as the max_clock_tree_path and min_clock_tree_path arcs
# of pin clk, tables over the pin's slew. The builder balances the top's
# registers to the partition pin latency plus the late value. Both are
# read here at the slew of the pins after the tree and put in the report.
proc clock_tree_path {file type slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pin_start [string first {pin("clk")} $text]
  set arc_start [string first "timing_type : $type;" $text $pin_start]
  if {$pin_start < 0 || $arc_start < 0} {
    error "clock: no $type arc on pin clk in $file"
  }
  regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $text $arc_start end] \
    -> template values
  set template_start [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]*)"\)} [string range $text $template_start end] -> index
  set index  [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
  set x1 [lindex $index [expr {$point - 1}]]
  set x2 [lindex $index $point]
  set y1 [lindex $values [expr {$point - 1}]]
  set y2 [lindex $values $point]
  return [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
}

# ===============================================================
# Tree
# ===============================================================

# The partitions' clock pins are sinks with an insertion delay, the
# max_clock_tree_path arc of clk in the partition's slow timing view, and
# the builder balances the top's registers to that pin latency plus the
# delay. The builder holds back about 60 ps of the skew bound for cells,
# legalizing and routing. At a bound of 30 ps that left nothing, and it
# spent skew on timing instead. At 70 ps it builds a balanced tree, and
# the port registers of clk came within 15 ps.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Trunk buffers to legal sites
detailed_placement

# The gated trees are built first, so that the main tree balances each
# gate's clock pin against the time behind it. Built together, the gated
# registers came 105 ps after the free ones (1,030 against 920 ps at SS),
# and port registers of either kind stood 55 ps from the mean of all
# (run route-top-25); built first, the registers spread -27 to +40 ps.
clock_tree_synthesis -clk_nets [lrange $tree_nets 2 end] -root_buf $trunk_cell -buf_list $tree_buffers \
  -no_inverters -max_skew 70 -max_sink_slew 70
clock_tree_synthesis -clk_nets [lrange $tree_nets 0 1] -root_buf $trunk_cell -buf_list $tree_buffers \
  -no_inverters -max_skew 70 -max_sink_slew 70

# ===============================================================
# Balance report
# ===============================================================

# Arrivals are the late ones at SS on placement estimates. The port
# registers are those on the paths of each clock's data ports.
estimate_parasitics -placement

proc mean_and_spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low  [expr {[tcl::mathfunc::min {*}$values] - $mean}]
  set high [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  return [list $mean $low $high]
}

# Flip-flops and latches only, without ports, memories and partitions
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [string match fake* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "l2c_bank"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set balance [open $::env(RESULTS)/reports/clock_balance.rpt w]
puts $balance [format "%-28s %10s %10s %12s %10s %12s" item pin_ps slew_ps tree_ps total_ps tree_ff_ps]
set bank_totals {}
foreach bank [get_cells -filter "ref_name==l2c_bank" *] {
  set pin     [get_pins [get_full_name $bank]/clk]
  set latency [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max_rise]
  set late    [clock_tree_path $::env(BANK_LIB) max_clock_tree_path $slew]
  set early   [clock_tree_path $::env(BANK_LIB) min_clock_tree_path $slew]
  set fast    [format "%.1f-%.1f" [clock_tree_path $::env(BANK_FAST_LIB) min_clock_tree_path $slew] \
    [clock_tree_path $::env(BANK_FAST_LIB) max_clock_tree_path $slew]]
  lappend bank_totals [expr {$latency + $late}]
  puts $balance [format "%-28s %10.1f %10.1f %12s %10.1f %12s" [get_full_name $bank] $latency $slew \
    [format "%.1f-%.1f" $early $late] [expr {$latency + $late}] $fast]
}

set register_latencies {}
foreach pin [clock_pins [all_registers -cells -clock clk]] {
  lappend register_latencies [get_property $pin arrival_max_rise]
}
lassign [mean_and_spread $register_latencies] mean low high
puts $balance [format "%-28s %10.1f %10s %10s %10s  spread %.1f to +%.1f" "clk registers, mean" $mean "" "" "" $low $high]
lassign [mean_and_spread $bank_totals] bank_mean
puts $balance [format "%-28s %10.1f" "partition minus registers" [expr {$bank_mean - $mean}]]

set port_groups [dict create clk {core* axi_* err_irq} pclk {apb_*}]
dict for {clock patterns} $port_groups {
  set cells [concat \
    [get_fanout -from [get_ports -filter "direction==input" $patterns] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction==output" $patterns] -startpoints_only -only_cells]]
  set latencies {}
  foreach pin [clock_pins [lsort -unique $cells]] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  lassign [mean_and_spread $latencies] mean low high
  puts $balance [format "%-28s %10.1f %10s %10s %10s  spread %.1f to +%.1f, %d registers" \
    "$clock port registers, mean" $mean "" "" "" $low $high [llength $latencies]]
}
close $balance
puts [exec cat $::env(RESULTS)/reports/clock_balance.rpt]
