# ---------------------------------------------------------------
# flat_timing.tcl  Timing of the top with its partitions flat
# ---------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)
set row    [format "%-6s %-6s" $mode $corner]

proc fail {message} {
  puts "FAIL  flat timing $::mode $::corner  cannot run: $message"
  exit 1
}

if {[catch {

  # ===============================================================
  # Netlists
  # ===============================================================

  # No partition view is read, so l2c_bank links as the module of its own
  # netlist.
  source $::env(FLOW_DIR)/libraries.tcl
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }

  foreach netlist [list $::env(BANK_NETLIST) $::env(TOP_NETLIST)] {
    if {![file readable $netlist]} {
      error "no netlist $netlist"
    }
    read_verilog $netlist
  }

  # The hierarchy is kept, so that each copy takes its parasitics under its
  # own instance and the top's extraction ends at the copies' pins.
  if {![link_design -hier l2c -no_black_boxes]} {
    error "l2c does not link from the two netlists"
  }

  # Copies of the partition, by their instance names in the top's netlist
  set file [open $::env(TOP_NETLIST)]
  set matches [regexp -all -inline {\ml2c_bank\s+([A-Za-z_][A-Za-z0-9_]*)\s*\(} [read $file]]
  close $file
  set banks [lsort [lmap {match bank} $matches {set bank}]]
  if {[llength $banks] != 4} {
    error "[llength $banks] l2c_bank instances, expected 4"
  }
  foreach bank $banks {
    if {[llength [get_cells $bank/*]] == 0} {
      error "$bank is empty"
    }
  }

  # A cell with a LEF view and no timing view would drop out of every path.
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set untimed {}
  foreach master [dict keys $masters] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend untimed $master
    }
  }
  if {[llength $untimed] > 0} {
    error "no timing view for [join $untimed {, }]"
  }

  # ===============================================================
  # Parasitics
  # ===============================================================

  # Each copy of the partition takes the partition's own extraction.
  set parasitics $::env(PARASITICS)
  if {$parasitics eq "spef"} {
    foreach spef [list $::env(TOP_SPEF) $::env(BANK_SPEF)] {
      if {![file readable $spef]} {
        error "no parasitics $spef"
      }
    }
    read_spef $::env(TOP_SPEF)
    foreach bank $banks {
      read_spef -path $bank $::env(BANK_SPEF)
    }

    # Outputs that drive nothing, such as unused adder carries, have no wire
    # to extract, so only drivers of nets with another pin count.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      error "unread annotation report: $report"
    }
    set drivers [regexp -all -inline -line {^\s+(\S+)$} $report]
    if {[llength $drivers] != 2 * ($unannotated + $partial)} {
      error "unread annotation report: [expr {[llength $drivers] / 2}] drivers listed,\
        [expr {$unannotated + $partial}] counted"
    }
    set missing 0
    foreach {line name} $drivers {
      set pattern [string map {[ \\[ ] \\]} $name]
      set driver [get_pins -quiet $pattern]
      if {[llength $driver] == 0} {
        set driver [get_ports -quiet $pattern]
      }
      if {[llength $driver] != 1} {
        error "driver $name of the annotation report not found"
      }
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] == 1 &&
          [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr missing
      }
    }
    if {$missing > $::env(UNANNOTATED_MAX)} {
      error "$missing loaded nets without full parasitics, at most $::env(UNANNOTATED_MAX) allowed"
    }
  } elseif {$parasitics eq "none"} {
    set missing -
  } else {
    error "PARASITICS is $parasitics, not spef or none"
  }

  # ===============================================================
  # Constraints
  # ===============================================================

  # Port budgets count from the mean arrival of the built tree, as at
  # sign-off, so the constraints are read once the tree counts.
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    set ::env(SCAN_ENABLE) 0
    read_sdc $::env(FUNC_SDC)
  } elseif {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
  } else {
    error "MODE is $mode, not func or shift"
  }
  set_propagated_clock [all_clocks]

  # The top's constraints double the derate of the hub's memories, which
  # also covers the data memories in the partitions. The check-bit and tag
  # memories have typical views only too, so they get the partition's
  # doubled derate here.
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  }

  # ===============================================================
  # Slack
  # ===============================================================

  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$corner eq "SS"} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  }
} message]} {
  fail $message
}

# ===============================================================
# Result
# ===============================================================

if {$corner eq "SS"} {
  append row [format " %12.1f %16.1f %12.1f" $setup $total $hold]
  set figures [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps" $setup $total $hold]
  set passed [expr {$setup >= 0.0 && $hold >= 0.0}]
} else {
  append row [format " %12s %16s %12.1f" - - $hold]
  set figures [format "hold %.1f ps" $hold]
  set passed [expr {$hold >= 0.0}]
}
append row [format "   %-10s %s" $parasitics $missing]
if {[info exists ::env(ROW_FILE)]} {
  set file [open $::env(ROW_FILE) w]
  puts $file $row
  close $file
}

if {$parasitics eq "none"} {
  puts "FAIL  flat timing $mode $corner  $figures, but no parasitics were read"
  exit 1
}
puts [format "%s  flat timing %s %s  worst %s, limit 0 ps" \
  [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $figures]
exit [expr {$passed ? 0 : 1}]
