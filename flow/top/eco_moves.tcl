# ---------------------------------------------------------------
# eco_moves.tcl  Top ECO moves ahead of the setup repair
# ---------------------------------------------------------------

# Sourced by flow/eco.tcl at the top, after the sign-off extraction is
# read and before its setup repair. Both moves read the routed layout's
# timing and change only what that timing justifies.

# ===============================================================
# Reset trunks widened
# ===============================================================

# The synchronous reset leaves the rst_n synchronizer in the hub's
# north-east corner and reaches bank 3's rst_n pin 1,100 um away, across
# the south strip. On route-top-37 that took 918 ps over twelve BUFx16f
# stages, and setup into bank 3 missed by 131.4 ps at SS on the sign-off
# extraction, the worst path of the top. Trunks of INVx11 every 60 um had
# taken 830 ps (route-top-35). Each stage drives 110 to 220 um of M6, and
# about 40% of a stage is the wire's own delay. Clocking the synchronizer
# from six tree levels higher gained only 13 ps of the 51 ps of earlier
# clock (a trial on route-top-37), since the reset path and bank 3's clock
# then share less of the tree. The trunk nets take the clock trunk's rule
# of double width and spacing instead, which halves their resistance,
# and are routed again.
proc widen_reset_trunks {pattern} {
  set block [ord::get_db_block]
  if {[llength [get_nets -quiet $pattern]] == 0} {
    error "eco_moves: no net matches $pattern"
  }
  # A second round finds the rule and the trunks already widened.
  if {[$block findNonDefaultRule reset_trunk] eq "NULL"} {
    create_ndr -name reset_trunk -width *2 -spacing *2
  }
  set nets {}
  foreach net [get_nets $pattern] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {[$db_net getNonDefaultRule] ne "NULL"} {
      continue
    }
    assign_ndr -ndr reset_trunk -net $name
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend nets $name
  }
  puts "eco_moves: [llength $nets] reset trunk nets take the double rule"
  return $nets
}

# ===============================================================
# Hold cells in excess
# ===============================================================

# The tree, route and ECO stages each pad hold on their own parasitics,
# and a cell put in at an earlier stage stays when a later one no longer
# needs it. On route-top-37, core 3's ready input reached 138 response
# registers through five hold cells worth 245 ps at SS and missed setup
# by 108.4 ps, while the min paths through two of those cells kept 59 and
# 66 ps of hold slack at FF. Each hold cell on a path that misses setup
# at SS goes when the hold slack through it, less its own delay at the
# fast corner, keeps MARGIN ps; the timing is updated after each removal,
# so cells in series are never counted twice. Returns the names of the
# nets around the removed cells.
proc remove_excess_hold_cells {margin {limit 2000}} {
  set ends [find_timing_paths -path_delay max -scenes func_slow -group_path_count $limit \
    -endpoint_path_count 1 -slack_max 0]
  set candidates [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[regexp {^(hold[0-9]+)/Y$} $name -> inst]} {
        dict set candidates $inst 1
      }
    }
  }
  set removed 0
  set nets {}
  foreach inst [dict keys $candidates] {
    set output [get_pins $inst/Y]
    set input  [get_pins $inst/A]
    set slack  [get_property $output slack_min]
    set delay  [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set delay  [expr {max($delay, [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay < $margin} {
      continue
    }
    lappend nets [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]
    remove_buffers $inst
    incr removed
  }
  puts "eco_moves: [llength $ends] setup misses, [dict size $candidates] hold cells on them, $removed removed"
  # The nets that the removed cells joined, whichever name survives
  return $nets
}
