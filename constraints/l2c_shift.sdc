# ---------------------------------------------------------------
# l2c_shift.sdc  Top-level constraints, scan shift mode
# ---------------------------------------------------------------

# ----- clocks --------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----- test ----------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----- variation -----------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The hub's SRAM and register file have typical views only, so they carry
# twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----- drivers and loads ---------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----- port groups ---------------------------------------------

set core_inputs  [get_ports {core*_req_valid core*_req_op* core*_req_id* core*_req_addr* core*_req_data*
                             core*_req_last core*_rsp_ready core*_snp_ready core*_snprsp_valid core*_snprsp_kind*
                             core*_snprsp_addr* core*_snprsp_data* core*_snprsp_last}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_id* core*_rsp_err core*_rsp_state*
                             core*_rsp_ack core*_rsp_data* core*_rsp_last core*_snp_valid core*_snp_op*
                             core*_snp_addr* core*_snprsp_ready}]
set axi_inputs   [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready axi_rvalid
                             axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs  [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid
                             axi_wdata* axi_wstrb* axi_wlast axi_bready axi_arvalid axi_arid* axi_araddr*
                             axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr}]

set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

# ----- core ports ----------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 530 $core_inputs
set_input_delay  {*}$core_clock -min   0 $core_inputs
set_output_delay {*}$core_clock -max 530 $core_outputs
set_output_delay {*}$core_clock -min   0 $core_outputs

# ----- AXI master ----------------------------------------------

set_input_delay  {*}$core_clock -max 470 $axi_inputs
set_input_delay  {*}$core_clock -min   0 $axi_inputs
set_output_delay {*}$core_clock -max 470 $axi_outputs
set_output_delay {*}$core_clock -min   0 $axi_outputs

# ----- interrupt -----------------------------------------------

set_output_delay {*}$core_clock -max 530 [get_ports err_irq]
set_output_delay {*}$core_clock -min   0 [get_ports err_irq]

# ----- APB slave -----------------------------------------------

set apb_clock [at_mean_arrival pclk]

set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min    0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min    0 $apb_outputs

# ----- scan ports ----------------------------------------------

# Scan ports are test ports, driven and sampled by registers of the scan
# controller. They get 100 ps outside, so that the scan enable tree across
# the die and into the partitions is not built to the functional ports'
# budget. Chain 19 holds the pclk registers.
set_input_delay  {*}$core_clock -max 100 [concat [get_ports scan_en] $clk_scan_in]
set_input_delay  {*}$core_clock -min   0 [concat [get_ports scan_en] $clk_scan_in]
set_output_delay {*}$core_clock -max 100 $clk_scan_out
set_output_delay {*}$core_clock -min   0 $clk_scan_out
set_input_delay  {*}$apb_clock  -max 100 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb_clock  -min   0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_clock  -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_clock  -min   0 [get_ports {scan_out[19]}]

# ----- resets --------------------------------------------------

# The resets assert at any time, so their arrival counts from the clock's
# edge at the port and not from the tree's mean arrival at the registers,
# as in the functional mode.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Both resets assert asynchronously through the synchronizers' clears, and
# from there gate the ready and valid outputs, which must fall within the
# cycle so that no transfer completes on the first edge in reset. The timer
# follows clear arcs only when told to, and without them these paths would
# not be timed at all. Bound the assertion to one cycle of each clock in
# place of recovery timing against an unrelated edge. The cycle of pclk is
# 10 ns, because apb_pready keeps only what its 5 ns output delay leaves.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 1176  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]

# rst_n also clears the bridge's own synchronizer of it on pclk, which gates
# apb_pready. That output is strobed on pclk, so it keeps the 10 ns bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_ports apb_pready]

# The assertion of rst_n also reaches every synchronous reset and the
# partitions' registered rst_n pins. These need not settle within the cycle,
# because the synchronizer holds its output low until the second edge after
# rst_n rises, so they take the reset on a later edge. The bound then covers
# only the synchronizer's own clears and the gated outputs.
set_false_path -setup -from [get_ports rst_n] -to [concat [all_registers -clock clk -data_pins] [get_pins u_bank*/rst_n]]

# The bridge's pclk registers take the same assertion through their own
# synchronizer's clear, on the next pclk edge, so they keep a pclk cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [all_registers -clock pclk -data_pins]

# Removal is not checked on an asynchronous assertion, which the
# synchronizers release two edges later.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----- APB crossing --------------------------------------------

# The bridge's 4-phase handshake passes through two-flop synchronizers and
# holds address and data stable while the other side samples them. Bound
# every path between the clocks to one clk period, so that the held data
# settles before the synchronized request or acknowledge can use it.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]

# Hold between unrelated clocks has no meaning at the synchronizers.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
