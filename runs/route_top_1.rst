.. ---------------------------------------------------------------
.. route_top_1.rst  First top pass through tree, route and GDS
.. ---------------------------------------------------------------

=====================================================
Run route-top-1: top clock tree, route, final and GDS
=====================================================

1. Starting point
=================

The top was synthesized again from the RTL of commit dab1002 with the routed
partition's slow view as its black box (45,238 cells, 17,853 flip-flops, 110
clock gates) and placed with the floorplan and constraints of that commit
(the pnr-top-3j floorplan). The partition is the routed one of the same
commit, with its views from ``build/l2c_bank/abstract``. The pass was run
to measure the stages after placement, so the top's timing and congestion
were taken as they came. Placement ended at WNS -945.0 ps and TNS -201.6 ns
at SS, with 15,525 tracks of overflow in the repair stage's global route.

2. Clock tree
=============

The trunk has 7 BUFx16f from the west ``clk`` pin up the hub's channel at
x = 20 um to the centre tap at (680.8, 189.0) um. The partitions' insertion
delay is the ``max_clock_tree_path`` and ``min_clock_tree_path`` arc of pin
``clk`` in ``l2c_bank.lib`` and ``l2c_bank_fast.lib``, read at the slew that
each partition pin has after the tree (10 to 11 ps): 216 to 258 ps at SS and
131 to 161 ps at FF.

**Cause.** In the first tree the registers of ``clk`` spread over 604 ps and
the port registers over 328 ps. The unit regions of the floorplan keep every
cell that is not a member out, so the detailed placement after the trunk
moved the centre tap 116 um east to the switch box's edge (797.1 um) and
the first trunk buffers out of the hub, and the tree's own buffers stood
outside the boxes of the registers that they clock. The builder also
reported that it held back 60 ps of the 30 ps skew bound for cells and
routing, so it spent skew on timing.

**Fix.** The tree stage releases the regions after reading the placed
database, and the skew bound is 70 ps. The following table compares the
two trees at SS on placement estimates. The first tree's arrivals were read
at the falling edge and the kept tree's at the rising edge, so only the
spreads compare exactly.

================================== ============== ==============
Figure                             First tree     Kept tree
================================== ============== ==============
Centre tap (um)                    797.1, 189.3   680.8, 189.0
Partition pin latency (ps)         987 to 1,099   708 to 748
Partition pin plus insertion (ps)  1,245 to 1,359 966 to 1,006
clk registers, mean (ps)           1,486          1,024
clk registers around the mean (ps) -239 to +365   -87 to +115
Partitions against register mean   -179           -37
clk port registers (ps)            -96 to +231    -3.0 to +11.3
pclk port registers (ps)           -8.7 to +13.0  -0.7 to +0.7
Main tree depth (buffers)          12 to 21       12 to 21
================================== ============== ==============

The 3,600 port registers of ``clk`` now lie within 15 ps, inside sign-off's
spread. The partitions' registers arrive 37 ps before the mean of the top's,
and the registers behind clock gates account for most of the -87 to +115 ps.
After the tree and repair the stage reports WNS -1,185.3 ps, TNS -57.5 ns and
a hold WNS of +7.9 ps over both modes and corners.

3. Route
========

The global route overflowed, so the top's route accepts overflow with the
reason in ``TOP_ROUTE_CONGESTION`` and stops detailed routing after 30
minutes (``TOP_ROUTE_TIME_LIMIT``). The pin check found 111 top pins within
one track of an M5 or M6 strap (the APB and AXI pins on the hub's edges
first), which the floorplan places. They are listed in
``reports/crowded_pins.rpt`` and accepted for this pass by
``TOP_ROUTE_CROWDED``.

With the route stage's layer adjustments (M2 32%, M3 to M7 23 to 25%) the
global route ended at 123,602 tracks of overflow, against 15,525 at full
capacity in the repair stage. The electrical repair on the global routes then
added 31,985 buffers on 30,552 nets, most on nets into or over the partitions,
and setup fell to -2,553 ps. Detailed routing went from 393,231 violations
after its first pass to 223,959 after six and stopped at its time limit. The
stage's count report and the router's report begin as follows.

.. code-block:: text

   router_violations 235168
   antenna_violations 0

   violation type: Corner Spacing
           srcs: net:net27415 net:net41883
           bbox = (6.8630, 3.3660) - (6.8710, 3.3840) on Layer M2

The markers are 82,562 shorts, 70,086 end-of-line keep-outs, 29,196
end-of-line spacings, 21,569 cut spacings and 31,755 of other kinds. By
region, 173,056 lie in the north strip, 52,843 in the south strip and 9,269
in the bank row, on M2 (66,962), M4 (65,125) and M6 (38,325) first.

4. Final and GDS
================

Decap cells added five markers, so the gaps took plain fillers, and the
router's checker counted 235,154 markers after fill. Extraction refused the
layout for its 39,784 shorts and opens, so no SPEF was written and the
final timing rests on placement estimates. The GDS was written with the
partition's GDS as the macro of the four ``l2c_bank`` instances.

The following table gives the stage figures at SS for setup and at FF for
hold, both modes. Overflow is in tracks, and the area holds cells and macros.

========== ========= ========== ========= =========== ========= ==========
Stage      WNS (ps)  TNS (ns)   Hold (ps) Overflow    Markers   Area (um2)
========== ========= ========== ========= =========== ========= ==========
repair     -945.0    -201.6     --        15,525      --        171,111
tree       -1,185.3  -57.5      +7.9      --          --        171,113
route (GR) -2,553.3  -1,254.2   -12.3     123,602     235,168   --
final      -1,847.9  -304.2     -8.4      --          235,154   173,859
========== ========= ========== ========= =========== ========= ==========

The worst setup paths are the reset-gated ready outputs (``core1_snprsp_ready``
at -1,847.9 ps against its 646 ps bound) and the south-strip chains into the
hub end (``u_south_strip.end_wr_payload[113]`` at -1,328.8 ps). The worst hold
is -8.4 ps at ``core2_rsp_data[109]`` at FF in both modes.

The following table gives run times and peak memory on four threads.

=============== ========== ============
Step            Wall       Peak memory
=============== ========== ============
tree stage      4 min      7.7 GB
route stage     38 min     7.1 GB
final stage     3 min      4.9 GB
GDS merge       2 min      3.0 GB
timing sign-off 10 min     4.9 GB
levels sign-off 2 min      4.9 GB
=============== ========== ============

5. Sign-off
===========

The sign-off groups were run on this layout, each with its own output
folder. The following table gives their verdicts.

============ ======== ======== ==================================================
Group        Verdict  Wall     Cause
============ ======== ======== ==================================================
timing       error    9.8 min  sign-off's own SPEF of the shorted layout has a
                               net with an empty connection list, which the
                               timer cannot read (STA-1670), so slack, clocks
                               and electrical did not run
levels       fail     1.9 min  the partition's own report says FAIL (gatesim and
                               structure)
placement    pass     14.6 min 4 of 4 items
grid         pass     22.8 min 7 of 7 items, both rails joined
antenna      N/A               the kit has no antenna rules
power, ir    error    23.3 min the netlist reader stopped on ``clk_trunk_0``, a
                               trunk buffer whose output net had its name, so no
                               power and no drop per rail were computed
macros,      not done          stopped unfinished after 27 minutes to end the
routing                        pass
============ ======== ======== ==================================================

.. code-block:: text

   ERROR slack        0 of 1 items passed, 585 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 3686547, syntax error
   FAIL  levels       0 of 1 items passed, 111 s
           fail l2c_bank: build/signoff/l2c_bank/report.json says FAIL

No sign-off figure of slack, clock latency, skew or IR drop exists for this
layout, so the table in section 4 is the flow's own, on placement
estimates. The trunk's nets are now named apart from their buffers
(``clk_trunk_net_N``), which no run has tested yet. The partition's logical
netlist, and the top's, also held every filler cell, because
``-remove_cells`` finds no Liberty view of them. The final stage now removes
taps and fill from the session after the database, the DEF and the physical
netlist are written. A netlist written that way from this pass's database
holds no filler and is 13.3 MB instead of 146 MB.

6. Not checked
==============

The floorplan of this pass is the one before commit 65c876a, which moved the
reset trunks, the chain merges and the placement density (run pnr-top-4p),
so none of those changes went through these stages. No figure after the
tree rests on extracted parasitics. Timing of the top reads the partition by
its views, and flat timing across the levels was not run. The GDS was not
checked for design rules, and the scan chains, the bench and the equivalence
of the routed netlist were not run on this layout.
