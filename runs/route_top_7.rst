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

3. Whole sign-off run
=====================

The whole run (``signoff run -j 12 signoff/l2c.toml -D
LAYOUT=build/l2c_r7/eco --record``, sign-off 1.6d) took 135 minutes; the
design-rule deck (620 windows) reported after 115 minutes and the
constraint audit after 129, the two running side by side. Its summary, as
printed::

    PASS  lock, size, structure, design, crossings, bench, placement, grid,
          coverage, gatesim, macros, mutants, parasitics, electrical,
          corners, power, levels, goals
    FAIL  lvs          7 of 8 items passed, 3867 s
    FAIL  drc          3 of 4 items passed, 6878 s
    FAIL  exceptions   3 of 4 items passed, 7727 s
    FAIL  constrained  19 of 20 items passed, 7727 s
    FAIL  sdc          21 of 22 items passed, 7730 s
    SIGNOFF FAIL l2c (not signed off): 18 passed; failed: drc, lvs, sdc,
      constrained, exceptions; open: equiv, rtl, routing, ir, slack, clocks

The five failed checks failed only on their own pending rows, under which
nothing failed any more ("nothing fails under the pending row l2c:lvs:
remove the row"): LVS, the design-rule deck (0 violations), the exception,
constraint and unconstrained-path audits pass on this layout. The rows are
removed. The open items:

* slack: setup +4.4 ps at SS (every mode and corner met); hold met in the
  functional mode (+11.5 ps at FF) and -4.9 ps at FF in the shift mode, on
  3 of 38,460 endpoints: ``scan_in[0..2]`` into the lockup latches ahead of
  bank 0. The flow had held only the functional inputs against sign-off's
  FF reference register.
* clocks: port skew 60.9 ps at SS against 58.8 ps, 21 of 3,600 port
  registers; the writeback buffer's port registers see the clock at
  0.813 ns against a mean of 0.874 ns.
* ir: VDD 3.47% and VSS 3.38% against 2%, worst at the writeback buffer's
  register file (24.3 mV); the partitions' supply pins read 22 mV.
* routing: the single M4 marker at the snoop filter's SRAM pin.
* equiv and rtl: the 16 partition scan inputs, a ``tool:`` item as before.

Power 406.4 mW (macros 385.8 mW, of which 355.6 mW are the four
partitions' own runs), 108,180 placed cells at the top and 194,292 in all
levels, wire 2,453,780 um, utilization 56.9%.

4. Route-top-7b: the ECO with the shift mode held
==================================================

The ECO stage of commit 791d5f9, which holds the shift mode's scan inputs
as well, was rerun on this run's routed database and pre-ECO extraction
(``TOP_ECO_OUT=build/l2c_r7/eco2``, the route stage kept as built). It
added 4,574 hold buffers for 10 endpoints and left the same single marker.
Sign-off's ``--only slack,electrical`` on it: every item of the slack check
passes, setup +5.0 ps at SS, hold +11.5 ps at FF in the functional mode and
+6.3 ps in the shift mode; electrical passes. ``--only lvs,ir``: LVS
passes. Route-top-7b has had no whole run.
