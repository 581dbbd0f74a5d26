# ---------------------------------------------------------------
# l2c_bank.sdc  Bank partition constraints, functional mode
# ---------------------------------------------------------------

# ----- clock ---------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----- test ----------------------------------------------------

# Sign-off's functional mode holds scan_en low (SCAN_ENABLE = 0). The flow
# leaves it free so that the shift paths between flops get hold repair.
if {[info exists ::env(SCAN_ENABLE)]} {
    set_case_analysis $::env(SCAN_ENABLE) [get_ports scan_en]
}

# ----- variation -----------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----- drivers and loads ---------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----- port budgets --------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set link_inputs  {}
set link_outputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} { lappend link_inputs $port }
}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend link_outputs $port }
}

set_input_delay  {*}$outside -max 400 $link_inputs
set_input_delay  {*}$outside -min   0 $link_inputs
set_output_delay {*}$outside -max 841 $link_outputs
set_output_delay {*}$outside -min   0 $link_outputs

# ----- scan ports ----------------------------------------------

# Scan ports are test ports, driven and sampled by registers of the scan
# controller. They get 100 ps outside, so that the scan enable tree is not
# built to the functional ports' budget.
set_input_delay  {*}$outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
