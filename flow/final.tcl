# ---------------------------------------------------------------
# final.tcl  Fill, final views and sign-off reports
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ===============================================================
# Libraries of both corners
# ===============================================================

foreach corner {SS FF} {
  set libraries($corner) {}
  foreach vt {LVT RVT} {
    lappend libraries($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libraries($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
}

if {$::env(LEVEL) eq "l2c"} {
  lappend libraries(SS) $::env(BANK_LIB)
  lappend libraries(FF) $::env(BANK_FAST_LIB)
}

foreach file [lsort -unique [concat $libraries(SS) $libraries(FF)]] {
  read_liberty $file
}

# The routed database, or the top's repaired one (FINAL_INPUT)
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
  read_db $::env(FINAL_INPUT)
} else {
  read_db $::env(RESULTS)/7_route.odb
}

set reports $::env(RESULTS)/reports
file mkdir $reports

# ===============================================================
# Fill
# ===============================================================

# Decap cells carry M1 shapes of their own, which can meet the router's
# M1 pin access. They are placed first and kept only if the router's
# checker then finds no more markers than before. Otherwise the gaps
# take plain fillers, which hold nothing but the rails.
proc router_markers {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match {violation type:*} [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Each gap takes the threshold flavor of its neighbours, so both the RVT
# and the LVT sets are given.
set fillers {}
set decaps  {}
foreach vt {R L} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
}

set routed_markers [router_markers $reports/drc_routed.rpt]

filler_placement [concat $decaps $fillers]
global_connect
set filled_markers [router_markers $reports/drc.rpt]

if {$filled_markers > $routed_markers} {
  puts "final: decap cells add [expr {$filled_markers - $routed_markers}] markers, plain fillers used"
  remove_fillers
  filler_placement $fillers
  global_connect
  set filled_markers [router_markers $reports/drc.rpt]
}
check_placement -verbose

set count_file [open $reports/drc_count.rpt w]
puts $count_file "router_markers_before_fill $routed_markers"
puts $count_file "router_markers            $filled_markers"
close $count_file
puts "final: $filled_markers router markers after fill ($routed_markers before)"

# ===============================================================
# Database, DEF and netlists
# ===============================================================

# Written before extraction, which drops the router's patches
write_db  $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def

# The physical netlist keeps every cell with its supply pins. Taps and
# fill have no Liberty view, so -remove_cells cannot name them, and the
# partition's logical netlist held 92,824 fillers. They are taken out of
# the session instead, once the database and the DEF are written.
write_verilog -include_pwr_gnd $::env(RESULTS)/final_physical.v
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(RESULTS)/final.v

# ===============================================================
# Parasitics
# ===============================================================

# The kit has one set of extraction rules, so both corners read the
# same SPEF. Extraction keeps no parasitics of a layout with shorts or
# opens. Where the router left markers, such a layout is timed on
# placement estimates instead and gets no SPEF, and on a clean route the
# refusal stops the stage.
file delete -force $::env(RESULTS)/final.spef
set extracted [expr {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} refusal]}]
if {$extracted} {
  write_spef $::env(RESULTS)/final.spef
} elseif {$filled_markers == 0} {
  error "final: extraction failed on a clean route: $refusal"
} else {
  puts "final: no SPEF, extraction refused the layout with $filled_markers router markers ($refusal)"
}

# ===============================================================
# Modes and corners
# ===============================================================

set ::clock_tree_built 1
set ::env(SCAN_ENABLE) 0
read_sdc -mode func $::env(SDC)
unset ::env(SCAN_ENABLE)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_slow  -mode func  -liberty $libraries(SS)
define_scene func_fast  -mode func  -liberty $libraries(FF)
define_scene shift_slow -mode shift -liberty $libraries(SS)
define_scene shift_fast -mode shift -liberty $libraries(FF)
set scenes {func_slow func_fast shift_slow shift_fast}

if {$extracted} {
  read_spef $::env(RESULTS)/final.spef
} else {
  source $::env(FLOW_DIR)/wires.tcl
  estimate_parasitics -placement
}
set parasitics_file [open $reports/final_parasitics.rpt w]
puts $parasitics_file [expr {$extracted ? "extracted final.spef" : "placement estimates, extraction refused"}]
close $parasitics_file

# ===============================================================
# Reports
# ===============================================================

set timing_report [open $reports/final_timing.rpt w]
close $timing_report
foreach scene $scenes {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -format end -group_path_count 10 \
      >> $reports/final_timing.rpt
  }
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/final_paths.rpt
}

set clock_report [open $reports/final_clock.rpt w]
close $clock_report
# At the top the partitions' own tree delay is counted in, as their
# views give it.
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $reports/final_clock.rpt
  report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1 >> $reports/final_clock.rpt
  report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1 >> $reports/final_clock.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
