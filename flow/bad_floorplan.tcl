# ---------------------------------------------------------------
# bad_floorplan.tcl  Placed level with planted floorplan and scan faults
# ---------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One core-side pin moved to the south edge
proc move_pin_south {name} {
  set bterm [$::block findBTerm $name]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 0 $x2 $height
  $bpin setPlacementStatus FIRM
  puts "bad_floorplan: $name moved to the south edge"
}

# The top's floorplan alone: the die cut back to route-top-11's
# 1,283.904 um, a 5.38:1 outline that leaves bank 3 outside it
if {[info exists ::env(CHECK_SCOPE)] && $::env(CHECK_SCOPE) eq "outline"} {
  set die [$block getDieArea]
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {round(1283.904 * [$block getDefUnits])}] [$die yMax]]
  puts "bad_floorplan: die cut to 1283.904 um wide"
  write_db $::env(BAD_DB)
  exit
}

if {$::env(LEVEL) eq "l2c_bank"} {
  # One mirrored data macro turned back to R0, pins away from its channel
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
      set x [[$inst getBBox] xMin]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      lassign [$inst getLocation] origin_x origin_y
      $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] $origin_y
      $inst setPlacementStatus FIRM
      puts "bad_floorplan: [$inst getName] turned to R0"
      break
    }
  }
  move_pin_south up_valid
} else {
  # One relay register moved under the last partition, far from x = 620 um
  foreach inst [$block getInsts] {
    if {[string match {u_south_strip.relay_*} [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {[[$block getDieArea] xMax] - 20000}] $y
      puts "bad_floorplan: [$inst getName] moved east"
      break
    }
  }
  move_pin_south core0_req_valid
}

# One chain broken: the last scan flip-flop takes its own output as scan
# input again
set last ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set last $inst
  }
}
set scan_input [$last findITerm SI]
$scan_input disconnect
$scan_input connect [[$last findITerm QN] getNet]
puts "bad_floorplan: [$last getName] takes its own output as scan input"

# One scan flip-flop put back to a plain flip-flop
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$plain findITerm $pin] connect $net
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    puts "bad_floorplan: $name is a plain flip-flop again"
    break
  }
}

write_db $::env(BAD_DB)
