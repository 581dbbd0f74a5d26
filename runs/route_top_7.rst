.. ---------------------------------------------------------------
.. route_top_7.rst  Top with the input ports' hold repaired before routing
.. ---------------------------------------------------------------

===================================================================
Run route-top-7: input hold against sign-off's reference, pre-route
===================================================================

1. Changes
==========

The top was rebuilt from its floorplan on six threads into a folder of its
own (``TOP_OUT=build/l2c_r7``, commit 997bcd5), while route-top-6's sign-off
run was reading the older layout; the flow gives the same layout at any
thread count. Against route-top-6:

* The route stage also holds the core and AXI inputs against sign-off's FF
  reference register (``flow/top/port_hold.tcl``) before its hold repair,
  so that the full detailed route places the hold buffers' wires, instead
  of the ECO's incremental route, which left 16 markers at the core pins
  on route-top-6.
* The core pins may take a span 1.5 times the switch's width. The pin
  placer still put them at 592 to 771 um (596 to 769 um on route-top-6),
  next to their registers, so this changed nothing; the floorplan's
  comment now says so (commit 5dd969e, comment only).

2. Results
==========

The following table gives the figures at SS (setup) and FF (hold).

============================= ============ ============ ========== ================
Stage                         WNS          TNS          Hold       Overflow, markers
============================= ============ ============ ========== ================
repair (placement estimate)   -143.5 ps    -8.4 ns      --         --
clock tree (placement est.)   -196.9 ps    -5.4 ns      +7.5 ps    --
route, global, before repair  -424.5 ps    -112.4 ns    --         1,376 tracks
route, global, after repair   -28.2 ps     -0.1 ns      +2.0 ps    --
route, detailed               --           --           --         1 marker
final, flow extraction        +10.9 ps     0.0 ns       +1.3 ps    1 marker
final, sign-off extraction    +4.8 ps      0.0 ns       +0.8 ps    --
ECO, flow extraction          -2.1 ps      -0.0 ns      -1.8 ps    1 marker
============================= ============ ============ ========== ================

The route stage's hold repair against sign-off's reference found 1,495
endpoints (worst -24.8 ps) and added 3,475 buffers; the full detailed route
then left one marker, an M4 spacing at a pin of the snoop filter's second
SRAM (16.70, 99.12 um), which every top route since route-top-4 has left.
The ECO found no setup miss on sign-off's extraction and 7 hold endpoints
(worst -2.9 ps), and added 4,557 hold buffers, ending on scan inputs of the
shift mode; its incremental route of 8,456 nets left the same single
marker, which three rip-up rounds did not remove. Design area 174,082 um2
(57% of the core).
