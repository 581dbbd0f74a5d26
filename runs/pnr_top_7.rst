.. ---------------------------------------------------------------
.. pnr_top_7.rst  Top placement: the regions against the repair
.. ---------------------------------------------------------------

==========================================================
Run pnr-top-7: top placement with the regions released
==========================================================

1. Starting point
=================

The placement of route-top-8 (commit 38292c4) missed by 143.5 ps at SS
with ideal clocks, with 51 endpoints beyond the target of -59 ps. Its
misses were read by family of start and end, and three families led:

================================================ ========= =========
Family                                           Worst     Endpoints
================================================ ========= =========
reset synchronizer to partitions, strip, ports   -143.5 ps 30
``axi_wready`` to the write data registers       -111.9 ps 22
relay and configuration registers to partitions  -114.4 ps 17
================================================ ========= =========

The reset trunks are fixed inverters every 60 um, and the placement
estimate gives each of their nets the kit's average wire (32 ohm/um). The
128 write data registers, which the ``axi_wready`` handshake loads, stood
anywhere in the hub, up to 138 um above the AXI pins.

2. Runs
=======

Each run repeats the repair stage, or the stages from the floorplan, with
the changes listed. The following table gives WNS and TNS at SS after
setup repair on the placement estimate, the overflow of the stage's
global route in gcell tracks, and WNS on that route.

====== ============================================== ========= ======== ======== =========
Run    Change                                         WNS (ps)  TNS (ns) Overflow GR WNS
====== ============================================== ========= ======== ======== =========
7a     trunks on M6 and M7, nets over 100 um on M4    -153.9    -5.1     14,901   -376.4
       to M7, set at the repair stage
7b     trunks on M6 and M7, area priced at 20% for 1% -147.2    -7.4     15,437   --
       of period, set at the repair stage
7d     7b with the AXI write registers in a region    -232.8    -7.3     7,488    -235.6
       under the filter macros
r9     7d with the settings given at the floorplan    -289.5    -24.8    5,412    --
       and the memories' own M5 straps
7e     r9 with gates between the switch and its       -163.6    -5.9     1,719    -140.2
       response stages joined to a region
7f     7e with the partitions' nets over 200 um on    -137.9    -10.7    1,879    -224.2
       M4 to M7
7g     7e at the tool's high effort                   -160.0    -4.9     2,810    -137.8
7h     7e with wires of at most 100 um                -172.5    -8.7     2,796    -331.5
7i     7e with the regions released before repair     +65.1     0.0      1,320    -76.7
====== ============================================== ========= ======== ======== =========

Runs 7f to 7i repeat only the repair stage of 7e.

3. Cause
========

In every run from 7b to 7h the setup repair inserted no buffer: each of
its buffering rounds was taken back (7a, with the long nets on upper
layers, inserted 7,800). The units' regions, which steer the
global placement, kept every cell that is not a member out of their boxes
in the detailed placer: in 7e, besides the 47,661 members, 62 cells
stood in the region boxes. The strips' long nets could be buffered only
in the gaps between the boxes, and the relay's way masks reached bank 3
through the north strip and back across two partitions (-163.6 ps). In
r9 a gate between the switch's buffers and its response stages, which
no region took, was pushed out of the full north strip and 140 um down
into the south strip (-289.5 ps).

The tree stage already released the regions. Released instead at the
repair stage, after the global placement that they steer, and with the
gates between the switch and its response stages joined to the region of
most of their neighbours (7e), the same placement was repaired to
+65.1 ps with no failing endpoint (7i), inserting 3,010 buffers and
removing 5,782.

Built through to the route (runs route-top-10 to route-top-13), that
flow lost the target again after the tree: its route stage added 9,271
hold buffers against 3,478, and the layout missed by 114.7 ps on
sign-off's extraction. The changes of this record were withdrawn, but the
rebuild without them (route-top-14) lost as much after the tree, so they
were restored (runs route-top-9 to route-top-14).

4. What failed or was dropped
=============================

* Nets over 100 um held to M4 and up (7a) read -14.5 ps on route-top-8's
  placement as it stood, but the repair's last sizing pass then ended at
  -190.6 ps and the global route at -376.4 ps.
* The tool's high effort (7g) and a wire length limit of 100 um (7h, and
  60 um, which added 50,132 buffers and read -409.4 ps) gained nothing.
* The global route of 7i still misses by 76.7 ps, which the route stage's
  repair on the global routes is left to close.
