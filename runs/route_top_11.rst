.. ---------------------------------------------------------------
.. route_top_11.rst  Top rebuilt with the regions released before repair
.. ---------------------------------------------------------------

=====================================================================
Runs route-top-9 to route-top-13: the placed target against sign-off
=====================================================================

1. Runs
=======

The top was rebuilt from its floorplan with the placement changes of run
pnr-top-7 and the changes of the power grid and the floorplan below. The
following table gives each run, its flow and how far it went.

============= ======== ========================================================
Run           Commit   Change against the run before
============= ======== ========================================================
route-top-9   84ce586  reset trunks on M6 and M7, speed priced at 20%, AXI
                       write region, the memories' own M5 straps; placed at
                       -289.5 ps, routed with the filter macro's one marker
                       and stopped in its extraction
route-top-10  f1e5a52  regions released before repair, switch gate rule,
                       filter macros 1.08 um apart; the route found no
                       access to 267 pins of the upper filter macro
route-top-11  f178120  filter macros 1.104 um apart, 23 M4 tracks; routed
                       with no marker, stopped in the ECO
route-top-12  a9ff2f6  partition abstract with its supply straps in pieces;
                       1,208 markers after the route's hour, stopped
route-top-13  a9ff2f6  north strip's regions kept through repair (not
                       committed); stopped after the route stage
route-top-14  fb2f1b4  regions kept until the tree, without the AXI write
                       region, the switch gate rule and the tool settings;
                       routed and repaired by the ECO with no marker
============= ======== ========================================================

2. Results
==========

The following table gives the figures of route-top-11, against
route-top-8 (commit 38292c4), at SS unless stated.

===================================== ============== ==============
Figure                                route-top-8    route-top-11
===================================== ============== ==============
placed WNS, repair stage              -143.5 ps      +55.9 ps
placed TNS                            -8.4 ns        0.0 ns
overflow of the placement's route     15,335         501
hold buffers, tree stage              8,081          9,463
hold buffers, route stage             3,478          9,271
route stage WNS on global routes      -28.2 ps       -134.3 ps
router markers                        1              0
final WNS, flow extraction            +10.5 ps       -94.8 ps
WNS on sign-off's extraction          --             -114.7 ps
hold on sign-off's extraction (FF)    --             -2.3 ps
ECO setup repair                      --             to -101.1 ps
===================================== ============== ==============

The placement met its target, and the route stage then lost it. Its hold
repair met 1,843 endpoints with hold violations and added five buffers
to each, against 2.3 on route-top-8. In the band of the core pins above
the switch (x 592 to 771 um, the top 14 um) the routed layout held 11,612
buffers and inverters, against 8,324 on route-top-8, and nets there
detoured: the net from the input buffer of ``core2_snprsp_data[84]`` to
its first hold buffer, 11 um away, was routed over 122.6 um, and that
path missed by 94.8 ps. Route-top-12 left 1,208 router markers in the
same band (x 650 to 700 um). The speed price was not the cause: the tree
stage of route-top-11's placement at the default price added 8,981 hold
buffers against 9,004. Keeping the north strip's regions through repair
(route-top-13) did not help either (10,144 hold buffers in its route
stage, -109.1 ps on the global routes).

3. Keeping the regions
======================

Route-top-14 returned to keeping the regions until the tree, with the
memories' straps, the filter macros' gap and the pieced supply pins
kept. It placed at -168.8 ps, and its route stage still met 3,637
endpoints with hold violations (1,495 on route-top-8), of which 1,198
fixes found their rows packed (RSZ-9481). It routed with no marker, and
the ECO's 8,164 hold buffers routed clean too, but sign-off then read
setup -82.7 ps over 627 endpoints at SS (``--only slack``, every hold item
passing), against -79.0 ps over 29 endpoints on route-top-11 before its
ECO. Keeping the regions therefore restored neither route-top-8's hold
buffering nor its sign-off timing, and the flow releases them again
(commit 7231a74). What drives the hold buffering up against route-top-8
was not found; the changes common to both flows are the memories' M5
straps, the filter macros' gap and, from route-top-12 on, the pieced
supply pins.

4. Outcome
==========

The committed flow is route-top-12's. Route-top-11 had a whole sign-off
run (runs/signoff.csv); route-top-12, its rebuild with the pieced supply
pins, left 1,208 router markers in the core pins' band, which stays open.
