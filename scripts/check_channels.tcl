# ---------------------------------------------------------------
# check_channels.tcl  Channels between the top's partitions
# ---------------------------------------------------------------

set name "partition channels"

if {[catch {
  set_thread_count $::env(THREADS)
  set limit    $::env(LIMIT_UM)
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(BANK_LEF)
  if {![file readable $::env(LAYOUT_DEF)]} {
    error "no layout $::env(LAYOUT_DEF)"
  }
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l2c_bank"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $banks] != 4} {
    error "[llength $banks] l2c_bank instances in $::env(LAYOUT_DEF), expected 4"
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]

  # Neighbours west to east, in one row
  set channels {}
  foreach west [lrange $banks 0 2] east [lrange $banks 1 3] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
      error "[$west getName] and [$east getName] are not in one row"
    }
    lappend channels [list "[$west getName]-[$east getName]" \
      [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]]
  }
} message]} {
  puts "FAIL  $name  cannot run: $message"
  exit 1
}

# An overlap shows as a negative channel and fails too.
set widths [lmap channel $channels {lindex $channel 1}]
set passed [expr {[tcl::mathfunc::max {*}$widths] <= $limit && [tcl::mathfunc::min {*}$widths] >= 0.0}]
set text   [join [lmap channel $channels {format "%s %.3f" {*}$channel}] ", "]
puts [format "%s  %s  widest %.3f um (%s), limit %.1f um" \
  [expr {$passed ? "PASS" : "FAIL"}] $name [tcl::mathfunc::max {*}$widths] $text $limit]
exit [expr {$passed ? 0 : 1}]
