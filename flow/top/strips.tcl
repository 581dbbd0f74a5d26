# ---------------------------------------------------------------
# strips.tcl  Wires across the north and south strips
# ---------------------------------------------------------------

# Counts the nets whose global-route guides cross a vertical cut of each
# strip on a horizontal layer, every 10 um east of the hub, and sets the
# busiest cut against the strip's height. The global router gives M2, M4
# and M6 together about 50 horizontal tracks a micrometre in the strips.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set die     [$block getDieArea]
set density 50.0

# The hub ends at the westmost partition
set partition_box {}
set hub_x 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_bank"} {
    set partition_box [$inst getBBox]
    set hub_x [expr {min($hub_x, [$partition_box xMin] / double($dbu))}]
  }
}
set strips [list \
  south 0 [$partition_box yMin] 650 \
  north [$partition_box yMax] [$die yMax] 1900]

set horizontal {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  }
}

set report [open $::env(RESULTS)/reports/strips.rpt w]
puts $report [format "%-6s %10s %10s %10s %12s %12s %12s" \
  strip "cut x um" nets "height um" "nets/um" "needs um" "planned nets"]

foreach {strip y_low y_high planned_nets} $strips {
  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set cuts {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $horizontal} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} {
        continue
      }
      set first [expr {int(ceil(([$box xMin] / double($dbu) - $hub_x) / 10.0))}]
      set last  [expr {int(floor(([$box xMax] / double($dbu) - $hub_x) / 10.0))}]
      for {set cut $first} {$cut <= $last} {incr cut} {
        if {$cut >= 0} {
          lappend cuts $cut
        }
      }
    }
    foreach cut [lsort -unique -integer $cuts] {
      dict incr crossings $cut
    }
  }

  set busiest_cut   0
  set busiest_count 0
  dict for {cut count} $crossings {
    if {$count > $busiest_count} {
      set busiest_cut   $cut
      set busiest_count $count
    }
  }
  set height [expr {($y_high - $y_low) / double($dbu)}]
  puts $report [format "%-6s %10.1f %10d %10.2f %12.1f %12.1f %12d" \
    $strip [expr {$hub_x + 10.0 * $busiest_cut}] $busiest_count $height \
    [expr {$busiest_count / $height}] [expr {$busiest_count / $density}] $planned_nets]
}
close $report

puts [exec cat $::env(RESULTS)/reports/strips.rpt]
