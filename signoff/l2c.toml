# ---------------------------------------------------------------
# l2c.toml  Top-level sign-off configuration
# ---------------------------------------------------------------

include = "signoff/l2c.limits.toml"
design  = "designs/l2c.json"

# The constraint audit of the top had not ended after the default hour
# (run route-top-4), since clk and pclk have no common period that the
# timer can expand; every time-out is tripled.
patience = 3

# The layout signed off is the one repaired on the routed layout, with
# the register files' straps added (build/l2c/eco_grid). The ECO stage
# reads the extraction of the routed layout before repair, from a run with
# LAYOUT = "build/l2c".
[vars]
LAYOUT = "build/l2c/eco_grid"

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

# The M9 straps stand for the bump array above the block: one bump of
# each rail every 50 um in both directions, the two rails' arrays
# staggered by 21.8 um in each direction, each bump on a crossing of an
# M9 and an M8 strap of its rail. A bump's 16 um pad feeds its M9 strap at five points 3.2 um
# apart. The lists below are written by scripts/bump_sources.py (--width
# 1432.512 --height 238.680). Fed at one point a bump, 4.5 um from the
# other rail's, the top read 3.47% of drop on VDD (run route-top-7).
[power]
sources.VDD = [
  ["M9",    13.2,   26.8], ["M9",    13.2,   30.0], ["M9",    13.2,   33.2], ["M9",    13.2,   36.4], ["M9",    13.2,   39.6],
  ["M9",    13.2,   76.8], ["M9",    13.2,   80.0], ["M9",    13.2,   83.2], ["M9",    13.2,   86.4], ["M9",    13.2,   89.6],
  ["M9",    13.2,  126.8], ["M9",    13.2,  130.0], ["M9",    13.2,  133.2], ["M9",    13.2,  136.4], ["M9",    13.2,  139.6],
  ["M9",    13.2,  176.8], ["M9",    13.2,  180.0], ["M9",    13.2,  183.2], ["M9",    13.2,  186.4], ["M9",    13.2,  189.6],
  ["M9",    63.2,   26.8], ["M9",    63.2,   30.0], ["M9",    63.2,   33.2], ["M9",    63.2,   36.4], ["M9",    63.2,   39.6],
  ["M9",    63.2,   76.8], ["M9",    63.2,   80.0], ["M9",    63.2,   83.2], ["M9",    63.2,   86.4], ["M9",    63.2,   89.6],
  ["M9",    63.2,  126.8], ["M9",    63.2,  130.0], ["M9",    63.2,  133.2], ["M9",    63.2,  136.4], ["M9",    63.2,  139.6],
  ["M9",    63.2,  176.8], ["M9",    63.2,  180.0], ["M9",    63.2,  183.2], ["M9",    63.2,  186.4], ["M9",    63.2,  189.6],
  ["M9",   113.2,   26.8], ["M9",   113.2,   30.0], ["M9",   113.2,   33.2], ["M9",   113.2,   36.4], ["M9",   113.2,   39.6],
  ["M9",   113.2,   76.8], ["M9",   113.2,   80.0], ["M9",   113.2,   83.2], ["M9",   113.2,   86.4], ["M9",   113.2,   89.6],
  ["M9",   113.2,  126.8], ["M9",   113.2,  130.0], ["M9",   113.2,  133.2], ["M9",   113.2,  136.4], ["M9",   113.2,  139.6],
  ["M9",   113.2,  176.8], ["M9",   113.2,  180.0], ["M9",   113.2,  183.2], ["M9",   113.2,  186.4], ["M9",   113.2,  189.6],
  ["M9",   163.2,   26.8], ["M9",   163.2,   30.0], ["M9",   163.2,   33.2], ["M9",   163.2,   36.4], ["M9",   163.2,   39.6],
  ["M9",   163.2,   76.8], ["M9",   163.2,   80.0], ["M9",   163.2,   83.2], ["M9",   163.2,   86.4], ["M9",   163.2,   89.6],
  ["M9",   163.2,  126.8], ["M9",   163.2,  130.0], ["M9",   163.2,  133.2], ["M9",   163.2,  136.4], ["M9",   163.2,  139.6],
  ["M9",   163.2,  176.8], ["M9",   163.2,  180.0], ["M9",   163.2,  183.2], ["M9",   163.2,  186.4], ["M9",   163.2,  189.6],
  ["M9",   213.2,   26.8], ["M9",   213.2,   30.0], ["M9",   213.2,   33.2], ["M9",   213.2,   36.4], ["M9",   213.2,   39.6],
  ["M9",   213.2,   76.8], ["M9",   213.2,   80.0], ["M9",   213.2,   83.2], ["M9",   213.2,   86.4], ["M9",   213.2,   89.6],
  ["M9",   213.2,  126.8], ["M9",   213.2,  130.0], ["M9",   213.2,  133.2], ["M9",   213.2,  136.4], ["M9",   213.2,  139.6],
  ["M9",   213.2,  176.8], ["M9",   213.2,  180.0], ["M9",   213.2,  183.2], ["M9",   213.2,  186.4], ["M9",   213.2,  189.6],
  ["M9",   263.2,   26.8], ["M9",   263.2,   30.0], ["M9",   263.2,   33.2], ["M9",   263.2,   36.4], ["M9",   263.2,   39.6],
  ["M9",   263.2,   76.8], ["M9",   263.2,   80.0], ["M9",   263.2,   83.2], ["M9",   263.2,   86.4], ["M9",   263.2,   89.6],
  ["M9",   263.2,  126.8], ["M9",   263.2,  130.0], ["M9",   263.2,  133.2], ["M9",   263.2,  136.4], ["M9",   263.2,  139.6],
  ["M9",   263.2,  176.8], ["M9",   263.2,  180.0], ["M9",   263.2,  183.2], ["M9",   263.2,  186.4], ["M9",   263.2,  189.6],
  ["M9",   313.2,   26.8], ["M9",   313.2,   30.0], ["M9",   313.2,   33.2], ["M9",   313.2,   36.4], ["M9",   313.2,   39.6],
  ["M9",   313.2,   76.8], ["M9",   313.2,   80.0], ["M9",   313.2,   83.2], ["M9",   313.2,   86.4], ["M9",   313.2,   89.6],
  ["M9",   313.2,  126.8], ["M9",   313.2,  130.0], ["M9",   313.2,  133.2], ["M9",   313.2,  136.4], ["M9",   313.2,  139.6],
  ["M9",   313.2,  176.8], ["M9",   313.2,  180.0], ["M9",   313.2,  183.2], ["M9",   313.2,  186.4], ["M9",   313.2,  189.6],
  ["M9",   363.2,   26.8], ["M9",   363.2,   30.0], ["M9",   363.2,   33.2], ["M9",   363.2,   36.4], ["M9",   363.2,   39.6],
  ["M9",   363.2,   76.8], ["M9",   363.2,   80.0], ["M9",   363.2,   83.2], ["M9",   363.2,   86.4], ["M9",   363.2,   89.6],
  ["M9",   363.2,  126.8], ["M9",   363.2,  130.0], ["M9",   363.2,  133.2], ["M9",   363.2,  136.4], ["M9",   363.2,  139.6],
  ["M9",   363.2,  176.8], ["M9",   363.2,  180.0], ["M9",   363.2,  183.2], ["M9",   363.2,  186.4], ["M9",   363.2,  189.6],
  ["M9",   413.2,   26.8], ["M9",   413.2,   30.0], ["M9",   413.2,   33.2], ["M9",   413.2,   36.4], ["M9",   413.2,   39.6],
  ["M9",   413.2,   76.8], ["M9",   413.2,   80.0], ["M9",   413.2,   83.2], ["M9",   413.2,   86.4], ["M9",   413.2,   89.6],
  ["M9",   413.2,  126.8], ["M9",   413.2,  130.0], ["M9",   413.2,  133.2], ["M9",   413.2,  136.4], ["M9",   413.2,  139.6],
  ["M9",   413.2,  176.8], ["M9",   413.2,  180.0], ["M9",   413.2,  183.2], ["M9",   413.2,  186.4], ["M9",   413.2,  189.6],
  ["M9",   463.2,   26.8], ["M9",   463.2,   30.0], ["M9",   463.2,   33.2], ["M9",   463.2,   36.4], ["M9",   463.2,   39.6],
  ["M9",   463.2,   76.8], ["M9",   463.2,   80.0], ["M9",   463.2,   83.2], ["M9",   463.2,   86.4], ["M9",   463.2,   89.6],
  ["M9",   463.2,  126.8], ["M9",   463.2,  130.0], ["M9",   463.2,  133.2], ["M9",   463.2,  136.4], ["M9",   463.2,  139.6],
  ["M9",   463.2,  176.8], ["M9",   463.2,  180.0], ["M9",   463.2,  183.2], ["M9",   463.2,  186.4], ["M9",   463.2,  189.6],
  ["M9",   513.2,   26.8], ["M9",   513.2,   30.0], ["M9",   513.2,   33.2], ["M9",   513.2,   36.4], ["M9",   513.2,   39.6],
  ["M9",   513.2,   76.8], ["M9",   513.2,   80.0], ["M9",   513.2,   83.2], ["M9",   513.2,   86.4], ["M9",   513.2,   89.6],
  ["M9",   513.2,  126.8], ["M9",   513.2,  130.0], ["M9",   513.2,  133.2], ["M9",   513.2,  136.4], ["M9",   513.2,  139.6],
  ["M9",   513.2,  176.8], ["M9",   513.2,  180.0], ["M9",   513.2,  183.2], ["M9",   513.2,  186.4], ["M9",   513.2,  189.6],
  ["M9",   563.2,   26.8], ["M9",   563.2,   30.0], ["M9",   563.2,   33.2], ["M9",   563.2,   36.4], ["M9",   563.2,   39.6],
  ["M9",   563.2,   76.8], ["M9",   563.2,   80.0], ["M9",   563.2,   83.2], ["M9",   563.2,   86.4], ["M9",   563.2,   89.6],
  ["M9",   563.2,  126.8], ["M9",   563.2,  130.0], ["M9",   563.2,  133.2], ["M9",   563.2,  136.4], ["M9",   563.2,  139.6],
  ["M9",   563.2,  176.8], ["M9",   563.2,  180.0], ["M9",   563.2,  183.2], ["M9",   563.2,  186.4], ["M9",   563.2,  189.6],
  ["M9",   613.2,   26.8], ["M9",   613.2,   30.0], ["M9",   613.2,   33.2], ["M9",   613.2,   36.4], ["M9",   613.2,   39.6],
  ["M9",   613.2,   76.8], ["M9",   613.2,   80.0], ["M9",   613.2,   83.2], ["M9",   613.2,   86.4], ["M9",   613.2,   89.6],
  ["M9",   613.2,  126.8], ["M9",   613.2,  130.0], ["M9",   613.2,  133.2], ["M9",   613.2,  136.4], ["M9",   613.2,  139.6],
  ["M9",   613.2,  176.8], ["M9",   613.2,  180.0], ["M9",   613.2,  183.2], ["M9",   613.2,  186.4], ["M9",   613.2,  189.6],
  ["M9",   663.2,   26.8], ["M9",   663.2,   30.0], ["M9",   663.2,   33.2], ["M9",   663.2,   36.4], ["M9",   663.2,   39.6],
  ["M9",   663.2,   76.8], ["M9",   663.2,   80.0], ["M9",   663.2,   83.2], ["M9",   663.2,   86.4], ["M9",   663.2,   89.6],
  ["M9",   663.2,  126.8], ["M9",   663.2,  130.0], ["M9",   663.2,  133.2], ["M9",   663.2,  136.4], ["M9",   663.2,  139.6],
  ["M9",   663.2,  176.8], ["M9",   663.2,  180.0], ["M9",   663.2,  183.2], ["M9",   663.2,  186.4], ["M9",   663.2,  189.6],
  ["M9",   713.2,   26.8], ["M9",   713.2,   30.0], ["M9",   713.2,   33.2], ["M9",   713.2,   36.4], ["M9",   713.2,   39.6],
  ["M9",   713.2,   76.8], ["M9",   713.2,   80.0], ["M9",   713.2,   83.2], ["M9",   713.2,   86.4], ["M9",   713.2,   89.6],
  ["M9",   713.2,  126.8], ["M9",   713.2,  130.0], ["M9",   713.2,  133.2], ["M9",   713.2,  136.4], ["M9",   713.2,  139.6],
  ["M9",   713.2,  176.8], ["M9",   713.2,  180.0], ["M9",   713.2,  183.2], ["M9",   713.2,  186.4], ["M9",   713.2,  189.6],
  ["M9",   763.2,   26.8], ["M9",   763.2,   30.0], ["M9",   763.2,   33.2], ["M9",   763.2,   36.4], ["M9",   763.2,   39.6],
  ["M9",   763.2,   76.8], ["M9",   763.2,   80.0], ["M9",   763.2,   83.2], ["M9",   763.2,   86.4], ["M9",   763.2,   89.6],
  ["M9",   763.2,  126.8], ["M9",   763.2,  130.0], ["M9",   763.2,  133.2], ["M9",   763.2,  136.4], ["M9",   763.2,  139.6],
  ["M9",   763.2,  176.8], ["M9",   763.2,  180.0], ["M9",   763.2,  183.2], ["M9",   763.2,  186.4], ["M9",   763.2,  189.6],
  ["M9",   813.2,   26.8], ["M9",   813.2,   30.0], ["M9",   813.2,   33.2], ["M9",   813.2,   36.4], ["M9",   813.2,   39.6],
  ["M9",   813.2,   76.8], ["M9",   813.2,   80.0], ["M9",   813.2,   83.2], ["M9",   813.2,   86.4], ["M9",   813.2,   89.6],
  ["M9",   813.2,  126.8], ["M9",   813.2,  130.0], ["M9",   813.2,  133.2], ["M9",   813.2,  136.4], ["M9",   813.2,  139.6],
  ["M9",   813.2,  176.8], ["M9",   813.2,  180.0], ["M9",   813.2,  183.2], ["M9",   813.2,  186.4], ["M9",   813.2,  189.6],
  ["M9",   863.2,   26.8], ["M9",   863.2,   30.0], ["M9",   863.2,   33.2], ["M9",   863.2,   36.4], ["M9",   863.2,   39.6],
  ["M9",   863.2,   76.8], ["M9",   863.2,   80.0], ["M9",   863.2,   83.2], ["M9",   863.2,   86.4], ["M9",   863.2,   89.6],
  ["M9",   863.2,  126.8], ["M9",   863.2,  130.0], ["M9",   863.2,  133.2], ["M9",   863.2,  136.4], ["M9",   863.2,  139.6],
  ["M9",   863.2,  176.8], ["M9",   863.2,  180.0], ["M9",   863.2,  183.2], ["M9",   863.2,  186.4], ["M9",   863.2,  189.6],
  ["M9",   913.2,   26.8], ["M9",   913.2,   30.0], ["M9",   913.2,   33.2], ["M9",   913.2,   36.4], ["M9",   913.2,   39.6],
  ["M9",   913.2,   76.8], ["M9",   913.2,   80.0], ["M9",   913.2,   83.2], ["M9",   913.2,   86.4], ["M9",   913.2,   89.6],
  ["M9",   913.2,  126.8], ["M9",   913.2,  130.0], ["M9",   913.2,  133.2], ["M9",   913.2,  136.4], ["M9",   913.2,  139.6],
  ["M9",   913.2,  176.8], ["M9",   913.2,  180.0], ["M9",   913.2,  183.2], ["M9",   913.2,  186.4], ["M9",   913.2,  189.6],
  ["M9",   963.2,   26.8], ["M9",   963.2,   30.0], ["M9",   963.2,   33.2], ["M9",   963.2,   36.4], ["M9",   963.2,   39.6],
  ["M9",   963.2,   76.8], ["M9",   963.2,   80.0], ["M9",   963.2,   83.2], ["M9",   963.2,   86.4], ["M9",   963.2,   89.6],
  ["M9",   963.2,  126.8], ["M9",   963.2,  130.0], ["M9",   963.2,  133.2], ["M9",   963.2,  136.4], ["M9",   963.2,  139.6],
  ["M9",   963.2,  176.8], ["M9",   963.2,  180.0], ["M9",   963.2,  183.2], ["M9",   963.2,  186.4], ["M9",   963.2,  189.6],
  ["M9",  1013.2,   26.8], ["M9",  1013.2,   30.0], ["M9",  1013.2,   33.2], ["M9",  1013.2,   36.4], ["M9",  1013.2,   39.6],
  ["M9",  1013.2,   76.8], ["M9",  1013.2,   80.0], ["M9",  1013.2,   83.2], ["M9",  1013.2,   86.4], ["M9",  1013.2,   89.6],
  ["M9",  1013.2,  126.8], ["M9",  1013.2,  130.0], ["M9",  1013.2,  133.2], ["M9",  1013.2,  136.4], ["M9",  1013.2,  139.6],
  ["M9",  1013.2,  176.8], ["M9",  1013.2,  180.0], ["M9",  1013.2,  183.2], ["M9",  1013.2,  186.4], ["M9",  1013.2,  189.6],
  ["M9",  1063.2,   26.8], ["M9",  1063.2,   30.0], ["M9",  1063.2,   33.2], ["M9",  1063.2,   36.4], ["M9",  1063.2,   39.6],
  ["M9",  1063.2,   76.8], ["M9",  1063.2,   80.0], ["M9",  1063.2,   83.2], ["M9",  1063.2,   86.4], ["M9",  1063.2,   89.6],
  ["M9",  1063.2,  126.8], ["M9",  1063.2,  130.0], ["M9",  1063.2,  133.2], ["M9",  1063.2,  136.4], ["M9",  1063.2,  139.6],
  ["M9",  1063.2,  176.8], ["M9",  1063.2,  180.0], ["M9",  1063.2,  183.2], ["M9",  1063.2,  186.4], ["M9",  1063.2,  189.6],
  ["M9",  1113.2,   26.8], ["M9",  1113.2,   30.0], ["M9",  1113.2,   33.2], ["M9",  1113.2,   36.4], ["M9",  1113.2,   39.6],
  ["M9",  1113.2,   76.8], ["M9",  1113.2,   80.0], ["M9",  1113.2,   83.2], ["M9",  1113.2,   86.4], ["M9",  1113.2,   89.6],
  ["M9",  1113.2,  126.8], ["M9",  1113.2,  130.0], ["M9",  1113.2,  133.2], ["M9",  1113.2,  136.4], ["M9",  1113.2,  139.6],
  ["M9",  1113.2,  176.8], ["M9",  1113.2,  180.0], ["M9",  1113.2,  183.2], ["M9",  1113.2,  186.4], ["M9",  1113.2,  189.6],
  ["M9",  1163.2,   26.8], ["M9",  1163.2,   30.0], ["M9",  1163.2,   33.2], ["M9",  1163.2,   36.4], ["M9",  1163.2,   39.6],
  ["M9",  1163.2,   76.8], ["M9",  1163.2,   80.0], ["M9",  1163.2,   83.2], ["M9",  1163.2,   86.4], ["M9",  1163.2,   89.6],
  ["M9",  1163.2,  126.8], ["M9",  1163.2,  130.0], ["M9",  1163.2,  133.2], ["M9",  1163.2,  136.4], ["M9",  1163.2,  139.6],
  ["M9",  1163.2,  176.8], ["M9",  1163.2,  180.0], ["M9",  1163.2,  183.2], ["M9",  1163.2,  186.4], ["M9",  1163.2,  189.6],
  ["M9",  1213.2,   26.8], ["M9",  1213.2,   30.0], ["M9",  1213.2,   33.2], ["M9",  1213.2,   36.4], ["M9",  1213.2,   39.6],
  ["M9",  1213.2,   76.8], ["M9",  1213.2,   80.0], ["M9",  1213.2,   83.2], ["M9",  1213.2,   86.4], ["M9",  1213.2,   89.6],
  ["M9",  1213.2,  126.8], ["M9",  1213.2,  130.0], ["M9",  1213.2,  133.2], ["M9",  1213.2,  136.4], ["M9",  1213.2,  139.6],
  ["M9",  1213.2,  176.8], ["M9",  1213.2,  180.0], ["M9",  1213.2,  183.2], ["M9",  1213.2,  186.4], ["M9",  1213.2,  189.6],
  ["M9",  1263.2,   26.8], ["M9",  1263.2,   30.0], ["M9",  1263.2,   33.2], ["M9",  1263.2,   36.4], ["M9",  1263.2,   39.6],
  ["M9",  1263.2,   76.8], ["M9",  1263.2,   80.0], ["M9",  1263.2,   83.2], ["M9",  1263.2,   86.4], ["M9",  1263.2,   89.6],
  ["M9",  1263.2,  126.8], ["M9",  1263.2,  130.0], ["M9",  1263.2,  133.2], ["M9",  1263.2,  136.4], ["M9",  1263.2,  139.6],
  ["M9",  1263.2,  176.8], ["M9",  1263.2,  180.0], ["M9",  1263.2,  183.2], ["M9",  1263.2,  186.4], ["M9",  1263.2,  189.6],
  ["M9",  1313.2,   26.8], ["M9",  1313.2,   30.0], ["M9",  1313.2,   33.2], ["M9",  1313.2,   36.4], ["M9",  1313.2,   39.6],
  ["M9",  1313.2,   76.8], ["M9",  1313.2,   80.0], ["M9",  1313.2,   83.2], ["M9",  1313.2,   86.4], ["M9",  1313.2,   89.6],
  ["M9",  1313.2,  126.8], ["M9",  1313.2,  130.0], ["M9",  1313.2,  133.2], ["M9",  1313.2,  136.4], ["M9",  1313.2,  139.6],
  ["M9",  1313.2,  176.8], ["M9",  1313.2,  180.0], ["M9",  1313.2,  183.2], ["M9",  1313.2,  186.4], ["M9",  1313.2,  189.6],
  ["M9",  1363.2,   26.8], ["M9",  1363.2,   30.0], ["M9",  1363.2,   33.2], ["M9",  1363.2,   36.4], ["M9",  1363.2,   39.6],
  ["M9",  1363.2,   76.8], ["M9",  1363.2,   80.0], ["M9",  1363.2,   83.2], ["M9",  1363.2,   86.4], ["M9",  1363.2,   89.6],
  ["M9",  1363.2,  126.8], ["M9",  1363.2,  130.0], ["M9",  1363.2,  133.2], ["M9",  1363.2,  136.4], ["M9",  1363.2,  139.6],
  ["M9",  1363.2,  176.8], ["M9",  1363.2,  180.0], ["M9",  1363.2,  183.2], ["M9",  1363.2,  186.4], ["M9",  1363.2,  189.6],
  ["M9",  1413.2,   26.8], ["M9",  1413.2,   30.0], ["M9",  1413.2,   33.2], ["M9",  1413.2,   36.4], ["M9",  1413.2,   39.6],
  ["M9",  1413.2,   76.8], ["M9",  1413.2,   80.0], ["M9",  1413.2,   83.2], ["M9",  1413.2,   86.4], ["M9",  1413.2,   89.6],
  ["M9",  1413.2,  126.8], ["M9",  1413.2,  130.0], ["M9",  1413.2,  133.2], ["M9",  1413.2,  136.4], ["M9",  1413.2,  139.6],
  ["M9",  1413.2,  176.8], ["M9",  1413.2,  180.0], ["M9",  1413.2,  183.2], ["M9",  1413.2,  186.4], ["M9",  1413.2,  189.6],
]
sources.VSS = [
  ["M9",    35.0,   48.6], ["M9",    35.0,   51.8], ["M9",    35.0,   55.0], ["M9",    35.0,   58.2], ["M9",    35.0,   61.4],
  ["M9",    35.0,   98.6], ["M9",    35.0,  101.8], ["M9",    35.0,  105.0], ["M9",    35.0,  108.2], ["M9",    35.0,  111.4],
  ["M9",    35.0,  148.6], ["M9",    35.0,  151.8], ["M9",    35.0,  155.0], ["M9",    35.0,  158.2], ["M9",    35.0,  161.4],
  ["M9",    35.0,  198.6], ["M9",    35.0,  201.8], ["M9",    35.0,  205.0], ["M9",    35.0,  208.2], ["M9",    35.0,  211.4],
  ["M9",    85.0,   48.6], ["M9",    85.0,   51.8], ["M9",    85.0,   55.0], ["M9",    85.0,   58.2], ["M9",    85.0,   61.4],
  ["M9",    85.0,   98.6], ["M9",    85.0,  101.8], ["M9",    85.0,  105.0], ["M9",    85.0,  108.2], ["M9",    85.0,  111.4],
  ["M9",    85.0,  148.6], ["M9",    85.0,  151.8], ["M9",    85.0,  155.0], ["M9",    85.0,  158.2], ["M9",    85.0,  161.4],
  ["M9",    85.0,  198.6], ["M9",    85.0,  201.8], ["M9",    85.0,  205.0], ["M9",    85.0,  208.2], ["M9",    85.0,  211.4],
  ["M9",   135.0,   48.6], ["M9",   135.0,   51.8], ["M9",   135.0,   55.0], ["M9",   135.0,   58.2], ["M9",   135.0,   61.4],
  ["M9",   135.0,   98.6], ["M9",   135.0,  101.8], ["M9",   135.0,  105.0], ["M9",   135.0,  108.2], ["M9",   135.0,  111.4],
  ["M9",   135.0,  148.6], ["M9",   135.0,  151.8], ["M9",   135.0,  155.0], ["M9",   135.0,  158.2], ["M9",   135.0,  161.4],
  ["M9",   135.0,  198.6], ["M9",   135.0,  201.8], ["M9",   135.0,  205.0], ["M9",   135.0,  208.2], ["M9",   135.0,  211.4],
  ["M9",   185.0,   48.6], ["M9",   185.0,   51.8], ["M9",   185.0,   55.0], ["M9",   185.0,   58.2], ["M9",   185.0,   61.4],
  ["M9",   185.0,   98.6], ["M9",   185.0,  101.8], ["M9",   185.0,  105.0], ["M9",   185.0,  108.2], ["M9",   185.0,  111.4],
  ["M9",   185.0,  148.6], ["M9",   185.0,  151.8], ["M9",   185.0,  155.0], ["M9",   185.0,  158.2], ["M9",   185.0,  161.4],
  ["M9",   185.0,  198.6], ["M9",   185.0,  201.8], ["M9",   185.0,  205.0], ["M9",   185.0,  208.2], ["M9",   185.0,  211.4],
  ["M9",   235.0,   48.6], ["M9",   235.0,   51.8], ["M9",   235.0,   55.0], ["M9",   235.0,   58.2], ["M9",   235.0,   61.4],
  ["M9",   235.0,   98.6], ["M9",   235.0,  101.8], ["M9",   235.0,  105.0], ["M9",   235.0,  108.2], ["M9",   235.0,  111.4],
  ["M9",   235.0,  148.6], ["M9",   235.0,  151.8], ["M9",   235.0,  155.0], ["M9",   235.0,  158.2], ["M9",   235.0,  161.4],
  ["M9",   235.0,  198.6], ["M9",   235.0,  201.8], ["M9",   235.0,  205.0], ["M9",   235.0,  208.2], ["M9",   235.0,  211.4],
  ["M9",   285.0,   48.6], ["M9",   285.0,   51.8], ["M9",   285.0,   55.0], ["M9",   285.0,   58.2], ["M9",   285.0,   61.4],
  ["M9",   285.0,   98.6], ["M9",   285.0,  101.8], ["M9",   285.0,  105.0], ["M9",   285.0,  108.2], ["M9",   285.0,  111.4],
  ["M9",   285.0,  148.6], ["M9",   285.0,  151.8], ["M9",   285.0,  155.0], ["M9",   285.0,  158.2], ["M9",   285.0,  161.4],
  ["M9",   285.0,  198.6], ["M9",   285.0,  201.8], ["M9",   285.0,  205.0], ["M9",   285.0,  208.2], ["M9",   285.0,  211.4],
  ["M9",   335.0,   48.6], ["M9",   335.0,   51.8], ["M9",   335.0,   55.0], ["M9",   335.0,   58.2], ["M9",   335.0,   61.4],
  ["M9",   335.0,   98.6], ["M9",   335.0,  101.8], ["M9",   335.0,  105.0], ["M9",   335.0,  108.2], ["M9",   335.0,  111.4],
  ["M9",   335.0,  148.6], ["M9",   335.0,  151.8], ["M9",   335.0,  155.0], ["M9",   335.0,  158.2], ["M9",   335.0,  161.4],
  ["M9",   335.0,  198.6], ["M9",   335.0,  201.8], ["M9",   335.0,  205.0], ["M9",   335.0,  208.2], ["M9",   335.0,  211.4],
  ["M9",   385.0,   48.6], ["M9",   385.0,   51.8], ["M9",   385.0,   55.0], ["M9",   385.0,   58.2], ["M9",   385.0,   61.4],
  ["M9",   385.0,   98.6], ["M9",   385.0,  101.8], ["M9",   385.0,  105.0], ["M9",   385.0,  108.2], ["M9",   385.0,  111.4],
  ["M9",   385.0,  148.6], ["M9",   385.0,  151.8], ["M9",   385.0,  155.0], ["M9",   385.0,  158.2], ["M9",   385.0,  161.4],
  ["M9",   385.0,  198.6], ["M9",   385.0,  201.8], ["M9",   385.0,  205.0], ["M9",   385.0,  208.2], ["M9",   385.0,  211.4],
  ["M9",   435.0,   48.6], ["M9",   435.0,   51.8], ["M9",   435.0,   55.0], ["M9",   435.0,   58.2], ["M9",   435.0,   61.4],
  ["M9",   435.0,   98.6], ["M9",   435.0,  101.8], ["M9",   435.0,  105.0], ["M9",   435.0,  108.2], ["M9",   435.0,  111.4],
  ["M9",   435.0,  148.6], ["M9",   435.0,  151.8], ["M9",   435.0,  155.0], ["M9",   435.0,  158.2], ["M9",   435.0,  161.4],
  ["M9",   435.0,  198.6], ["M9",   435.0,  201.8], ["M9",   435.0,  205.0], ["M9",   435.0,  208.2], ["M9",   435.0,  211.4],
  ["M9",   485.0,   48.6], ["M9",   485.0,   51.8], ["M9",   485.0,   55.0], ["M9",   485.0,   58.2], ["M9",   485.0,   61.4],
  ["M9",   485.0,   98.6], ["M9",   485.0,  101.8], ["M9",   485.0,  105.0], ["M9",   485.0,  108.2], ["M9",   485.0,  111.4],
  ["M9",   485.0,  148.6], ["M9",   485.0,  151.8], ["M9",   485.0,  155.0], ["M9",   485.0,  158.2], ["M9",   485.0,  161.4],
  ["M9",   485.0,  198.6], ["M9",   485.0,  201.8], ["M9",   485.0,  205.0], ["M9",   485.0,  208.2], ["M9",   485.0,  211.4],
  ["M9",   535.0,   48.6], ["M9",   535.0,   51.8], ["M9",   535.0,   55.0], ["M9",   535.0,   58.2], ["M9",   535.0,   61.4],
  ["M9",   535.0,   98.6], ["M9",   535.0,  101.8], ["M9",   535.0,  105.0], ["M9",   535.0,  108.2], ["M9",   535.0,  111.4],
  ["M9",   535.0,  148.6], ["M9",   535.0,  151.8], ["M9",   535.0,  155.0], ["M9",   535.0,  158.2], ["M9",   535.0,  161.4],
  ["M9",   535.0,  198.6], ["M9",   535.0,  201.8], ["M9",   535.0,  205.0], ["M9",   535.0,  208.2], ["M9",   535.0,  211.4],
  ["M9",   585.0,   48.6], ["M9",   585.0,   51.8], ["M9",   585.0,   55.0], ["M9",   585.0,   58.2], ["M9",   585.0,   61.4],
  ["M9",   585.0,   98.6], ["M9",   585.0,  101.8], ["M9",   585.0,  105.0], ["M9",   585.0,  108.2], ["M9",   585.0,  111.4],
  ["M9",   585.0,  148.6], ["M9",   585.0,  151.8], ["M9",   585.0,  155.0], ["M9",   585.0,  158.2], ["M9",   585.0,  161.4],
  ["M9",   585.0,  198.6], ["M9",   585.0,  201.8], ["M9",   585.0,  205.0], ["M9",   585.0,  208.2], ["M9",   585.0,  211.4],
  ["M9",   635.0,   48.6], ["M9",   635.0,   51.8], ["M9",   635.0,   55.0], ["M9",   635.0,   58.2], ["M9",   635.0,   61.4],
  ["M9",   635.0,   98.6], ["M9",   635.0,  101.8], ["M9",   635.0,  105.0], ["M9",   635.0,  108.2], ["M9",   635.0,  111.4],
  ["M9",   635.0,  148.6], ["M9",   635.0,  151.8], ["M9",   635.0,  155.0], ["M9",   635.0,  158.2], ["M9",   635.0,  161.4],
  ["M9",   635.0,  198.6], ["M9",   635.0,  201.8], ["M9",   635.0,  205.0], ["M9",   635.0,  208.2], ["M9",   635.0,  211.4],
  ["M9",   685.0,   48.6], ["M9",   685.0,   51.8], ["M9",   685.0,   55.0], ["M9",   685.0,   58.2], ["M9",   685.0,   61.4],
  ["M9",   685.0,   98.6], ["M9",   685.0,  101.8], ["M9",   685.0,  105.0], ["M9",   685.0,  108.2], ["M9",   685.0,  111.4],
  ["M9",   685.0,  148.6], ["M9",   685.0,  151.8], ["M9",   685.0,  155.0], ["M9",   685.0,  158.2], ["M9",   685.0,  161.4],
  ["M9",   685.0,  198.6], ["M9",   685.0,  201.8], ["M9",   685.0,  205.0], ["M9",   685.0,  208.2], ["M9",   685.0,  211.4],
  ["M9",   735.0,   48.6], ["M9",   735.0,   51.8], ["M9",   735.0,   55.0], ["M9",   735.0,   58.2], ["M9",   735.0,   61.4],
  ["M9",   735.0,   98.6], ["M9",   735.0,  101.8], ["M9",   735.0,  105.0], ["M9",   735.0,  108.2], ["M9",   735.0,  111.4],
  ["M9",   735.0,  148.6], ["M9",   735.0,  151.8], ["M9",   735.0,  155.0], ["M9",   735.0,  158.2], ["M9",   735.0,  161.4],
  ["M9",   735.0,  198.6], ["M9",   735.0,  201.8], ["M9",   735.0,  205.0], ["M9",   735.0,  208.2], ["M9",   735.0,  211.4],
  ["M9",   785.0,   48.6], ["M9",   785.0,   51.8], ["M9",   785.0,   55.0], ["M9",   785.0,   58.2], ["M9",   785.0,   61.4],
  ["M9",   785.0,   98.6], ["M9",   785.0,  101.8], ["M9",   785.0,  105.0], ["M9",   785.0,  108.2], ["M9",   785.0,  111.4],
  ["M9",   785.0,  148.6], ["M9",   785.0,  151.8], ["M9",   785.0,  155.0], ["M9",   785.0,  158.2], ["M9",   785.0,  161.4],
  ["M9",   785.0,  198.6], ["M9",   785.0,  201.8], ["M9",   785.0,  205.0], ["M9",   785.0,  208.2], ["M9",   785.0,  211.4],
  ["M9",   835.0,   48.6], ["M9",   835.0,   51.8], ["M9",   835.0,   55.0], ["M9",   835.0,   58.2], ["M9",   835.0,   61.4],
  ["M9",   835.0,   98.6], ["M9",   835.0,  101.8], ["M9",   835.0,  105.0], ["M9",   835.0,  108.2], ["M9",   835.0,  111.4],
  ["M9",   835.0,  148.6], ["M9",   835.0,  151.8], ["M9",   835.0,  155.0], ["M9",   835.0,  158.2], ["M9",   835.0,  161.4],
  ["M9",   835.0,  198.6], ["M9",   835.0,  201.8], ["M9",   835.0,  205.0], ["M9",   835.0,  208.2], ["M9",   835.0,  211.4],
  ["M9",   885.0,   48.6], ["M9",   885.0,   51.8], ["M9",   885.0,   55.0], ["M9",   885.0,   58.2], ["M9",   885.0,   61.4],
  ["M9",   885.0,   98.6], ["M9",   885.0,  101.8], ["M9",   885.0,  105.0], ["M9",   885.0,  108.2], ["M9",   885.0,  111.4],
  ["M9",   885.0,  148.6], ["M9",   885.0,  151.8], ["M9",   885.0,  155.0], ["M9",   885.0,  158.2], ["M9",   885.0,  161.4],
  ["M9",   885.0,  198.6], ["M9",   885.0,  201.8], ["M9",   885.0,  205.0], ["M9",   885.0,  208.2], ["M9",   885.0,  211.4],
  ["M9",   935.0,   48.6], ["M9",   935.0,   51.8], ["M9",   935.0,   55.0], ["M9",   935.0,   58.2], ["M9",   935.0,   61.4],
  ["M9",   935.0,   98.6], ["M9",   935.0,  101.8], ["M9",   935.0,  105.0], ["M9",   935.0,  108.2], ["M9",   935.0,  111.4],
  ["M9",   935.0,  148.6], ["M9",   935.0,  151.8], ["M9",   935.0,  155.0], ["M9",   935.0,  158.2], ["M9",   935.0,  161.4],
  ["M9",   935.0,  198.6], ["M9",   935.0,  201.8], ["M9",   935.0,  205.0], ["M9",   935.0,  208.2], ["M9",   935.0,  211.4],
  ["M9",   985.0,   48.6], ["M9",   985.0,   51.8], ["M9",   985.0,   55.0], ["M9",   985.0,   58.2], ["M9",   985.0,   61.4],
  ["M9",   985.0,   98.6], ["M9",   985.0,  101.8], ["M9",   985.0,  105.0], ["M9",   985.0,  108.2], ["M9",   985.0,  111.4],
  ["M9",   985.0,  148.6], ["M9",   985.0,  151.8], ["M9",   985.0,  155.0], ["M9",   985.0,  158.2], ["M9",   985.0,  161.4],
  ["M9",   985.0,  198.6], ["M9",   985.0,  201.8], ["M9",   985.0,  205.0], ["M9",   985.0,  208.2], ["M9",   985.0,  211.4],
  ["M9",  1035.0,   48.6], ["M9",  1035.0,   51.8], ["M9",  1035.0,   55.0], ["M9",  1035.0,   58.2], ["M9",  1035.0,   61.4],
  ["M9",  1035.0,   98.6], ["M9",  1035.0,  101.8], ["M9",  1035.0,  105.0], ["M9",  1035.0,  108.2], ["M9",  1035.0,  111.4],
  ["M9",  1035.0,  148.6], ["M9",  1035.0,  151.8], ["M9",  1035.0,  155.0], ["M9",  1035.0,  158.2], ["M9",  1035.0,  161.4],
  ["M9",  1035.0,  198.6], ["M9",  1035.0,  201.8], ["M9",  1035.0,  205.0], ["M9",  1035.0,  208.2], ["M9",  1035.0,  211.4],
  ["M9",  1085.0,   48.6], ["M9",  1085.0,   51.8], ["M9",  1085.0,   55.0], ["M9",  1085.0,   58.2], ["M9",  1085.0,   61.4],
  ["M9",  1085.0,   98.6], ["M9",  1085.0,  101.8], ["M9",  1085.0,  105.0], ["M9",  1085.0,  108.2], ["M9",  1085.0,  111.4],
  ["M9",  1085.0,  148.6], ["M9",  1085.0,  151.8], ["M9",  1085.0,  155.0], ["M9",  1085.0,  158.2], ["M9",  1085.0,  161.4],
  ["M9",  1085.0,  198.6], ["M9",  1085.0,  201.8], ["M9",  1085.0,  205.0], ["M9",  1085.0,  208.2], ["M9",  1085.0,  211.4],
  ["M9",  1135.0,   48.6], ["M9",  1135.0,   51.8], ["M9",  1135.0,   55.0], ["M9",  1135.0,   58.2], ["M9",  1135.0,   61.4],
  ["M9",  1135.0,   98.6], ["M9",  1135.0,  101.8], ["M9",  1135.0,  105.0], ["M9",  1135.0,  108.2], ["M9",  1135.0,  111.4],
  ["M9",  1135.0,  148.6], ["M9",  1135.0,  151.8], ["M9",  1135.0,  155.0], ["M9",  1135.0,  158.2], ["M9",  1135.0,  161.4],
  ["M9",  1135.0,  198.6], ["M9",  1135.0,  201.8], ["M9",  1135.0,  205.0], ["M9",  1135.0,  208.2], ["M9",  1135.0,  211.4],
  ["M9",  1185.0,   48.6], ["M9",  1185.0,   51.8], ["M9",  1185.0,   55.0], ["M9",  1185.0,   58.2], ["M9",  1185.0,   61.4],
  ["M9",  1185.0,   98.6], ["M9",  1185.0,  101.8], ["M9",  1185.0,  105.0], ["M9",  1185.0,  108.2], ["M9",  1185.0,  111.4],
  ["M9",  1185.0,  148.6], ["M9",  1185.0,  151.8], ["M9",  1185.0,  155.0], ["M9",  1185.0,  158.2], ["M9",  1185.0,  161.4],
  ["M9",  1185.0,  198.6], ["M9",  1185.0,  201.8], ["M9",  1185.0,  205.0], ["M9",  1185.0,  208.2], ["M9",  1185.0,  211.4],
  ["M9",  1235.0,   48.6], ["M9",  1235.0,   51.8], ["M9",  1235.0,   55.0], ["M9",  1235.0,   58.2], ["M9",  1235.0,   61.4],
  ["M9",  1235.0,   98.6], ["M9",  1235.0,  101.8], ["M9",  1235.0,  105.0], ["M9",  1235.0,  108.2], ["M9",  1235.0,  111.4],
  ["M9",  1235.0,  148.6], ["M9",  1235.0,  151.8], ["M9",  1235.0,  155.0], ["M9",  1235.0,  158.2], ["M9",  1235.0,  161.4],
  ["M9",  1235.0,  198.6], ["M9",  1235.0,  201.8], ["M9",  1235.0,  205.0], ["M9",  1235.0,  208.2], ["M9",  1235.0,  211.4],
  ["M9",  1285.0,   48.6], ["M9",  1285.0,   51.8], ["M9",  1285.0,   55.0], ["M9",  1285.0,   58.2], ["M9",  1285.0,   61.4],
  ["M9",  1285.0,   98.6], ["M9",  1285.0,  101.8], ["M9",  1285.0,  105.0], ["M9",  1285.0,  108.2], ["M9",  1285.0,  111.4],
  ["M9",  1285.0,  148.6], ["M9",  1285.0,  151.8], ["M9",  1285.0,  155.0], ["M9",  1285.0,  158.2], ["M9",  1285.0,  161.4],
  ["M9",  1285.0,  198.6], ["M9",  1285.0,  201.8], ["M9",  1285.0,  205.0], ["M9",  1285.0,  208.2], ["M9",  1285.0,  211.4],
  ["M9",  1335.0,   48.6], ["M9",  1335.0,   51.8], ["M9",  1335.0,   55.0], ["M9",  1335.0,   58.2], ["M9",  1335.0,   61.4],
  ["M9",  1335.0,   98.6], ["M9",  1335.0,  101.8], ["M9",  1335.0,  105.0], ["M9",  1335.0,  108.2], ["M9",  1335.0,  111.4],
  ["M9",  1335.0,  148.6], ["M9",  1335.0,  151.8], ["M9",  1335.0,  155.0], ["M9",  1335.0,  158.2], ["M9",  1335.0,  161.4],
  ["M9",  1335.0,  198.6], ["M9",  1335.0,  201.8], ["M9",  1335.0,  205.0], ["M9",  1335.0,  208.2], ["M9",  1335.0,  211.4],
  ["M9",  1385.0,   48.6], ["M9",  1385.0,   51.8], ["M9",  1385.0,   55.0], ["M9",  1385.0,   58.2], ["M9",  1385.0,   61.4],
  ["M9",  1385.0,   98.6], ["M9",  1385.0,  101.8], ["M9",  1385.0,  105.0], ["M9",  1385.0,  108.2], ["M9",  1385.0,  111.4],
  ["M9",  1385.0,  148.6], ["M9",  1385.0,  151.8], ["M9",  1385.0,  155.0], ["M9",  1385.0,  158.2], ["M9",  1385.0,  161.4],
  ["M9",  1385.0,  198.6], ["M9",  1385.0,  201.8], ["M9",  1385.0,  205.0], ["M9",  1385.0,  208.2], ["M9",  1385.0,  211.4],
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
reason = "the clk side changes the response only as acknowledge rises and keeps it through rst_n, and the pclk side reads it only after the synchronized acknowledge, never across a reset of the clk side, which resets the pclk side of the bridge too"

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
names  = ["axi_rlast"]
reason = "every burst has four beats, and the bank counts the beats of a fill itself"

# ----- frozen outline ------------------------------------------

# The specification's 6:1 strip at the height of the strips and the
# partitions' 52% outline: the north strip was raised from 59.4 to 70.2 um
# after RTL freeze, because the switch's global route overflowed the lower
# strip (run pnr-top-6), and the die was widened from 1,283.904 um to six
# times that height, rounded up to the partitions' 1.728 um grid, the
# width going to the hub
[[goal]]
figure = "die_width_um"
min    = 1432.512
max    = 1432.512

[[goal]]
figure = "die_height_um"
min    = 238.68
max    = 238.68
