# ---------------------------------------------------------------
# check_utilization.tcl  Partition utilization at sizing and final
# ---------------------------------------------------------------

set name "partition utilization"

proc um2 {master} {
  set dbu [$::db getDbuPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Masters of every instance statement in a flat gate netlist
proc netlist_masters {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  regsub -all {\mendmodule\M} $text {;} text

  set masters {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    set keyword [lindex [regexp -inline {^\S+} $statement] 0]
    if {$keyword in {module input output inout wire reg tri supply0 supply1 assign}} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> master]} {
      error "$path: unparsed statement '[string range $statement 0 59]'"
    }
    lappend masters $master
  }
  return $masters
}

if {[catch {
  set_thread_count $::env(THREADS)
  set target   $::env(TARGET_PCT)
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  if {![file readable $::env(LAYOUT_DEF)]} {
    error "no layout $::env(LAYOUT_DEF)"
  }
  read_def $::env(LAYOUT_DEF)
  set db    [ord::get_db]
  set block [ord::get_db_block]
  if {[$block getName] ne "l2c_bank"} {
    error "$::env(LAYOUT_DEF) holds [$block getName], not l2c_bank"
  }

  # ===============================================================
  # Layout
  # ===============================================================

  set dbu  [$block getDefUnits]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_area  [expr {$core_width * [$core dy] / double($dbu)}]
  if {$core_area <= 0} {
    error "$::env(LAYOUT_DEF) has no rows"
  }

  set placed 0.0
  set taps   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [um2 $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + [um2 $master]}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set placed [expr {$placed + [um2 $master]}]
    }
  }

  # ===============================================================
  # Synthesized netlist
  # ===============================================================

  set synthesized 0.0
  set synthesized_macros 0.0
  foreach master_name [netlist_masters $::env(SYNTH_NETLIST)] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$::env(SYNTH_NETLIST): no LEF for $master_name"
    }
    if {[$master isBlock]} {
      set synthesized_macros [expr {$synthesized_macros + [um2 $master]}]
    } else {
      set synthesized [expr {$synthesized + [um2 $master]}]
    }
  }
  if {abs($synthesized_macros - $macros) > 0.01} {
    error [format "macros of the netlist (%.1f um2) and the layout (%.1f um2) differ" $synthesized_macros $macros]
  }
} message]} {
  puts "FAIL  $name  cannot run: $message"
  exit 1
}

# ===============================================================
# Judgement
# ===============================================================

# The floorplan sizes the outline by cells, taps and macros over the core
# and rounds its width to the nearest 1.728 um column, which moves the
# figure by up to 0.15 points. Its tap count is an estimate over full rows,
# where the macros' halos hold none, worth up to another 0.2 points here.
# Half a point either side covers both.
set tolerance 0.5
set lowest    [expr {$target - $tolerance}]
set highest   [expr {$target + $tolerance}]
set sizing    [expr {100.0 * ($synthesized + $taps + $macros) / $core_area}]
set final     [expr {100.0 * ($placed + $taps + $macros) / $core_area}]
set passed    [expr {$sizing >= $lowest && $sizing <= $highest}]

puts [format "%s  %s  %.2f%% at sizing (cells %.0f, taps %.0f, macros %.0f of %.0f um2),\
  limit %.2f%% to %.2f%%, final %.2f%% (cells %.0f um2)" \
  [expr {$passed ? "PASS" : "FAIL"}] $name $sizing $synthesized $taps $macros $core_area \
  $lowest $highest $final $placed]
exit [expr {$passed ? 0 : 1}]
