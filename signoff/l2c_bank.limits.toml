# ---------------------------------------------------------------
# l2c_bank.limits.toml  Bank partition sign-off limits
# ---------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# macro power estimates
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64  = 3.0

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# outline at 52% utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max    = 38706
