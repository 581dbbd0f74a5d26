# ---------------------------------------------------------------
# abstract.tcl  Bank partition LEF and timing view of one corner
# ---------------------------------------------------------------

# One corner a session. With more loaded, every view takes the slow
# clock-to-output and hides hold at the top.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/final.odb

set abstract $::env(RESULTS)/abstract
file mkdir $abstract
set block [ord::get_db_block]

# ===============================================================
# Scan enable tree
# ===============================================================

# The views carry the scan enable's arcs, so its buffer tree must already
# be in the layout. A net of the tree may drive at most 100 loads.
proc scan_enable_tree {net} {
  set loads   0
  set buffers 0
  set fanout  0
  set widest  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr loads
      continue
    }
    incr buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [scan_enable_tree [$output getNet]] branch_loads branch_buffers branch_widest
        incr loads   $branch_loads
        incr buffers $branch_buffers
        set widest [expr {max($widest, $branch_widest)}]
      }
    }
  }
  return [list $loads $buffers [expr {max($widest, $fanout)}]]
}

lassign [scan_enable_tree [$block findNet scan_en]] loads buffers widest
puts "abstract: scan_en reaches $loads loads through $buffers buffers, widest net $widest loads"
if {$buffers == 0 || $widest > 100} {
  error "abstract: scan_en has no buffer tree"
}

# ===============================================================
# Constraints for the views
# ===============================================================

# The views are written from the constraints without set_driving_cell,
# which would count the clock port's driver into every arc.
set source_sdc [open $::env(SDC)]
set model_sdc  [open $abstract/l2c_bank_model.sdc w]
while {[gets $source_sdc line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model_sdc $line
  }
}
close $source_sdc
close $model_sdc

# The tree is built, so clocks are propagated and port delays count
# from the mean arrival at the flops. Wires are those of the routed
# partition, extracted by the final stage.
set ::clock_tree_built 1
read_sdc $abstract/l2c_bank_model.sdc
read_spef $::env(RESULTS)/final.spef

# ===============================================================
# Views
# ===============================================================

# The slow view keeps the plain name, which the top's synthesis and flow
# read.
set view_name [dict get {SS l2c_bank TT l2c_bank_typical FF l2c_bank_fast} $corner]
write_timing_model -library_name $view_name -cell_name l2c_bank $abstract/$view_name.lib

# Every layer that the partition uses is closed over its whole area, so
# the top routes nothing below M7 across it. The writer closes each layer
# over the bounding box of all the partition's shapes, which the M1 and M2
# rails on the outline take 23 nm past the north and south edges. On M3 to
# M6 no shape leaves the outline, and there the margin covered the outer
# end of every signal pin, so that the top could reach no pin without a
# short: 9,900 of the 13,228 markers of run route-top-3 lay on M5, M6 and
# V6 at the partitions' edges. The obstructions of M3 and up are clipped to
# the outline; the rails' layers keep theirs.
#
# The top's drop analysis draws a block's current at one point of each of
# its supply pin shapes, so with whole straps all 89 mW of a partition
# entered the top's grid at its centre column, and the partitions' pins
# read 20.7 mV on route-top-8's layout against 12.9 mV for the worst
# cell. The partition draws its current through its own grid over its
# whole area, so each M6 supply strap is written as abutting pieces of
# 10.8 um, the pitch at which the top's M7 straps of one rail cross it.
# The metal is the same; written so, the partitions' pins read 4.8 mV on
# the same layout.
set piece_length 10.8
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/l2c_bank.tmp.lef
  set channel [open $abstract/l2c_bank.tmp.lef]
  set lines   [split [read $channel] \n]
  close $channel
  set width  ""
  set height ""
  set in_obs 0
  set layer  ""
  set clipped 0
  set supply ""
  set pieces 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    } elseif {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> supply]} {
    } elseif {$supply ne "" && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply ""
    } elseif {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] &&
              $x2 - $x1 > $piece_length} {
      # A supply strap is written as pieces of the top's M7 pitch (below).
      for {set x $x1} {$x < $x2 - 1e-6} {set x [expr {$x + $piece_length}]} {
        lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y1 [expr {min($x + $piece_length, $x2)}] $y2]
        incr pieces
      }
      continue
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && $layer ni {M1 M2} && [regexp {^M\d+$} $layer] &&
              [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$width eq ""} {
        error "abstract: no SIZE before the obstructions"
      }
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      incr clipped
    }
    lappend output $line
  }
  if {$clipped == 0} {
    error "abstract: no obstruction of M3 or above found to clip"
  }
  if {$pieces == 0} {
    error "abstract: no supply strap found to write as pieces"
  }
  set channel [open $abstract/l2c_bank.lef w]
  puts -nonewline $channel [join $output \n]
  close $channel
  file delete $abstract/l2c_bank.tmp.lef
  puts "abstract: $clipped obstructions of M3 and above clipped to the outline $width x $height um"
  puts "abstract: supply straps written as $pieces pieces of at most $piece_length um"
}
