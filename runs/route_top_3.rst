.. ---------------------------------------------------------------
.. route_top_3.rst  Top route on the taller north strip
.. ---------------------------------------------------------------

================================================
Run route-top-3: top route on the taller strip
================================================

1. Flow
=======

The top of run pnr-top-6b (commit 568d06a) was taken through the tree and
the route stage on eight threads, with M2 0.20 and M3 to M7 0.05 held back
in the global route. The detailed router stopped on its own after four
rounds and 5 minutes 41 seconds, and said that the markers left lay at
obstructions, pins or supply wires and would not move.

2. Results
==========

The following table gives the figures at SS (setup) and FF (hold), on
placement estimates up to the tree and on the global routes after it.

===================== ============ ============ ========== =================
Stage                 WNS          TNS          Hold (FF)  Overflow, markers
===================== ============ ============ ========== =================
repair (global route) -117.0 ps    -2.5 ns      --         8,344 tracks
clock tree            -172.0 ps    -5.7 ns      +7.4 ps    --
route, global         -397.3 ps    -113.0 ns    +5.1 ps    1,186 tracks
route, detailed       --           --           --         13,228 markers
===================== ============ ============ ========== =================

The tree gives the partitions' pins 714 to 746 ps and the partitions add
217 to 261 ps, so their registers stand 28 ps before the mean of the top's
1,013 ps. The top's registers lie between -62 and +119 ps of that mean,
and the 3,600 port registers of ``clk`` between -3.1 and +7.7 ps of
theirs. The reset-gated outputs now read -108 ps against their 646 ps
bound after the tree (-995 ps in run route-top-2).

3. Diagnosis
============

Of the 13,228 markers, about 9,900 lay within 3 um of the partitions' north
and south edges: shorts of M6 (3,318) and M5 (1,559) against the partition
itself, M6 end-of-line keep-outs (2,172), V6 cut spacing (1,002) and
shorts between M6 nets (969). The partition's abstract closes every layer
that it uses over the bounding box of all its shapes, and the M1 and M2
rails on its outline take that box 23 nm past the north and south edges.
Each signal pin is an M5 rectangle that ends on the outline, so the
obstruction covered the outer end of every pin on M5 and M6, and the top
could reach no pin without a short. The router cannot move such a marker,
which is why it stopped. The other 3,300 markers are end-of-line and
spacing faults on M2 and M4 in the switch's box, where the global route
left its overflow.

4. Changes
==========

* The abstract clips the obstructions of M3 and up to the partition's
  outline and keeps the rails' margin on M1 and M2 (``flow/bank/abstract.tcl``).
* The pin moves of the power stage and the route stage are one file
  (``flow/top/pins.tcl``), which counts every supply shape of the pin's
  layer: in this run the route stage had to move 62 more pins that the
  power stage had put beside the M3 pads of the strap via stacks.

5. Not checked
==============

The detailed route was not extracted or timed, and it was not signed off.
