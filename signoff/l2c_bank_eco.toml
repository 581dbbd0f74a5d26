# ---------------------------------------------------------------
# l2c_bank_eco.toml  Bank partition sign-off, walker limit revision
# ---------------------------------------------------------------

# The revision keeps the base revision's limits. Its RTL is the patched
# copy that make eco-rtl writes to build/eco/rtl.
include = "signoff/l2c_bank.limits.toml"
design  = "designs/l2c_bank_eco.json"

# The revision's netlist and layout come from the ECO stage on the base
# revision's routed partition (make eco-bank): ECO is its BANK_ECO_OUT,
# BASE the base revision's BANK_OUT. The synthesized netlist is the
# patched RTL's, which the equivalence check holds the layout to.
[vars]
ECO  = "build/l2c_bank_eco"
BASE = "build/l2c_bank"

[files]
synth = "$ECO/synth.v"
def   = "$ECO/final.def"
gds   = "$ECO/final.gds"

# ----- power ---------------------------------------------------

# The partition is fed over its M6 supply pins, as in the base revision,
# and its workload is the functional mode's.
[power]
mode = "func"

# ----- modes ---------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2c_bank.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/l2c_bank_shift.sdc"]

# ----- port budgets --------------------------------------------

# Scan ports are test ports, driven and sampled by the scan controller.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Every other port is registered at the partition edge. An input's strip wire
# takes 400 ps, so that its queue decode keeps the rest of the cycle; an
# output leaves a flip-flop, and its strip wire takes the rest.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.841]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----- macros --------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The top's writeback buffer, needed by the bench around the partition
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----- scan ----------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----- coverage ------------------------------------------------

[[coverage.exclude]]
module = "l2c_bank_tracker"
text   = ["end else if (written_notify == NOTE_FINAL) begin"]
reason = "a write notice is raised only for an operation with a victim or final notice, so its path for neither is never taken"

# ----- allowed structures --------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock groups of the scan chains, transparent while the clock is low"

# ----- frozen layout -------------------------------------------

# The change starts from the base revision's routed partition, whose
# outline, ports, pins and their order stay, and so does the clock tree:
# its buffers, their places and every sink it had. The new registers
# join leaves of that tree, as the specification's late change allows,
# so they are the tree's only new sinks and are named here.
[frozen]
start  = "$BASE/final.def"
keep   = ["outline", "ports", "pins", "pin_order", "clock_tree"]
except = ["u_issue.walker_history*", "u_issue.walker_idle_slots*"]
reason = "the walker limit's six new registers are sinks added to existing clock leaves, which the late change allows; the tree's buffers and places are unchanged"

# ----- goals ---------------------------------------------------

# Limits of the late change
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 400

# The outline that the 52% utilization gave at RTL freeze
[[goal]]
figure = "die_width_um"
min    = 293.76
max    = 293.76

[[goal]]
figure = "die_height_um"
min    = 131.76
max    = 131.76
