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
# the top routes nothing below M7 across it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/l2c_bank.lef
}
