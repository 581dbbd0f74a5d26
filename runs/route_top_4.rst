.. ---------------------------------------------------------------
.. route_top_4.rst  Top route with the partition's pins reachable
.. ---------------------------------------------------------------

=====================================================
Run route-top-4: top to GDS with reachable pins
=====================================================

1. Flow
=======

``make final-top`` (commit 2d2e60e) took the top from its floorplan to
``final.gds`` on eight threads in 13 minutes, with the partition's
abstract clipped to its outline on M3 and up and the pins moved clear of
every supply shape in the power stage (143 pins). The detailed router
converged in 12 rounds and left 12 markers; the final stage's fill added
none.

2. Results
==========

The following table gives the figures at SS (setup) and FF (hold). Up to
the tree they are placement estimates, in the route stage global-route
estimates, and after it extractions.

======================== ============ ============ ========== =================
Stage                    WNS          TNS          Hold (FF)  Overflow, markers
======================== ============ ============ ========== =================
repair (placement)       -157.7 ps    -13.0 ns     --         9,297 tracks
clock tree               -196.8 ps    -6.0 ns      +7.2 ps    --
route, global            -339.7 ps    -125.0 ns    +7.6 ps    506 tracks
route, detailed          --           --           --         12 markers
final, flow extraction   -324.6 ps    -60.0 ns     -7.6 ps    12 markers
sign-off extraction      -374.6 ps    -50.4 ns     -26.3 ps   --
======================== ============ ============ ========== =================

The tree gives the partitions' pins 658 to 681 ps and the partitions add
216 to 259 ps, so their registers stand 37 ps before the mean of the top's
969 ps; the 3,600 port registers of ``clk`` lie within -2.7 and +10.6 ps
of theirs. The reset-gated outputs meet their 646 ps bound by 21 ps.

3. Worst paths
==============

At sign-off 730 of 20,485 endpoints miss setup at SS. The worst lead from
station 2's error entries and status counters to the relay's error
payload (-374 ps), and from the banks' response buffers to core 0's
response stage (-243 ps in the flow's extraction). The error path runs
about 250 um from station 2 to the relay through ten x2 and x3 repair
buffers of 50 to 85 ps each, which the placement-time repair chose for
wires that the router then laid on M2 and M4. Hold misses by 26.3 ps at
FF on 132 endpoints, the worst an ``axi_rdata`` input to its fill
register in the hub.

4. ECO trial
============

A repair of this routed layout on the sign-off parasitics
(``flow/eco.tcl``, run in a scratch folder on three threads) resized 454
cells and brought setup from -374.4 to -119.5 ps on those parasitics; with
a hold margin of 2 ps it then added 7,682 hold buffers for 495 endpoints.
The incremental route of the 12,094 touched nets ended with 59 markers,
and the flow's extraction refused the repaired layout. The stage now keeps
no hold margin.

5. Sign-off run
===============

The whole sign-off run of this layout (``make signoff-top`` on 12 cores)
was killed by the machine when memory ran out, after 120 minutes, with 584
of 620 design-rule windows checked and the routing, levels and goals checks
not reported. Up to then lock, size, design, bench, placement, grid,
coverage, gate simulation, macros, electrical, parasitics, corners,
mutants, power, crossings and LVS passed (the last six with stale pending
rows, now removed). The structure check failed on the lockup latches, the
line-aligned AXI constants and eight unread inputs, which the configuration
now lists with their reasons. Setup missed by 374.6 ps at SS (730 of 20,485
endpoints), hold by 26.3 ps at FF. The constraint audit, which the sdc,
exceptions, constrained and clocks checks share, had not ended after its
hour; its log repeats that clk and pclk have no common period.

Static drop read 4.07% on VDD (28.5 mV, in bank 2) and 10.47% on VSS
(73.3 mV, at the writeback buffer's register file), against 2%. Binned by
100 um of x, the VSS drop is 43 to 73 mV across the whole die where VDD's
is 5 to 29 mV, so some layer of the VSS stack is joined more weakly than
VDD's; which one was not found.

6. Not checked
==============

The flow's own extraction finds no rules file for the kit and reads the
worst setup slack 50 ps better than sign-off's. The killed run wrote no
figures to ``runs/signoff.csv``; its misses stand in ``signoff/pending``.
