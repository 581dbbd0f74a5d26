# ---------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level, slow corner
# ---------------------------------------------------------------

# ----- options -------------------------------------------------

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top out files sdc platform} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is required" }
}
set top      $option(top)
set out      $option(out)
set threads  [expr {[info exists option(threads)] ? $option(threads) : 3}]
set effort   [expr {[info exists option(effort)] ? $option(effort) : "medium"}]
set blackbox [expr {[info exists option(blackbox)] ? $option(blackbox) : ""}]
set box_lib  [expr {[info exists option(blackbox_lib)] ? $option(blackbox_lib) : ""}]
set resets   [expr {[info exists option(resets)] ? [split $option(resets) ,] : ""}]
set like     [expr {[info exists option(like)] ? $option(like) : ""}]

file mkdir $out
foreach report {synth.v counts.txt results.txt cells.txt area.txt paths.txt estimate.txt registers.tsv choices.txt} {
    file delete -force $out/$report
}
set_thread_count $threads

# ----- libraries -----------------------------------------------

# Flops and clock gates come from LVT alone. The first file sets ps and fF.
set lib_dir $option(platform)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# macros last: their views are in ns and pF
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
if {$box_lib ne ""} {
    read_liberty $box_lib
}

set lef_dir $option(platform)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

# ----- cells ---------------------------------------------------

# Scan flops are swapped in after the floorplan, so every flop must have a
# scan twin: DFFHQx4 and DFFLQx4 have none. The asynchronous DFFASRHQNx1
# stays for the reset synchronizers, which are kept out of the chains.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# ----- registers -----------------------------------------------

# Registers keep their source names and values, so that the netlist can be
# compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $resets]} {
    set_reset_inputs $resets
}

# ----- design --------------------------------------------------

set list_file [open $option(files)]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file

if {$blackbox ne ""} {
    read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival, as sign-off
# counts them. A zero latency keeps the estimated tree depth out of them.
set_clock_latency 0 [all_clocks]

# ----- synthesis -----------------------------------------------

# A later revision of the RTL is built as the base run built its
# operators (like=its choices.txt), so that its netlist stays close to
# the one that the base layout holds.
file delete -force $out/stages
if {$like ne ""} {
    synthesize -effort $effort -stages $out/stages -like $like
} else {
    synthesize -effort $effort -stages $out/stages
}

# ----- results -------------------------------------------------

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_choices          > $out/choices.txt
report_results          > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area      > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate         > $out/estimate.txt

# ----- counts --------------------------------------------------

# Buffers and ties are left out of the logic count, as sign-off leaves them
# out of its size figure.
set usage [open $out/cells.txt]
set total 0
array set count {flops 0 macros 0 gates 0 buffers 0 inverters 0 ties 0}
set area(std) 0.0
set area(macros) 0.0
foreach line [split [read $usage] "\n"] {
    if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> number cell_area cell]} continue
    if {$cell eq "cells"} continue
    incr total $number
    if {[regexp {^fake|^l2c_bank$} $cell]} {
        incr count(macros) $number
        set area(macros) [expr {$area(macros) + $cell_area}]
        continue
    }
    set area(std) [expr {$area(std) + $cell_area}]
    switch -regexp -- $cell {
        {^(DFF|SDF|DHL|DLL)} { incr count(flops) $number }
        {^ICG}               { incr count(gates) $number }
        {^(BUF|HB)}          { incr count(buffers) $number }
        {^INV}               { incr count(inverters) $number }
        {^TIE}               { incr count(ties) $number }
    }
}
close $usage
if {$total == 0} {
    error "synth.tcl: no cells counted in $out/cells.txt"
}

set logic [expr {$total - $count(buffers) - $count(ties)}]
set summary [open $out/counts.txt w]
puts $summary [format "%-16s %10d" cells $total]
puts $summary [format "%-16s %10d" logic_cells $logic]
puts $summary [format "%-16s %10d" flops $count(flops)]
puts $summary [format "%-16s %10d" clock_gates $count(gates)]
puts $summary [format "%-16s %10d" buffers $count(buffers)]
puts $summary [format "%-16s %10d" inverters $count(inverters)]
puts $summary [format "%-16s %10d" ties $count(ties)]
puts $summary [format "%-16s %10d" macros $count(macros)]
puts $summary [format "%-16s %10.1f" cell_area_um2 $area(std)]
puts $summary [format "%-16s %10.1f" macro_area_um2 $area(macros)]
close $summary
