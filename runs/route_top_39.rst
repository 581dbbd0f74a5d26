.. ---------------------------------------------------------------
.. route_top_39.rst  The hub's gates kept in the hub; two ECO rounds
.. ---------------------------------------------------------------

==================================================
Route-top-39: the hub's gates in the hub
==================================================

1. The cut at the hub's edge
============================

Route-top-37 left all its router markers in the south strip's first
22 um east of the hub, where 1,684 nets crossed the hub's edge against
650 planned. The nets with pins on both sides of that edge were traced
back to their registers on route-top-37's placement:

=============================================== =====
Source of a crossing net (placed east or west)  Nets
=============================================== =====
Station 0's chain payload (east)                187
Write-back line registers (west)                141
AXI read fill data, the broadcast bus (west)    128
Write-back RAM and spill through the AXI write  73
multiplexers (east)
AXI read queue with the read chain's end (east) 59
Configuration ranges and masks (west)           113
Others                                          665
=============================================== =====

The write-back line registers and the AXI write data belong to the hub,
yet their nets reached gates placed at x = 245 to 250 um in the strip.
The placer keeps every cell that is not a member of a region out of all
regions' boxes, and the hub is tiled by five of them (hub, write-back,
AXI write, the chains' end and the reset). A gate whose neighbours lie in
two of the hub's regions joined neither, so it stood outside the hub, in
the first free rows of the strip, and its nets crossed the edge twice.
After placement about 400 such gates stood between x = 226 and 340 um:
221 between the chains' end and the write-back lines, 111 AXI write data
multiplexers, 43 between the hub and the chains' end.

Two trials on route-top-37's netlist, each to the placement stage:

- Trial D: the placer left the netlist alone (no buffering during global
  placement), so that no buffer of its own stood outside a region. The
  busiest south cut rose to 1,888 nets, the overflow to 2,273 tracks, and
  the placement's global routes read -150.5 ps. Dropped.
- Trial E: a gate whose neighbours all lie in the hub's regions joins the
  one that most of them are in, as gates between the switch and its
  response stages already did. Kept (0fed482).

============================================== ============ ============
Figure                                         route-top-37 trial E
============================================== ============ ============
Nets with pins on both sides of the hub's edge 1,366        394
after global placement
Busiest south cut (strip report)               1,696 at     1,423 at
                                               x = 226.4 um x = 646.4 um
Busiest north cut                              2,474        2,136
Global route overflow after placement          603 tracks   108 tracks
Placement's global routes, SS                  -81.1 ps     -53.8 ps
============================================== ============ ============

The busiest south cut is now at the relay, where the chains of banks 2
and 3 meet, and it is under the strip's capacity.

2. Route-top-39
===============

Route-top-39 is ``make synth-top eco-top`` with the ERR_INJECT repair
(1b1c9d6) and the hub's gates joined to their regions (0fed482), on
route-bank-5 as the partition. The top has 46,231 cells after synthesis
(18,013 flip-flops).

=================================== ============== ==============
Figure                              route-top-37   route-top-39
=================================== ============== ==============
Placement's global routes, SS       -81.1 ps       -70.4 ps
Overflow after placement            603 tracks     160 tracks
Busiest south cut                   1,696 nets at  1,424 nets at
                                    the hub's edge the relay
After the tree stage (setup, hold)  +42.2, +1.7 ps +66.5, +2.0 ps
Route stage, after repair           -112.8 ps      -12.7 ps (TNS
                                                   -0.24 ns), hold
                                                   +6.7 ps
Router markers, route stage         70             0
Final, flow extraction, SS          -79.1 ps       -9.2 ps, hold
                                                   -1.7 ps
Sign-off extraction, before ECO     -131.4 ps      -62.6 ps (TNS
                                    (TNS -15.4 ns) -1.0 ns), hold
                                                   -12.8 ps
=================================== ============== ==============

3. The ECO stage in two rounds
==============================

The ECO stage now repairs slew and capacitance ahead of setup (c3fa93e),
since route-top-37's left one slew pin over the limit. Its first round on
route-top-39 widened the 20 reset trunk nets, removed 2 hold cells, added
5 slew buffers and 206 hold buffers, and routed clean. Its setup repair
stopped at bank 3's reset pin (-62.6 ps on the route's extraction) after
resizing one cell, because the trunk is fixed and the widened wires were
not in its parasitics yet. Telling the repair to go on past ends that it
cannot close (79c4408) changed nothing, and the layout came out the same.

The sign-off run of slack and electrical on the first round's layout
(-j 8) gave::

    FAIL  electrical   13 of 14 items passed, 992 s
            fail pending/*: nothing fails under the pending row l2c:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 994 s
            fail setup/func/SS: -0.045885 ns (at least 0), u_south_strip.g_station[3].u_station.line_credits[1]$_SDFF_PP0_/QN
            to u_south_strip.relay_wr_payload[125]$_DFF_P_/D; 8 of 20648 endpoints miss, by 0.1333 ns in all

The reset path into bank 3 no longer missed. The worst path runs from
station 3's credit counter through 14 small buffers along the strip to
the relay's write payload, with the relay's clock 180 ps ahead of station
3's. A second round on that layout and its own sign-off extraction
repaired setup from -45.5 ps to +1.2 ps on those parasitics (33 cells
resized, 148 buffers added, 575 cells changed in all) and routed clean.
``make eco-top`` now runs both rounds (4d9fe19), and rebuilt the first
round identically.

4. Sign-off of route-top-39-eco2
================================

Route-top-39-eco2 is the layout that ``make eco-top`` at 4d9fe19 writes
to build/l2c/eco, the same layout as the second round made by hand. A
sign-off run of slack, electrical, clocks and routing on the hand-made
round (-j 6) passed slack and electrical, with the pending rows of both
now stale. The whole sign-off run on the make-built layout (-j 6, with the
partition's report of route-bank-5) gave:

27 checks pass, among them slack, clocks, electrical, routing, drc,
lvs, equivalence, the RTL check, gatesim, coverage and mutants (86.7% of
all and 85% of control mutants, the three survivors of before). Three
fail::

    FAIL  ir           1 of 2 items passed, 5072 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail l2c_bank: build/signoff/l2c_bank/report.json says PASS, but changed since: rtl/top/l2c_cfg_regs.sv
    FAIL  record       12 of 19 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): die_aspect, multicycles
    SIGNOFF FAIL l2c (not signed off): 27 passed; failed: ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

The partition's bench runs inside the top, so its report names the top's
RTL, and the ERR_INJECT repair made it stale. The top's figures in
runs/signoff.csv were recorded on the 5.38:1 outline. The run took 2 h 51
min, 1 h 50 min of it in the design-rule deck's 692 windows.

Timing at sign-off, worst of each mode and corner:

========= ======== ============ ===========
Mode      Corner   Setup (ps)   Hold (ps)
========= ======== ============ ===========
func      SS       +8.6         +32.2
func      FF       +323.4       +3.8
shift     SS       +115.7       +23.4
shift     FF       +323.4       +0.8
========= ======== ============ ===========

The project's own checks on route-bank-5 and route-top-39-eco2:

- Flat timing (``make flat-timing``, run flat-6): setup +1.5 ps at SS and
  hold +1.8 ps at FF in the functional mode, shift hold +0.7 ps.
- Scan shift simulation of the top (``make scan-sim-top``): 20 of 20
  chains.
- Summed drop: the partition's 0.31% and 0.30% and the top's 1.98% and
  2.02% give 2.29% on VDD and 2.32% on VSS, against 3%.

5. The drop at the write-back register files
=============================================

The ``ir`` check fails on VSS alone::

    FAIL  ir           1 of 2 items passed, 5072 s
            fail drop/VSS: 2.0197 % (at most 2), 14.1 mV at u_wb_buffer.u_ram_high.u_macro (144.148, 44.16)

Only the two write-back register files (64x64, 8.36 x 28 um) exceed
13 mV: 14.1 mV at ``u_ram_high`` and 13.7 mV at ``u_ram_low``, while the
cells beside them read 8.6 to 8.8 mV. Route-top-35 read 1.98% at the same
place. The hub's gates, which now stand in the hub, draw their current
from the same straps as the register files. Each file's M4 supply bars
reach the grid through the macro grid's M5 straps every 2.16 um and the
core grid's M6 straps every 5.4 um.

A trial of a denser macro grid over the hub's macros (M5 straps every
1.08 um, M6 straps every 2.16 um and their M7 vias) was started from the
power stage (trial F, not in the flow). Its sign-off extraction
met setup at SS, but its drop on VDD read 2.11%, worse than route-top-39's
1.98%, and its VSS analysis was stopped unfinished. The denser macro grid
is no cure as it stands, and where the drop arises on the register files'
supply path is still to be found.

6. The partition's report
=========================

The partition's whole sign-off run was repeated on route-bank-5 with the
present RTL after the top's run (-j 8), and gave ``SIGNOFF PASS l2c_bank:
29 passed`` with the same figures as before (setup +69.4 ps at SS, hold
+5.8 ps at FF). ``make check-ir`` on the two reports then gave 2.29% on
VDD and 2.32% on VSS against 3%. A run of the top's size, placement and
exceptions checks with ``--record``, to renew the top's figures in
runs/signoff.csv, had not ended when the session closed, so that file is
unchanged.
