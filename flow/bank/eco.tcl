# ---------------------------------------------------------------
# eco.tcl  Functional change on the routed bank partition
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_INPUT)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set ::clock_tree_built 1
set ::env(SCAN_ENABLE) 0
read_sdc -mode func $::env(SDC)
unset ::env(SCAN_ENABLE)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_slow  -mode func  -liberty $libraries(SS)
define_scene func_fast  -mode func  -liberty $libraries(FF)
define_scene shift_slow -mode shift -liberty $libraries(SS)
define_scene shift_fast -mode shift -liberty $libraries(FF)

source $::env(FLOW_DIR)/wires.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set started [clock seconds]

# ===============================================================
# Netlist helpers
# ===============================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Every net whose pins change is noted, so that its wires are routed
# again, and every net that loses a load is swept afterwards.
set touched [dict create]
set bereft  [dict create]

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    touch $old
    if {[$iterm isInputSignal]} {
      dict set ::bereft [$old getName] $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Clock source of a clock net through the tree's buffers: the port or
# the clock gate that the tree starts from
proc clock_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return "port:[[lindex $bterms 0] getName]"
      }
      error "eco: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      return "gate:[$inst getName]"
    }
    if {![regexp {^(BUF|HB|CKBUF|CKINV|INV)} $master]} {
      error "eco: clock net [$net getName] is driven by $master"
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

# ===============================================================
# Scan chains
# ===============================================================

# The chain load of a net: a scan input, a lockup latch, a scan_out pin,
# or a buffer or inverter that repair put on the way to one of them.
# Returns {kind object}, kind iterm or bterm.
proc chain_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list bterm $bterm]
    }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_of $inst]
    if {($pin eq "SI" && [string match SDF* $master]) ||
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend found [list iterm $iterm]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[find_iterm $inst Y] getNet]
      if {$output ne "NULL" && [chain_load $output] ne {}} {
        lappend found [list iterm $iterm]
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco: net [$net getName] feeds [llength $found] chain loads"
  }
  return [lindex $found 0]
}

# The pin that ends a chain step from a net, past buffers and inverters:
# a scan input, a lockup latch's input or a scan_out pin. A port buffer
# that serves the scan_out pin alone counts as the pin.
proc chain_end {net} {
  while 1 {
    set load [chain_load $net]
    if {$load eq {}} {
      return {}
    }
    lassign $load kind object
    if {$kind eq "bterm"} {
      return $load
    }
    set inst [$object getInst]
    if {[$object getMTerm] ne "NULL" && [[$object getMTerm] getName] in {SI D}} {
      return $load
    }
    set output [[find_iterm $inst Y] getNet]
    set bterms [$output getBTerms]
    if {[llength $bterms] == 1 && [string match scan_out* [[lindex $bterms 0] getName]] &&
        [llength [$output getITerms]] == 1} {
      return $load
    }
    set net $output
  }
}

# Chain lengths from scan_in to scan_out, through lockup latches,
# buffers and inverters: {chain flops lockups buffers inversions first last}
proc trace_chains {} {
  set rows {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set lockups 0
    set buffers 0
    set inversions 0
    set first ""
    set last ""
    set steps 0
    while 1 {
      if {$net eq "NULL"} {
        error "eco: chain $chain is open after $flops flops"
      }
      set load [chain_load $net]
      if {$load eq {}} {
        error "eco: chain $chain ends at net [$net getName] after $flops flops"
      }
      lassign $load kind object
      if {$kind eq "bterm"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "eco: chain $chain ends at [$object getName]"
        }
        break
      }
      set inst [$object getInst]
      set master [master_of $inst]
      if {[string match SDF* $master]} {
        incr flops
        incr inversions
        if {$first eq ""} {
          set first [$inst getName]
        }
        set last [$inst getName]
        set net [[find_iterm $inst QN] getNet]
      } elseif {[string match scan_lockup_* [$inst getName]]} {
        incr lockups
        set net [[find_iterm $inst Q] getNet]
      } else {
        incr buffers
        if {[string match INV* $master]} {
          incr inversions
        }
        set net [[find_iterm $inst Y] getNet]
      }
      if {[incr steps] > 100000} {
        error "eco: chain $chain does not end"
      }
    }
    lappend rows [list $chain $flops $lockups $buffers $inversions $first $last]
  }
  return [lsort -integer -index 0 $rows]
}

# The table keeps the stitch report's first columns, which the scan
# simulation reads.
proc write_chains {file title rows} {
  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-5s  %-6s  %6s  %7s  %7s  %10s  %s" Chain Domain Flops Lockups Buffers Inversions "First and last flop"]
  set total 0
  foreach row $rows {
    lassign $row chain flops lockups buffers inversions first last
    incr total $flops
    puts $report [format "%-5d  %-6s  %6d  %7d  %7d  %10d  %s %s" $chain clk $flops $lockups $buffers $inversions $first $last]
  }
  puts $report ""
  puts $report "Flops on chains    $total"
  close $report
}

set chains_before [trace_chains]
write_chains $reports/scan_chains_before.rpt "Scan chains of $::env(LEVEL) before the change" $chains_before

# ===============================================================
# Timing before the change
# ===============================================================

# The flow's own extraction of the routed layout times the start, and
# again each routed result below.
# Extraction refuses a layout with shorts or opens; such a layout is
# timed on placement estimates, and the label says so.
proc extract_and_time {label} {
  set spef $::env(RESULTS)/eco_$label.spef
  set shown $label
  if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} refusal]} {
    puts "eco: $label not extracted ($refusal), timed on placement estimates"
    estimate_parasitics -placement
    set shown "$label, estimated"
  } else {
    write_spef $spef
    read_spef $spef
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::reports/eco_paths_$label.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $::reports/eco_paths_$label.rpt
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set tns   [expr {[sta::total_negative_slack -max] / 1000.0}]
  puts [format "eco: %-8s setup %.1f ps, TNS %.3f ns, hold %.1f ps" $shown $setup $tns $hold]
  return [list $setup $tns $hold]
}

set timing_before [extract_and_time before]

# ===============================================================
# Start state
# ===============================================================

# Fill goes, and final.tcl places it again around the changed cells.
# Every other cell is remembered with its master, place and status.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ===============================================================
# Patch
# ===============================================================

# The patch that scripts/eco_patch.py proved, a tab-separated line a step
set patch_file [open $::env(ECO_PATCH)]
set patch_lines {}
foreach line [split [read $patch_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend patch_lines [split $line \t]
}
close $patch_file

# Nets of new drivers are declared by the patch, every other net must
# be in the layout.
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the patch names net $name, which the layout lacks"
  }
  return $net
}

set new_cells  {}
set new_flops  {}
set reused     {}
set removed    {}
set predicted  {}
foreach words $patch_lines {
  set words [lassign $words step]
  switch $step {
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name of the patch exists"
      }
      odb::dbNet_create $block $name
    }
    cell {
      lassign $words name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name exists"
      }
      lappend new_cells $inst
    }
    reuse {
      # a dead cell of the same master takes the new cell's nets
      lassign $words name master_name
      set inst [find_inst $name]
      if {[master_of $inst] ne $master_name} {
        error "eco: $name is [master_of $inst], the patch expects $master_name"
      }
      lappend reused $inst
    }
    connect {
      lassign $words name pin net_name
      reconnect [find_iterm [find_inst $name] $pin] [patch_net $net_name]
    }
    flop {
      # The kit's scan flop has the plain flop's pins and drive
      lassign $words name master_name clock output
      if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        error "eco: new register $name is $master_name, which has no scan twin"
      }
      set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name exists"
      }
      reconnect [find_iterm $inst QN] [patch_net $output]
      lappend new_flops [list $inst $clock]
      lappend new_cells $inst
    }
    port {
      lassign $words name net_name
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set old [$bterm getNet]
      touch $old
      dict set bereft [$old getName] $old
      $bterm disconnect
      $bterm connect [patch_net $net_name]
      touch [$bterm getNet]
    }
    remove {
      lappend removed [find_inst [lindex $words 0]]
    }
    dead {
      lappend predicted [lindex $words 0]
    }
    default {
      error "eco: unknown patch step $step"
    }
  }
}

# ===============================================================
# Removed registers
# ===============================================================

# A removed register leaves its chain: its successor takes its scan
# input's net.
foreach inst $removed {
  set scan_net [[find_iterm $inst SI] getNet]
  set load [chain_end [[find_iterm $inst QN] getNet]]
  if {$load eq {}} {
    error "eco: removed register [$inst getName] has no chain successor"
  }
  lassign $load kind object
  if {$kind eq "bterm"} {
    touch [$object getNet]
    $object disconnect
    $object connect $scan_net
  } else {
    reconnect $object $scan_net
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      touch $net
      if {[$iterm isInputSignal]} {
        dict set bereft [$net getName] $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# ===============================================================
# Sweep
# ===============================================================

# Logic whose outputs drive nothing goes, back through its inputs. The
# clock tree, the scan enable tree and registers stay.
proc sweep {} {
  set swept {}
  set queue [dict keys $::bereft]
  set ::bereft [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] ||
        [lsearch -exact $::new_cells $inst] >= 0} {
      continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
        if {[llength [$output getBTerms]] > 0} {
          set idle 0
        }
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            set idle 0
          }
        }
      }
    }
    if {!$idle} {
      continue
    }
    lappend swept [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL"} {
        continue
      }
      touch $input
      if {[$iterm isInputSignal]} {
        lappend queue [$input getName]
      } else {
        lappend outputs $input
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
  }
  return $swept
}

# The patch predicted the cells that its changes leave dead.
set swept [sweep]
set unexpected [lmap name $swept {expr {[lsearch -exact $predicted $name] < 0 ? $name : [continue]}}]
set kept_dead  [lmap name $predicted {expr {[lsearch -exact $swept $name] < 0 ? $name : [continue]}}]
if {[llength $unexpected] > 0 || [llength $kept_dead] > 0} {
  error "eco: the sweep removed [llength $unexpected] cells that the patch did not predict\
    ([lrange $unexpected 0 4]) and kept [llength $kept_dead] that it did ([lrange $kept_dead 0 4])"
}
puts "eco: [llength $new_cells] cells added ([llength $new_flops] registers), [llength $reused] dead cells reused,\
  [llength $swept] swept, [llength $removed] registers removed"

# Every input of a new or reused cell must be driven, and no net may
# have two drivers.
foreach inst [concat $new_cells $reused] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal] && !([string match SDF* [master_of $inst]] && $pin in {CLK SE SI})} {
        error "eco: input [$inst getName]/$pin is unconnected"
      }
      continue
    }
    set drivers [llength [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "eco: net [$net getName] at [$inst getName]/$pin has $drivers drivers"
    }
  }
}

# ===============================================================
# Placement in the issue column
# ===============================================================

# The issue column lies between the check-bit macros and the tag macro,
# over the macro row. New cells start at the centre of the cells that
# they connect to, and detailed placement puts them on free sites while
# every other cell is locked. A cell whose centre lies within reach of
# the column is drawn into it; one whose logic lies farther off stays
# by that logic, because a wire across a macro costs more than the
# column saves.
set check_boxes {}
set tag_box ""
foreach inst [$block getInsts] {
  switch [master_of $inst] {
    fakeram_256x64  { lappend check_boxes [$inst getBBox] }
    fakeram7_64x256 { set tag_box [$inst getBBox] }
  }
}
if {[llength $check_boxes] != 2 || $tag_box eq ""} {
  error "eco: the issue column's macros were not found"
}
set column_x1 [tcl::mathfunc::max {*}[lmap box $check_boxes {$box xMax}]]
set column_x2 [$tag_box xMin]
set column_y1 [tcl::mathfunc::min {*}[lmap box $check_boxes {$box yMin}]]
set column_y2 [tcl::mathfunc::max {*}[lmap box $check_boxes {$box yMax}]]
puts [format "eco: issue column %.2f to %.2f um, %.2f to %.2f um" \
  [expr {double($column_x1) / $dbu}] [expr {double($column_x2) / $dbu}] \
  [expr {double($column_y1) / $dbu}] [expr {double($column_y2) / $dbu}]]

set column_reach [expr {30 * $dbu}]
set core [$block getCoreArea]

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

# Two passes, so that a new cell that connects only to new cells finds
# them placed.
foreach pass {1 2} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([lsearch -exact $new_cells $neighbour] >= 0 && $pass == 1)} {
          continue
        }
        if {[$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      set x [expr {($column_x1 + $column_x2) / 2}]
      set y [expr {($column_y1 + $column_y2) / 2}]
    } else {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    set width [[$inst getMaster] getWidth]
    if {$x > $column_x1 - $column_reach && $x < $column_x2 + $column_reach} {
      set x [clamp $x $column_x1 [expr {$column_x2 - $width}]]
      set y [clamp $y $column_y1 $column_y2]
    }
    $inst setLocation [clamp $x [$core xMin] [expr {[$core xMax] - $width}]] \
      [clamp $y [$core yMin] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]]
    $inst setPlacementStatus PLACED
  }
}

proc lock_unchanged {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lindex [dict get $::start $name] 0] eq [master_of $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::start $name]} {
      $inst setPlacementStatus [lindex [dict get $::start $name] 2]
    }
  }
}

lock_unchanged
detailed_placement
unlock
check_placement -verbose

# Where the new cells went
proc inside_column {box} {
  return [expr {[$box xMin] >= $::column_x1 && [$box xMax] <= $::column_x2 &&
                [$box yMin] >= $::column_y1 && [$box yMax] <= $::column_y2}]
}

set in_column 0
foreach inst $new_cells {
  incr in_column [inside_column [$inst getBBox]]
}
set column_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin], $column_x1)}]
  set x2 [expr {min([$box xMax], $column_x2)}]
  set y1 [expr {max([$box yMin], $column_y1)}]
  set y2 [expr {min([$box yMax], $column_y2)}]
  if {$x2 > $x1 && $y2 > $y1} {
    set column_area [expr {$column_area + double($x2 - $x1) * ($y2 - $y1)}]
  }
}
set column_density [expr {$column_area / (double($column_x2 - $column_x1) * ($column_y2 - $column_y1))}]
set placement_report [open $reports/eco_placement.rpt w]
puts $placement_report [format "%-28s %8d" new_cells [llength $new_cells]]
puts $placement_report [format "%-28s %8d" new_cells_in_issue_column $in_column]
puts $placement_report [format "%-28s %8.1f" issue_column_density_pct [expr {100 * $column_density}]]
foreach inst $new_cells {
  lassign [centre $inst] x y
  puts $placement_report [format "  %-44s %-26s %8.2f %8.2f %s" [$inst getName] [master_of $inst] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {[inside_column [$inst getBBox]] ? "column" : "near its logic"}]]
}
close $placement_report
puts [format "eco: %d of %d new cells in the issue column, its density %.1f%%" $in_column [llength $new_cells] \
  [expr {100 * $column_density}]]

# ===============================================================
# Clock leaves and scan chains of new registers
# ===============================================================

# Each new register joins the leaf net and the scan enable net of the
# nearest scan flop of its clock, and follows that flop in its chain.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [master_of $inst]] && [lsearch -exact $new_cells $inst] < 0} {
    set clock [[find_iterm $inst CLK] getNet]
    lappend scan_flops [list $inst [clock_source $clock] {*}[centre $inst]]
  }
}

set joined {}
foreach entry $new_flops {
  lassign $entry flop source
  lassign [centre $flop] x y
  set nearest ""
  set best 0
  foreach candidate $scan_flops {
    lassign $candidate inst candidate_source cx cy
    if {$candidate_source ne $source} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no scan flop is clocked from $source for [$flop getName]"
  }
  reconnect [find_iterm $flop CLK] [[find_iterm $nearest CLK] getNet]
  reconnect [find_iterm $flop SE]  [[find_iterm $nearest SE] getNet]

  set chain_net [[find_iterm $nearest QN] getNet]
  set load [chain_end $chain_net]
  if {$load eq {}} {
    error "eco: [$nearest getName] has no chain successor"
  }
  lassign $load kind object
  set output [[find_iterm $flop QN] getNet]
  if {$kind eq "bterm"} {
    touch $chain_net
    $object disconnect
    $object connect $output
  } else {
    reconnect $object $output
  }
  reconnect [find_iterm $flop SI] $chain_net
  lappend joined [list [$flop getName] [[find_iterm $flop CLK] getNet] [$nearest getName] [expr {$best / double($dbu)}]]
  puts [format "eco: %s joins leaf %s and follows %s in its chain, %.1f um away" \
    [$flop getName] [[[find_iterm $flop CLK] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# Buffers that served only the old chain step go.
set chain_swept [sweep]
puts "eco: [llength $chain_swept] buffers of the old chain steps swept"

set chains_after [trace_chains]
write_chains $reports/scan_chains.rpt "Scan chains of $::env(LEVEL) after the change" $chains_after

# ===============================================================
# Route
# ===============================================================

# The markers of the router's report, and the signal nets at each
proc router_markers {report} {
  set violations 0
  set nets [dict create]
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set drc_file [open $report]
  foreach line [split [read $drc_file] \n] {
    set line [string trim $line]
    if {[string match {violation type:*} $line]} {
      incr violations
    } elseif {[string match {srcs:*} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $drc_file
  return [list $violations [dict keys $nets]]
}

# The incremental route stops after ECO_ROUTE_TIME_LIMIT seconds (an hour
# unless set), and the whole route after an hour; the markers left are
# then the result.
set route_time_limit 3600
if {[info exists ::env(ECO_ROUTE_TIME_LIMIT)] && $::env(ECO_ROUTE_TIME_LIMIT) ne ""} {
  set route_time_limit $::env(ECO_ROUTE_TIME_LIMIT)
}
set full_route_time_limit 3600

# Nets of cells that are new or moved, and nets whose pins changed, lose
# their wires and are routed again; every other wire stays.
proc route_changes {label} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      lassign [dict get $::start $name] master location
      if {$master eq [master_of $inst] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set ripped 0
  dict for {name net} $::touched {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "eco: $label, wires of $ripped nets taken out, [dict size $::touched] nets to route"
  global_route -end_incremental
  global_connect

  set report $::reports/eco_drc_$label.rpt
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
    -droute_time_limit $::route_time_limit -verbose 1
  lassign [router_markers $report] violations marker_nets

  # Markers left by the incremental route: ripping up the nets at them
  # and routing them again among the fixed wires raised the count from 527
  # to over 2,000 on the first try, while the partition's whole route
  # closes in a few minutes. Every signal wire is then taken out and the
  # partition is routed again whole. The clock nets keep their wires.
  if {$violations > 0} {
    set ripped 0
    foreach net [$::block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    puts "eco: $label, $violations markers left by the incremental route, wires of all $ripped signal nets taken out"
    source $::env(FLOW_DIR)/layers.tcl
    global_route -congestion_iterations 50 -verbose
    global_connect
    detailed_route -output_drc $report \
      -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
      -droute_time_limit $::full_route_time_limit -verbose 1
    lassign [router_markers $report] violations marker_nets
    puts "eco: $label, $violations markers after the whole route"
  }
  return $violations
}

set violations [route_changes change]
set timing_change [extract_and_time change]

# ===============================================================
# Timing repair
# ===============================================================

# Setup at SS and hold at FF, in both modes, on the extracted change.
# Unchanged cells are locked around detailed placement as above, and the
# nets of what repair added, resized or moved are routed again.
lassign $timing_change setup tns hold
set timing_after $timing_change
if {$setup < 0 || $hold < 0} {
  set touched [dict create]
  global_route -start_incremental
  set setup_options {}
  set hold_options {}
  if {[info exists ::env(ECO_TOOL_SETTINGS)] && $::env(ECO_TOOL_SETTINGS) ne ""} {
    source $::env(ECO_TOOL_SETTINGS)
  }
  repair_timing -setup -setup_margin 0 {*}$setup_options
  repair_timing -hold -hold_margin 0 {*}$hold_options
  lock_unchanged
  detailed_placement
  unlock
  check_placement -verbose
  set violations [route_changes repair]
  set timing_after [extract_and_time after]
}

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

write_db $::env(RESULTS)/7_eco.odb

# ===============================================================
# Reports
# ===============================================================

# Cells against the start: added, removed, resized and moved. Fill was
# taken out and is placed again by the final stage.
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [master_of $inst]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
dict for {name entry} $start {
  if {![dict exists $present $name]} {
    incr gone
  }
}

set counts [open $reports/eco_counts.rpt w]
puts $counts [format "%-24s %8d" cells_added $added]
puts $counts [format "%-24s %8d" cells_removed $gone]
puts $counts [format "%-24s %8d" cells_resized $resized]
puts $counts [format "%-24s %8d" cells_moved $moved]
puts $counts [format "%-24s %8d" cells_patched [llength $new_cells]]
puts $counts [format "%-24s %8d" cells_reused [llength $reused]]
puts $counts [format "%-24s %8d" cells_swept [expr {[llength $swept] + [llength $chain_swept]}]]
puts $counts [format "%-24s %8d" registers_added [llength $new_flops]]
puts $counts [format "%-24s %8d" registers_removed [llength $removed]]
puts $counts [format "%-24s %8d" router_violations $violations]
puts $counts [format "%-24s %8d" antenna_violations $antennas]
puts $counts [format "%-24s %8d" seconds [expr {[clock seconds] - $started}]]
close $counts

set timing [open $reports/eco_timing.rpt w]
puts $timing [format "%-8s %12s %12s %12s" Layout "Setup (ps)" "TNS (ns)" "Hold (ps)"]
foreach label {start change repaired} values [list $timing_before $timing_change $timing_after] {
  puts $timing [format "%-8s %12.1f %12.3f %12.1f" $label {*}$values]
}
close $timing

set chain_report [open $reports/eco_chains.rpt w]
puts $chain_report [format "%-5s  %13s  %12s" Chain "Flops before" "Flops after"]
foreach before $chains_before after $chains_after {
  puts $chain_report [format "%-5d  %13d  %12d" [lindex $before 0] [lindex $before 1] [lindex $after 1]]
}
puts $chain_report ""
foreach entry $joined {
  puts $chain_report [format "%s on leaf %s after %s, %.1f um" [lindex $entry 0] [[lindex $entry 1] getName] \
    [lindex $entry 2] [lindex $entry 3]]
}
close $chain_report

puts [exec cat $reports/eco_counts.rpt]
puts [exec cat $reports/eco_timing.rpt]
puts [exec cat $reports/eco_chains.rpt]
