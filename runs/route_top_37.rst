.. ---------------------------------------------------------------
.. route_top_37.rst  Hold before setup in the route stage; the strip's cut
.. ---------------------------------------------------------------

======================================================
Route-top-37: hold first, strong reset trunks, the cut
======================================================

1. Replays on route-top-36
==========================

Route-top-36's route stage took its setup repair back for hold at core
3's port stages. Three replays of that stage from route-top-36's tree
stage, each in a folder of its own, found the cause:

- A and B: core 3's port registers missed hold by 68 ps on the global
  routes before any setup move, since the FF clock reached them 127 ps
  after the FF reference register of the port budgets. The setup repair
  was taken back in both, with and without cell moves.
- C: hold repaired first (margin 8 ps, setup margin 20 ps), then setup:
  the repair stood and took the stage from -334.6 to -14.9 ps with hold
  met at +8.0 ps.

Commit b773f18 makes C the route stage of the top and builds the
synchronous reset trunks of BUFx16f every 120 um, in place of INVx11
every 60 um, whose 23 stages took 830 ps to bank 3's ``rst_n`` on
route-top-35.

2. Route-top-37
===============

Route-top-37 is ``make synth-top eco-top`` at b773f18 with route-bank-5
(``make handoff-bank``) as the partition. It was built a second time from
an empty build folder, and every stage gave the same figures as in its
first build; its ECO stage was read on the second.

=================================== =======================================
Figure                              route-top-37
=================================== =======================================
Placement's global routes, SS       -81.1 ps (TNS -0.60 ns)
After the tree stage (setup, hold)  +42.2, +1.7 ps
Route stage, after repair           -112.8 ps, hold +1.9 ps (repair stood)
Router markers, route stage         70, all at x = 220 to 240 um,
                                    y = 0 to 40 um
Final, flow extraction, SS          -79.1 ps (TNS -1.20 ns), hold +1.4 ps
Sign-off extraction, before ECO     -131.4 ps (TNS -15.4 ns), hold -15.5 ps
ECO stage (committed)               setup repair stopped at -131.0 ps
                                    (2 cells resized), 263 hold buffers;
                                    markers 51, 75, 75, 76 over its rounds;
                                    -92.9 ps on placement estimates, since
                                    extraction refuses a layout with
                                    markers
=================================== =======================================

The worst paths on the sign-off extraction before the ECO stage, at SS::

    u_reset_sync.stage2 -> u_bank3/rst_n                        -131.4 ps
    u_switch.g_snoop[0].u_queue.read_pointer[2]
      -> u_switch.g_snoop[0].u_snp_stage.main_data[19]         -120.8 ps
    core3_rsp_ready -> u_switch.g_rsp[3].u_rsp_stage.main_data  -108.4 ps
    core3_req_valid -> u_switch.g_port_in[3].write_back_line    -107.9 ps

The reset path leaves the synchronizer at 1,002 ps and reaches bank 3's
pin 1,100 um away after twelve BUFx16f stages on M6, 918 ps later; the
stages take 45 to 55 ps each and their wires 30 to 45 ps. The trunk of
strong buffers is no faster than the inverter trunk was.

The port paths carry hold cells: core 3's ready input passes five of them,
245 ps at SS, on its way to 138 response registers. At FF the min paths
through two of those cells keep 59 and 66 ps of hold slack, so the cells
put in at the tree and route stages on placement estimates and global
routes are no longer needed on the routed layout.

The skew of the routed tree, on the sign-off extraction, is within -34
and +56 ps of the mean at SS and -20 and +36 ps at FF for the top's
registers outside the ``pclk`` domain; on placement estimates after the
tree stage it was -31 to +25 ps.

3. The strip's cut at the hub's edge
====================================

All 70 router markers lie in the strip's first 22 um east of the hub,
which global placement keeps at 10% (route-top-33). That area held 449
cells after placement and 1,127 after the route stage: 417 slew buffers
and 248 setup repair buffers of the route stage, 117 scan enable buffers.
Across the vertical line x = 225 um below the partition, 658 wires on M2,
646 on M4 and 391 on M6 cross in 36 um, 1,684 nets in all; at x = 250 um
they are 167, 290 and 320. The strip report counts 1,696 nets across the
cut at x = 226.4 um against 650 planned, and at global placement 1,338
nets already have pins on both sides of it (hub and strip east of
x = 245 um).

Three tries on route-top-37, none of which is in the flow:

- The rows of that area cut, so that no cell can stand there, with the
  soft limit kept for global placement (route-top-37r, stopped at
  placement): the placement's global routes read -174.3 ps, and their
  overflow rose from 1,379 tracks on 1,227 gcell edges to 6,070 tracks on
  5,589 edges, 2,482 of the congested gcells in x = 220 to 250 um. With no
  cell in the area every one of the 1,700 nets crosses all of it.
- The layout tool's marker mending (``finish_route``) on the ECO stage's
  result: 75 of 76 markers left after 15 s.
- The synchronizer's two flops clocked from six tree levels higher (51 ps
  earlier at SS): the reset path into bank 3 gained 13 ps, since it and
  bank 3's clock then share less of the tree.

The cut needs more horizontal tracks than the strip's 36.72 um carry at
the planned outline, or fewer nets across it than the netlist gives.
Neither is done here.

4. ECO moves
============

Two moves now come ahead of the ECO stage's setup repair, each from a
cause read in section 2 (``flow/top/eco_moves.tcl``):

- The synchronous reset trunks take the clock trunk's rule of double width
  and spacing, and are routed again: the trunk's wires are about 40% of
  each stage's delay.
- Each hold cell on a path that misses setup at SS goes where the hold
  slack through it, less its own delay at FF, keeps 10 ps, with the port
  inputs held against the FF reference register as in the hold repair.
  The timing is updated after each removal.

Route-top-37-eco-m is the ECO stage with these moves, on route-top-37's
routed layout and sign-off extraction, in a folder of its own:

=================================== =======================================
Figure                              route-top-37-eco-m
=================================== =======================================
Hold cells removed                  448 of 1,113 on 572 setup misses
After the ECO's repairs             269 cells added, resized or moved, 916
                                    nets routed again
Router markers, rounds 1 to 3       72, 6, 4, 8 (all 8 at partition 0's
                                    south-west corner, x = 226.1 to 226.6
                                    um, y = 36.3 to 36.9 um)
Sign-off run of slack, clocks,      setup -115.8 ps at SS on 72 of 20,637
electrical (-D LAYOUT of its        endpoints (TNS -2.06 ns); hold -3.8 ps
folder, -j 4)                       at FF on one endpoint; one slew pin
                                    over at SS (0.357 ns against 0.32 ns);
                                    clocks pass
=================================== =======================================

The reset path into bank 3 no longer is among the worst. The worst paths
at sign-off, at SS::

    u_switch.g_snoop[0].u_snp_stage.main_data[19]     -115.8 ps
    u_switch.g_port_in[3].port_first                    -96.1 ps
    u_south_strip.relay_rd_payload[6]                   -87.3 ps
    u_switch.g_port_in[3].u_req_stage.skid_valid        -64.9 ps
    u_switch.g_rsp[3].u_rsp_stage.main_data             -63.4 ps

The snoop path runs from the snoop queue's read pointer through fifteen
x2 and x3 repair buffers at 60 to 100 ps of slew each; it is the layout's
wire, which the ECO's setup repair does not move.

The rounds against markers are not monotonic: the third left more than
the second. The ECO stage now keeps the best route of up to eight rounds,
each after the first with the router's choices drawn anew, and takes a
worse round back.

5. Route-top-37-eco-r: the committed ECO stage
==============================================

Route-top-37-eco-r is ``make eco-top`` at d253d5a on route-top-37's routed
layout: the same moves and repairs as route-top-37-eco-m, and its marker
rounds drawn anew and kept at their best.

=================================== =======================================
Figure                              route-top-37-eco-r
=================================== =======================================
Router markers, rounds 1 to 8       6, 6, 5, 13, 7, 6, 16, 13; the route of
                                    round 3 is kept, with 5 markers, all
                                    shorts on M3 to M7 at partition 0's
                                    south-west corner (x = 226.1 to 226.5
                                    um, y = 36.52 to 36.78 um), among the
                                    scan enable's nets and the strip's
Final stage                         setup -32.7 ps, hold -5.5 ps on
                                    placement estimates (extraction
                                    refuses a layout with markers)
Sign-off run of slack, electrical   setup -115.8 ps at SS, 72 of 20,637
and routing (-j 8)                  endpoints (TNS -2.06 ns); one output
                                    misses by 0.4 ps; hold -3.8 ps at FF
                                    (``core3_req_addr[17]`` into a skid
                                    register of core 3's request stage);
                                    one slew pin over at SS; routing fails
                                    on the 5 shorts alone (4 of 10 items
                                    pass)
=================================== =======================================

Two more tries on this layout, not in the flow: the layout tool's marker
mending left all 5 markers, and taking out the wires of every net whose
extent meets a 1 um window round the markers (478 nets) and routing them
again left 1,248.

What stays: the cut at the hub's edge, whose crossing nets are 2.6 times
the plan, and setup at SS on the switch's long paths (the snoop queue
into the snoop stage, the port stages of core 3 and the relay's read
payload), which the routed layout's repairs do not reach.
