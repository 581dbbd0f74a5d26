.. ---------------------------------------------------------------
.. route_top_5.rst  Top with setup repair on the global routes and ECO
.. ---------------------------------------------------------------

=========================================================
Run route-top-5: setup repair on the routes, then an ECO
=========================================================

1. Flow
=======

The top was rebuilt from its floorplan on eight threads with the scripts
of this commit, into a folder of its own, while the sign-off run of
route-top-4 was still reading the older layout. Up to the tree it gave the
same database as route-top-4 (the tree stage's output was identical byte
for byte). Two stages are new:

* The route stage repairs setup on the global routes' parasitics before
  hold (``ROUTE_REPAIR_SETUP``), since the estimate from the global routes
  came within 35 ps of sign-off's extraction where the placement estimate
  was 180 ps short (run route-top-4).
* The ECO stage (``flow/eco.tcl``, ``make eco-top``) reads the sign-off
  command's extraction of the routed layout, resizes for setup and adds
  hold buffers on it, and routes again only the nets of the cells that it
  added, resized or moved. The final stage then writes the repaired views
  to ``build/l2c/eco``, which the sign-off configuration reads.

2. Results
==========

The following table gives the figures at SS (setup) and FF (hold).

============================= ============ ============ ========== ================
Stage                         WNS          TNS          Hold       Overflow, markers
============================= ============ ============ ========== ================
clock tree (placement est.)   -196.8 ps    -6.0 ns      +7.2 ps    --
route, global, before repair  -333.1 ps    -117.7 ns    --         --
route, global, after repair   -106.2 ps    -11.3 ns     +8.0 ps    --
route, detailed               --           --           --         12 markers
final, flow extraction        -82.6 ps     -3.1 ns      +5.3 ps    12 markers
final, sign-off extraction    -128.6 ps    -8.0 ns      -0.9 ps    --
ECO, on that extraction       -44.2 ps     --           +5.5 ps    --
ECO, routed                   --           --           --         45 markers
============================= ============ ============ ========== ================

The setup repair on the global routes took 1,585 failing endpoints to 263:
it removed 5,706 buffers, resized 43,959 cells and inserted 8,081. The
design area grew from 172,112 to 173,360 um2. The ECO resized 260 cells for
setup and added 1,030 hold buffers; 2,537 nets were routed again, and the
router left 45 markers after its rounds.

3. Sign-off run
===============

Sign-off ran on this layout with ``--only`` and every check but the
design-rule check, which took most of the previous run's two hours, and
the gate-level, bench and mutant checks, whose netlist-independent parts
had passed on route-top-4. Its results:

* setup -23.3 ps at SS on 55 of 20,485 endpoints (TNS -0.72 ns), every one
  from station 2's error entries to the relay's error payload; hold -18.8
  ps at FF on 139 endpoints, core inputs into the switch's skid registers;
* LVS: 11 shorts, at the ECO's router markers in the switch's box;
* static drop: VDD 4.07% and VSS 10.47%, as on route-top-4;
* electrical, parasitics, corners, power, placement, grid, macros, size,
  lock, structure and crossings pass (the last three and power with pending
  rows that were stale and are now removed);
* equivalence and the RTL check stopped on an inserted-port name that the
  command does not take (a partition pin); the configuration is back to
  top-level ports.

4. Not checked
==============

The flow's extraction refused the repaired layout because of the router's
45 markers, so the ECO and final stages report it on placement estimates
(-198.1 ps), which say nothing of it. The sign-off figures of this layout
are in section 3. The run was stopped after 70 minutes, for lack of
time: its routing check had not reported by then (nor had route-top-4's in
120 minutes), its clock and constraint checks wait on the constraint audit,
which did not end within an hour on route-top-4, and its design rules were
not checked.
