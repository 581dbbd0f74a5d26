# ---------------------------------------------------------------
# l2c.limits.toml  Top-level sign-off limits
# ---------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 35000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# macro power estimates
[power]
macro_mw.fakeram_256x128   = 5.0
macro_mw.fakeregfile_64x64 = 3.0

# clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# core ports
[[timing.port]]
name      = "core*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# AXI master
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# APB slave
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# clocks, resets and scan
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# workload throughput, four core ports
[[goal]]
figure = "bench_beats_per_cycle"
min    = 3.8

# uncontended private read hit
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 11

# outline: a 6:1 strip between the core cluster and the NoC, its area set
# at RTL freeze by the partitions at 52% utilization, the channels and the
# strips' routing
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 5.94
max    = 6.06

[[goal]]
figure = "die_area_um2"
max    = 342000
