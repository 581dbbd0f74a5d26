# ---------------------------------------------------------------
# floorplan.tcl  Bank partition outline, macros, pins and taps
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design l2c_bank

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ===============================================================
# Outline
# ===============================================================

# The width is sized from the netlist at the specification's 52%, counted
# as cells, taps and macros over the core, and rounded to 1.728 um so that
# every copy's pins fall on the top's M3, M5 and M7 tracks.
set utilization 0.52
set x_grid      1.728
set height      131.76
set tap_master  TAPCELL_ASAP7_75t_R
set tap_pitch   25.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: two a row for the ends, one every tap pitch between them
set tap_area [expr {0.108 * 0.27}]
set rows     [expr {round($height / 0.27)}]
set width    [expr {($cell_area + $macro_area) / $utilization / $height}]
set taps     [expr {$rows * (2 + ceil($width / $tap_pitch))}]
set width    [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $height}]

# Narrowest row that still leaves 10 um channels at the macros' pin edges
set macro_row_width [expr {8 * 16.72 + 16.72 + 33.25 + 24.0}]
set least_width     [expr {$macro_row_width + 4 * 10.0}]
if {$width < $least_width} {
  puts "floorplan: width $width um is below the macro row's $least_width um, widened"
  set width $least_width
}
set width [expr {round($width / $x_grid) * $x_grid}]

# Once the outline is frozen, BANK_WIDTH holds it against later netlists.
if {[info exists ::env(BANK_WIDTH)] && $::env(BANK_WIDTH) ne ""} {
  set width $::env(BANK_WIDTH)
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2" \
  $width $height $cell_area $macro_area]

# ===============================================================
# Macros
# ===============================================================

# Way and check-bit index from the wrapper's instance path, for example
# g_way[3].u_data.u_macro. Macro sizes such as 256x128 are left out.
proc macro_index {name} {
  regsub -all {[0-9]+x[0-9]+} $name {} name
  if {[regexp {.*\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  if {[regexp {.*?([0-9]+)[^0-9]*$} $name -> index]} {
    return $index
  }
  error "floorplan: no index in macro name $name"
}

set data_macros  {}
set check_macros {}
set tag_macros   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros  [list [macro_index $name] $name] }
    fakeram_256x64  { lappend check_macros [list [macro_index $name] $name] }
    fakeram7_64x256 { lappend tag_macros   [list 0 $name] }
  }
}
if {[llength $data_macros] != 8 || [llength $check_macros] != 2 || [llength $tag_macros] != 1} {
  error "floorplan: expected 8 data, 2 check and 1 tag macros,\
    found [llength $data_macros], [llength $check_macros], [llength $tag_macros]"
}
foreach list_name {data_macros check_macros} {
  set $list_name [lsort -integer -index 0 [set $list_name]]
}
set data  [lmap entry $data_macros  {lindex $entry 1}]
set check [lmap entry $check_macros {lindex $entry 1}]
set tag   [lindex $tag_macros 0 1]

# Every pin is on the macro's left edge in M4, so MY turns it to the right.
# Pairs stand back to back and each pin edge faces a channel, the check
# bits face the issue column and the tags face it from the other side.
set data_width  16.72
set tag_width   33.25
set issue_width 24.0
set channel     [expr {floor(($width - $macro_row_width) / 4.0 / 0.048) * 0.048}]
set row_bottom  25.92
set row_height  84.0

set x 0.0
set placement {}
lappend placement [list [lindex $data 0] $x MY]
set x [expr {$x + $data_width + $channel}]
lappend placement [list [lindex $data 1] $x R0]
set x [expr {$x + $data_width}]
lappend placement [list [lindex $data 2] $x MY]
set x [expr {$x + $data_width + $channel}]
lappend placement [list [lindex $data 3] $x R0]
set x [expr {$x + $data_width}]
set check_x $x
set x [expr {$x + $data_width + $issue_width}]
lappend placement [list $tag $x R0]
set x [expr {$x + $tag_width}]
lappend placement [list [lindex $data 4] $x MY]
set x [expr {$x + $data_width + $channel}]
lappend placement [list [lindex $data 5] $x R0]
set x [expr {$x + $data_width}]
lappend placement [list [lindex $data 6] $x MY]
set x [expr {$width - $data_width}]
lappend placement [list [lindex $data 7] $x R0]

# Macro rows start on the M4 pitch (0.048 um), so that the left-edge pins
# sit on M4 tracks
set tag_y [snap [expr {$row_bottom + ($row_height - 46.8) / 2.0}] 0.048]
foreach entry $placement {
  lassign $entry name x orient
  set y [expr {$name eq $tag ? $tag_y : $row_bottom}]
  place_macro -macro_name $name -orientation $orient \
    -location [list [snap $x 0.001] $y] -exact
}
place_macro -macro_name [lindex $check 1] -orientation MY -exact \
  -location [list [snap $check_x 0.001] $row_bottom]
# The two check-bit macros stand 0.192 um apart. Abutted, the lower one's
# top M4 pin lies 0.048 um from the upper one's obstruction, under the
# router's spacing rule.
place_macro -macro_name [lindex $check 0] -orientation MY -exact \
  -location [list [snap $check_x 0.001] [expr {$row_bottom + 42.192}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ===============================================================
# Halos and blockages
# ===============================================================

# Rows stop one halo short of every macro, and the halo is closed to
# cells. Its width of 2.16 um (eight sites) next to the pin edges leaves
# room for the M4 pins to drop to M3 and M2. The rest of each channel is
# held to half density for the buffers that the pins need.
set halo_x     2.16
set halo_y     1.08
set channel_density 50

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max(0, [$box xMin] - round($halo_x * $dbu))}] \
    [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {min(round($width * $dbu), [$box xMax] + round($halo_x * $dbu))}] \
    [expr {[$box yMax] + round($halo_y * $dbu)}]
}

# Channels between data macros, west to east
set channel_edges {}
foreach {west east} {0 1 2 3 4 5 6 7} {
  set west_box [[$block findInst [lindex $data $west]] getBBox]
  set east_box [[$block findInst [lindex $data $east]] getBBox]
  lappend channel_edges [list [um [$west_box xMax]] [um [$east_box xMin]]]
}
foreach edges $channel_edges {
  lassign $edges x1 x2
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x1 + $halo_x) * $dbu)}] [expr {round($row_bottom * $dbu)}] \
    [expr {round(($x2 - $halo_x) * $dbu)}] [expr {round(($row_bottom + $row_height) * $dbu)}]]
  $blockage setMaxDensity $channel_density
}

# The issue column takes the late change's added cells beside the logic
# they join, so its placement density stays under 60%.
set issue_x1 [um [[[$block findInst [lindex $check 0]] getBBox] xMax]]
set issue_x2 [um [[[$block findInst $tag] getBBox] xMin]]
set blockage [odb::dbBlockage_create $block \
  [expr {round(($issue_x1 + $halo_x) * $dbu)}] [expr {round($row_bottom * $dbu)}] \
  [expr {round(($issue_x2 - $halo_x) * $dbu)}] [expr {round(($row_bottom + $row_height) * $dbu)}]]
$blockage setMaxDensity 60

# ===============================================================
# Pins
# ===============================================================

# The clock enters at the centre of the north edge. The other pins are
# placed with the power grid, clear of its M5 straps.
place_pin -pin_name clk -layer M5 -force_to_die_boundary \
  -location [list [expr {$width / 2.0}] $height]

# ===============================================================
# Taps
# ===============================================================

tapcell -distance $tap_pitch \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(RESULTS)/1_floorplan.odb
