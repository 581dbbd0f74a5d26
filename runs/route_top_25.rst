.. ---------------------------------------------------------------
.. route_top_25.rst  Top on the frozen partition: clock, reset, repair
.. ---------------------------------------------------------------

==================================================================
Runs route-top-25 to route-top-28: clock balance and reset gating
==================================================================

1. Starting point
=================

Route-top-25 is the committed flow (5534a7a) on the partition rebuilt at
its frozen outline (route-bank-3) and the top synthesized against that
partition's views (46,192 cells). It placed at +26.1 ps, read -167.0 ps
on the placement's global routes and -372.3 ps on the route stage's, and
its repair there ended at -186.4 ps on 682 endpoints. Its detailed route
held 6,403 markers after nine minutes, 6,357 of them in the band of the
core pins (x = 775 to 875 um, y = 200 to 238.68 um), and was stopped.

A timing session of the tree stage's layout with the global routes, at SS
alone as sign-off times it, gave the failing paths by family. The
following table lists the worst of them before the route stage's repair.

============================================================ ========= =========
Family                                                       Endpoints WNS (ps)
============================================================ ========= =========
``rst_n`` into the gated core outputs (bound 646 ps)         16        -180.4
configuration registers into bank 1's ``cfg_*`` pins         67        -149.5
``u_axi_read.fill_data`` into bank 1's ``fill_data``         18        -73.9
core inputs into the switch's input stages                   23        -79.7
============================================================ ========= =========

2. Clock balance
================

The top's tree is built from the trunk's centre tap and from the output of
each of the 110 clock gates, all in one call. The tree stage's balance
report read the port registers at 1,058.3 ps and all ``clk`` registers at
1,112.4 ps, spread -81.4 to +107.4 ps. Sorted by whether a register sits
behind a clock gate, the registers of every unit fell into two groups at SS:
free registers at 917 to 931 ps and gated ones at 1,020 to 1,043 ps (mean
976.7 ps). The gated trees are built after the free one has taken the
gates' clock pins as plain sinks, so a gate's own delay and its tree come
on top. Port registers of either kind then stand about 55 ps from the mean,
against the 58.8 ps that the clocks check allows, before routing adds its
share.

Built first, the gated trees are timed when the main tree is built, and the
main tree balances each gate's clock pin against the time behind it. The
following table gives the tree stage's balance report for each build.

============ ================== ============== ============== ===========
Run          Tree               All registers  Port registers Partitions
                                spread (ps)    spread (ps)    less mean
============ ================== ============== ============== ===========
route-top-25 one call           -81.4/+107.4   -4.8/+7.2      -51.7
                                               (mean -54.1)
route-top-26 gated trees first  -25.4/+31.7    -7.5/+28.2     +20.3
                                               (mean -5.6)
route-top-28 gated trees first  -25.2/+36.0    -14.0/+23.8    +32.9
                                               (mean -2.6)
============ ================== ============== ============== ===========

A trial with a longest distance of 100 um between tree cells raised the
main tree's latency to 589 to 861 ps and was dropped.

3. Reset gating
===============

On the 6:1 outline the farthest core port lies about 920 um from the ``rst_n``
pin at the west edge, and the assertion has 646 ps. Route-top-26 moved the
pin to the north edge above the hub's east end, with the synchronizer under
it. That cut the ``rst_n`` paths from -180.4 to -62.3 ps, but the tree now
clocks the synchronizer at the mean instead of 55 ps early, and its own
path into the gated outputs read -157.2 ps: 1,054.5 ps of launch latency
against 908.1 ps at the reference register, 52.1 ps of common-path credit,
and 446 ps over the core trunk's twelve inverters.

Two changes followed. The gating trunks are now strong buffers every 120
um (BUFx16f), with an inverter or a buffer as each leaf by polarity: the
same path crossed them in 340 ps, and ``rst_n`` into core 3's ready read
+25.3 ps on the placement's global routes. The synchronizer's release
reaches the gated core outputs while their own terms are still low, so the
constraints give that path two cycles (the falling gate comes through the
clear arcs and keeps its bound), and the testbench asserts the low terms.
The south reset trunk now runs straight down the hub's east side. The
following table gives the placement's global routes for each trial.

============ ========================================== ========= ========= ============
Run          Floorplan                                  Placed    GR WNS    GR overflow
                                                        WNS (ps)  (ps)      (edges)
============ ========================================== ========= ========= ============
route-top-25 synchronizer at the west edge              +26.1     -167.0    --
route-top-26 synchronizer at the hub's east end         +42.2     -74.2     343
trial A      and buffer trunks, straight south trunk    +42.5     -56.5     177
trial B      A, with the core pins spread over 534 um   +52.7     -101.6    1,104
============ ========================================== ========= ========= ============

Trial B gave each core a quarter of three times the switch's width and cut
its pins into eight groups of equal count and width. The registers then
stood up to 180 um from their pins, and overflow grew sixfold, so the pins
keep their span. Trial A is route-top-28's floorplan.

4. The route stage's repair
===========================

On route-top-26 the route stage's setup repair reached -152.8 ps and was
then taken back whole (RSZ-9930, "it cost hold slack"), leaving -346.7 ps.
It had sized and removed the delay cells that the tree stage had put on the
port inputs for hold. Without buffer removal it was taken back again. With
those cells held (dont_touch) through the setup repair, the same layout
reached -111.5 ps and kept it. The route stage now holds them.

5. Route-top-28
===============

Route-top-28 is the committed flow with all of the above, on route-top-26's
netlist. The following table compares it with route-top-25 stage by stage.

=================================== ================== ==================
Figure                              route-top-25       route-top-28
=================================== ================== ==================
Placed, SS                          +26.1 ps           +42.5 ps
Placement's global routes           -167.0 ps          -56.5 ps
After the tree stage (setup, hold)  +13.0, +3.6 ps     +63.9, +2.8 ps
Tree-stage hold cells               6,054              5,744
Route stage, before its repair      -372.3 ps (2,385)  -330.5 ps (1,944)
Route stage, after setup repair     -186.4 ps (682)    -83.5 ps (270)
After hold repair and rerouting     -191.4 ps          -165.9 ps
                                    (TNS -46.9 ns)     (TNS -20.2 ns)
Overflow after the repairs          --                 1,455 edges
Router markers, third iteration     6,403              20,909
=================================== ================== ==================

The route stage's repair_design added 21,203 buffers on the nets into and
over the partitions, and its setup repair 8,283 more, in 17 minutes. The
overflow of its global route grew from 356 to 1,455 gcell edges, and the
rerouted wires took setup from -83.5 back to -165.9 ps. The detailed route
started from 57,070 violations and held 20,909 in its third iteration,
10,295 of the 10,455 that it reported in x = 775 to 875 um, y = 220 to
240 um. It was stopped there.

6. The core pins' band
======================

Every run since route-top-25 leaves its markers in the same place, under
the core pins at the middle of the switch. A census of route-top-28's tree
stage in the box x = 800 to 860 um, y = 214 to 238.68 um found the port
stages of all four cores (919 flip-flops), 489 input buffers, 1,506 hold
cells and 270 output buffers, filling 64% of the box, under 788 pins. Each
core's pins stand in their own quarter of a 267 um span, but its port
stages are drawn to the middle of the switch by the bank arbiters that
they feed, so pin wires of cores 0 and 3 cross the band lengthwise. Of
the 848 gcells that the route stage's global route left over capacity,
846 lie in the band (y = 219 to 238.68 um), 575 of them in a horizontal
direction and 415 in its top 6 um. Of the net crossings that they list,
2,439 are the ports' own nets and 21,692 the nets between the cells below
them.

Four changes were tried against it. Spreading the pins over twice the
span (trial B) raised overflow sixfold. Holding the hold cells off paths
with less than 150 ps of setup slack did not drive their number:
route-top-29, the same layout with no such margin at the tree stage, took
5,926 hold cells against 5,744 and ended the stage at +2.2 ps of setup
instead of +63.9 ps, and was stopped. Trial C gave each core's port
stages a region in the top 11.6 um of the strip under its own quarter of
the pins: it placed at -32.4 ps, read -421.6 ps (TNS -200.9 ns) on the
placement's global routes, since each stage feeds all four bank arbiters
at the middle of the switch, and ended its route stage at -1,159 ps, as a
band of its own for each core's port stages had done on an earlier
floorplan (-3.3 ns, recorded in the top's floorplan script). The band
remains open: the route stage's repair
must not add cells there, and the port stages need room near their pins.

7. Route-top-31: the band held to 35%
=====================================

The census pointed at density, not at the pins: the band is placed to the
strip's 50% and the tree stage then adds about 1,500 hold cells there. A
placement blockage of 35% over the top 20 um under the core pins (x =
695.7 to 963.2 um) leaves that room. Route-top-31 is route-top-28's
netlist and flow with that blockage alone. The following table compares
the two.

=================================== ================== ==================
Figure                              route-top-28       route-top-31
=================================== ================== ==================
Placed, SS                          +42.5 ps           +28.8 ps
Placement's global routes           -56.5 ps, 177      -58.9 ps, 1,131
                                    edges over         edges over
After the tree stage (setup, hold)  +63.9, +2.8 ps     +9.6, +1.6 ps
Route stage, after setup repair     -83.5 ps (270)     -24.3 ps (168)
After hold repair and rerouting     -165.9 ps          -3.5 ps
                                    (TNS -20.2 ns)     (TNS -4.9 ps),
                                                       hold +7.0 ps
Tightest gcell of the route stage   122%, core pins'   137%, the hub's
                                    band               south-east corner
Router markers                      20,909 (third      227 (fifth), 177
                                    iteration)         before the sixth
=================================== ================== ==================

Of the 227 markers after the fifth iteration, 223 lie at the hub's
south-east corner (x = 200 to 250 um, y = 0 to 40 um), where the south
strip's buses enter the hub end, and three in the band. The trial's
route stage ran with a 15-minute limit and was stopped in its sixth
iteration; the committed flow keeps the hour.

8. Route-top-32: the committed flow
===================================

Route-top-32 is ``make synth-top eco-top`` at commit 1a3b28a. Synthesis
with the constraints' two-cycle path gave the same netlist as before, and
every stage up to the detailed route gave route-top-31's figures. The
detailed route ran its hour and ended with 25 markers, all at the hub's
south-east corner (x = 200 to 250 um, y = 20 to 40 um), having reached 21
on the way. The final stage read, on the flow's own extraction, setup
-43.7 ps (TNS -131.6 ps) at SS and hold -2.5 ps (TNS -4.0 ps) at FF, where
route-top-22 had read -125.7 ps and -24.3 ps.

A sign-off run of its slack and clocks checks on the final layout
(``signoff run -j 4 signoff/l2c.toml -D LAYOUT=build/l2c --only
slack,clocks``) had written its timing reports, but not its verdict, when
this was written. Its functional-mode reports give these paths::

    -0.0576 u_south_strip.g_station[1].u_station.phase[1]$_SDFF_PP0_ -> u_south_strip.end_wr_payload[92]$_DFF_P_   (setup, SS)
    -0.0474 u_reset_sync.stage2$_DFF_PN0_ -> u_bank3                                                            (setup, SS)
    -0.0147 u_bank2 -> u_south_strip.g_station[2].u_station.g_err_entry[0].value[6]$_DFF_P_                    (hold, FF)

The route stage's ECO on the sign-off extraction had not ended either.

9. What failed or was left
==========================

* Up to route-top-31 no top layout of the 6:1 outline reached the end of
  its route stage; the figures of sections 1 to 7 are the flow's.
* The top's netlist of route-top-26 to route-top-29 was synthesized before
  the constraints gave the synchronizer's path two cycles; the layout
  stages read the new constraints.
* The static drop at the writeback buffer's register files, which now
  stand in one column beside the hub end, was not measured.
