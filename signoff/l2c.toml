# ---------------------------------------------------------------
# l2c.toml  Top-level sign-off configuration
# ---------------------------------------------------------------

include = "signoff/l2c.limits.toml"
design  = "designs/l2c.json"

# The constraint audit of the top had not ended after the default hour
# (run route-top-4), since clk and pclk have no common period that the
# timer can expand; every time-out is tripled.
patience = 3

# The layout signed off is the one repaired on the routed layout
# (build/l2c/eco). The ECO stage reads the extraction of the routed layout
# before repair, from a run with LAYOUT = "build/l2c".
[vars]
LAYOUT = "build/l2c/eco"

[files]
synth = "build/l2c/synth.v"
def   = "$LAYOUT/final.def"
gds   = "$LAYOUT/final.gds"

# ----- modes ---------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2c.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/l2c_shift.sdc"]

# ----- power ---------------------------------------------------

# The M9 straps stand for the bump array above the block, one bump of
# each rail every 50 um in both directions, so each rail is fed at those
# points of its straps alone. Each bump stands where an M9 strap of its
# rail crosses an M8 strap of it: VSS at (10 + 50i, 30 + 50j) um and VDD
# 3.2 um east and north of it. In run route-top-5 the VSS points stood
# 3 um off their M8 straps, and every VSS node read at least 18 mV of
# drop, against 0.8 mV on VDD.
[power]
sources.VDD = [
  ["M9",    13.2,  33.2], ["M9",    13.2,  83.2], ["M9",    13.2, 133.2], ["M9",    13.2, 183.2],
  ["M9",    63.2,  33.2], ["M9",    63.2,  83.2], ["M9",    63.2, 133.2], ["M9",    63.2, 183.2],
  ["M9",   113.2,  33.2], ["M9",   113.2,  83.2], ["M9",   113.2, 133.2], ["M9",   113.2, 183.2],
  ["M9",   163.2,  33.2], ["M9",   163.2,  83.2], ["M9",   163.2, 133.2], ["M9",   163.2, 183.2],
  ["M9",   213.2,  33.2], ["M9",   213.2,  83.2], ["M9",   213.2, 133.2], ["M9",   213.2, 183.2],
  ["M9",   263.2,  33.2], ["M9",   263.2,  83.2], ["M9",   263.2, 133.2], ["M9",   263.2, 183.2],
  ["M9",   313.2,  33.2], ["M9",   313.2,  83.2], ["M9",   313.2, 133.2], ["M9",   313.2, 183.2],
  ["M9",   363.2,  33.2], ["M9",   363.2,  83.2], ["M9",   363.2, 133.2], ["M9",   363.2, 183.2],
  ["M9",   413.2,  33.2], ["M9",   413.2,  83.2], ["M9",   413.2, 133.2], ["M9",   413.2, 183.2],
  ["M9",   463.2,  33.2], ["M9",   463.2,  83.2], ["M9",   463.2, 133.2], ["M9",   463.2, 183.2],
  ["M9",   513.2,  33.2], ["M9",   513.2,  83.2], ["M9",   513.2, 133.2], ["M9",   513.2, 183.2],
  ["M9",   563.2,  33.2], ["M9",   563.2,  83.2], ["M9",   563.2, 133.2], ["M9",   563.2, 183.2],
  ["M9",   613.2,  33.2], ["M9",   613.2,  83.2], ["M9",   613.2, 133.2], ["M9",   613.2, 183.2],
  ["M9",   663.2,  33.2], ["M9",   663.2,  83.2], ["M9",   663.2, 133.2], ["M9",   663.2, 183.2],
  ["M9",   713.2,  33.2], ["M9",   713.2,  83.2], ["M9",   713.2, 133.2], ["M9",   713.2, 183.2],
  ["M9",   763.2,  33.2], ["M9",   763.2,  83.2], ["M9",   763.2, 133.2], ["M9",   763.2, 183.2],
  ["M9",   813.2,  33.2], ["M9",   813.2,  83.2], ["M9",   813.2, 133.2], ["M9",   813.2, 183.2],
  ["M9",   863.2,  33.2], ["M9",   863.2,  83.2], ["M9",   863.2, 133.2], ["M9",   863.2, 183.2],
  ["M9",   913.2,  33.2], ["M9",   913.2,  83.2], ["M9",   913.2, 133.2], ["M9",   913.2, 183.2],
  ["M9",   963.2,  33.2], ["M9",   963.2,  83.2], ["M9",   963.2, 133.2], ["M9",   963.2, 183.2],
  ["M9",  1013.2,  33.2], ["M9",  1013.2,  83.2], ["M9",  1013.2, 133.2], ["M9",  1013.2, 183.2],
  ["M9",  1063.2,  33.2], ["M9",  1063.2,  83.2], ["M9",  1063.2, 133.2], ["M9",  1063.2, 183.2],
  ["M9",  1113.2,  33.2], ["M9",  1113.2,  83.2], ["M9",  1113.2, 133.2], ["M9",  1113.2, 183.2],
  ["M9",  1163.2,  33.2], ["M9",  1163.2,  83.2], ["M9",  1163.2, 133.2], ["M9",  1163.2, 183.2],
  ["M9",  1213.2,  33.2], ["M9",  1213.2,  83.2], ["M9",  1213.2, 133.2], ["M9",  1213.2, 183.2],
  ["M9",  1263.2,  33.2], ["M9",  1263.2,  83.2], ["M9",  1263.2, 133.2], ["M9",  1263.2, 183.2],
]
sources.VSS = [
  ["M9",    10.0,  30.0], ["M9",    10.0,  80.0], ["M9",    10.0, 130.0], ["M9",    10.0, 180.0],
  ["M9",    60.0,  30.0], ["M9",    60.0,  80.0], ["M9",    60.0, 130.0], ["M9",    60.0, 180.0],
  ["M9",   110.0,  30.0], ["M9",   110.0,  80.0], ["M9",   110.0, 130.0], ["M9",   110.0, 180.0],
  ["M9",   160.0,  30.0], ["M9",   160.0,  80.0], ["M9",   160.0, 130.0], ["M9",   160.0, 180.0],
  ["M9",   210.0,  30.0], ["M9",   210.0,  80.0], ["M9",   210.0, 130.0], ["M9",   210.0, 180.0],
  ["M9",   260.0,  30.0], ["M9",   260.0,  80.0], ["M9",   260.0, 130.0], ["M9",   260.0, 180.0],
  ["M9",   310.0,  30.0], ["M9",   310.0,  80.0], ["M9",   310.0, 130.0], ["M9",   310.0, 180.0],
  ["M9",   360.0,  30.0], ["M9",   360.0,  80.0], ["M9",   360.0, 130.0], ["M9",   360.0, 180.0],
  ["M9",   410.0,  30.0], ["M9",   410.0,  80.0], ["M9",   410.0, 130.0], ["M9",   410.0, 180.0],
  ["M9",   460.0,  30.0], ["M9",   460.0,  80.0], ["M9",   460.0, 130.0], ["M9",   460.0, 180.0],
  ["M9",   510.0,  30.0], ["M9",   510.0,  80.0], ["M9",   510.0, 130.0], ["M9",   510.0, 180.0],
  ["M9",   560.0,  30.0], ["M9",   560.0,  80.0], ["M9",   560.0, 130.0], ["M9",   560.0, 180.0],
  ["M9",   610.0,  30.0], ["M9",   610.0,  80.0], ["M9",   610.0, 130.0], ["M9",   610.0, 180.0],
  ["M9",   660.0,  30.0], ["M9",   660.0,  80.0], ["M9",   660.0, 130.0], ["M9",   660.0, 180.0],
  ["M9",   710.0,  30.0], ["M9",   710.0,  80.0], ["M9",   710.0, 130.0], ["M9",   710.0, 180.0],
  ["M9",   760.0,  30.0], ["M9",   760.0,  80.0], ["M9",   760.0, 130.0], ["M9",   760.0, 180.0],
  ["M9",   810.0,  30.0], ["M9",   810.0,  80.0], ["M9",   810.0, 130.0], ["M9",   810.0, 180.0],
  ["M9",   860.0,  30.0], ["M9",   860.0,  80.0], ["M9",   860.0, 130.0], ["M9",   860.0, 180.0],
  ["M9",   910.0,  30.0], ["M9",   910.0,  80.0], ["M9",   910.0, 130.0], ["M9",   910.0, 180.0],
  ["M9",   960.0,  30.0], ["M9",   960.0,  80.0], ["M9",   960.0, 130.0], ["M9",   960.0, 180.0],
  ["M9",  1010.0,  30.0], ["M9",  1010.0,  80.0], ["M9",  1010.0, 130.0], ["M9",  1010.0, 180.0],
  ["M9",  1060.0,  30.0], ["M9",  1060.0,  80.0], ["M9",  1060.0, 130.0], ["M9",  1060.0, 180.0],
  ["M9",  1110.0,  30.0], ["M9",  1110.0,  80.0], ["M9",  1110.0, 130.0], ["M9",  1110.0, 180.0],
  ["M9",  1160.0,  30.0], ["M9",  1160.0,  80.0], ["M9",  1160.0, 130.0], ["M9",  1160.0, 180.0],
  ["M9",  1210.0,  30.0], ["M9",  1210.0,  80.0], ["M9",  1210.0, 130.0], ["M9",  1210.0, 180.0],
  ["M9",  1260.0,  30.0], ["M9",  1260.0,  80.0], ["M9",  1260.0, 130.0], ["M9",  1260.0, 180.0],
]

# ----- port budgets --------------------------------------------

# Scan ports are test ports, driven and sampled by the scan controller.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# The interrupt takes the core ports' budget.
[[timing.port]]
name      = "err_irq"
output_ns = [0.0, 0.530]

# Shift mode keeps each interface's functional budget.
[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The hardened partition, with the views that its own flow writes
[[macro]]
name = "l2c_bank"
lef  = "build/l2c_bank/abstract/l2c_bank.lef"
gds  = "build/l2c_bank/final.gds"
lib  = { slow = "build/l2c_bank/abstract/l2c_bank.lib", typical = "build/l2c_bank/abstract/l2c_bank_typical.lib", fast = "build/l2c_bank/abstract/l2c_bank_fast.lib" }

# ----- scan ----------------------------------------------------

# The stitch joins the partitions' scan inputs, tied low in the RTL, to
# the top's chains. With scan_en low a partition ignores them: its own
# equivalence holds for every value of them with scan_en low, so they are
# held low here as the RTL has them.
[[inserted]]
hold   = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----- crossings -----------------------------------------------

# In shift mode the tester holds both resets high, and the chains pass
# through no synchronizer first stage.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "both resets stay deasserted while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, released through the two-flop reset synchronizers"

# The APB bridge passes each access by a 4-phase handshake. Request and
# acknowledge are levels, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_cfg_regs.acknowledge"]
reason = "request and acknowledge of the APB bridge handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_write", "u_apb_bridge.request_addr", "u_apb_bridge.request_wdata"]
reason = "the pclk side holds the access while request is high, and the clk side reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.response_rdata", "u_cfg_regs.response_error"]
reason = "the clk side holds the response while acknowledge is high, and the pclk side reads it only after the synchronized acknowledge"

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

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst carries one 64-byte line, so the six low address bits are zero (interface, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst is INCR of four 16-byte beats with all write strobes set (interface, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts on psel and answers only after crossing to clk and back, at least two pclk cycles later, so pready falls in the access phase without reading penable"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[4]", "axi_bid[5]"]
reason = "a write response is matched to its writeback-buffer line by the ID's four low bits, which number the 16 lines"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp", "axi_rlast"]
reason = "write responses are not checked for errors, and the bank counts the four beats of a fill itself; the ignored write error is listed as open in the README"

# ----- frozen outline ------------------------------------------

# The die that the strips and the partitions' 52% outline gave at RTL
# freeze, with the north strip raised from 59.4 to 70.2 um after freeze,
# because the switch's global route overflowed the lower strip (run
# pnr-top-6)
[[goal]]
figure = "die_width_um"
min    = 1283.904
max    = 1283.904

[[goal]]
figure = "die_height_um"
min    = 238.68
max    = 238.68
