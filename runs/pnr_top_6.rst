.. ---------------------------------------------------------------
.. pnr_top_6.rst  Top placement judged at the router's capacity
.. ---------------------------------------------------------------

=======================================================
Run pnr-top-6: top placement at the router's capacity
=======================================================

1. Changes since pnr-top-5
==========================

All runs start from the frozen RTL and the partition of run route-bank-2,
rebuilt unchanged. The following changes are in the flow and constraints.

* The repair stage's global route holds back the same share of each
  layer as the route stage (``flow/layers.tcl``), so that the overflow
  read after placement is the one that the detailed router meets. Run
  pnr-top-5g was judged on a route of full capacity (20 tracks of
  overflow); its rebuild (run route-top-2) overflowed by 57,852 tracks in
  the route stage and left 125,247 router markers.
* The power stage moves every signal pin that lies within one track of a
  strap of its layer: north and south pins to the nearest free M3 or M5
  track clear of the straps, west pins along M6. In run route-top-2, 183
  pins lay beside a strap. In 6a the stage moved 46 pins from M5 to M3,
  24 along M5 and 20 along M6, and it fails if any pin stays beside a
  strap. The core pins are placed on M3 and M5, since M5 alone leaves
  fewer slots than one core has ports once the straps are kept clear.
* The resets' input delays count from the clock's edge at the port and
  not from the mean arrival at the registers (section 3).
* Synthesis and the partition's stages run on fixed thread counts. Runs
  6a and 6c, on four and two threads, gave the same layout.

2. Runs
=======

The following table gives the runs at SS with ideal clocks, after setup
repair. Overflow is in gcell tracks of the global route with M2 0.30 and
M3 to M7 0.20 held back, as the route stage had them.

====== ============================================== ========= ======== ======== ========
Run    Change                                         WNS (ps)  TNS (ns) Overflow GR WNS
====== ============================================== ========= ======== ======== ========
6a     pnr-top-5g settings, pins clear of the straps  -150.0    -7.9     85,022   -422.1
6b     6a with a north strip of 70.2 um (kept)        -150.3    -4.2     54,897   -200.1
6c     6a on two threads                              -150.0    -7.9     85,022   -422.1
6d     6a with response stages in bands under pins    -307.7    -90.1    219,318  -527.9
6e     6b with the same bands                         -197.6    -9.7     103,042  -392.6
====== ============================================== ========= ======== ======== ========

The global route of 6b was repeated with smaller shares held back:

===================================== ========= ==========================
Shares held back                      Overflow  Tightest gcell
===================================== ========= ==========================
M2 0.30, M3 to M7 0.20                54,897    139%
M2 0.30, M3 to M7 0.10                25,212    133%
M2 0.20, M3 to M7 0.05                8,119     135%
none                                  0         139%
===================================== ========= ==========================

3. Diagnosis
============

**Where the strip overflows.** In 6a and 6b every gcell over capacity
lies in the north strip between x = 690 um and the switch's east edge,
in the columns of cores 2 and 3; the switch's west half and the rest of
both strips have none. The nets that cross those gcells come from the
response stages of all four cores (1,600 to 2,600 crossings each), the
up-link arbiters of banks 2 and 3 (2,100 each, against 300 to 440 for
banks 0 and 1) and core 3's input stages (2,000 each). The placer put all
four response stages within 15 um of each other at x = 733 to 746 um,
110 um east of core 0's pins, and the four up-link arbiters together at
x = 681 to 688 um. The tightest gcell lies at the partitions' north edge
(y = 166 um), where bank 2's links enter the strip.

**Taller strip.** At 70.2 um the placed slack is the same (-150.3 ps), the
overflow falls by a third and the global-route estimate improves from
-422 to -200 ps, because fewer wires detour. The busiest cut counts
3,227 nets, against 2,871 at 59.4 um, since the taller strip also takes
wires that went round it before. The switch narrows from 211 to 178 um,
and the core pins fit because they now use M3 as well as M5.

**Response bands.** Bands of 12 um under each core's pins for its
response stage (6d, 6e) made both placement and routing worse: the rest
of the switch was squeezed into the band below, and the global route
then ran wires over the partitions (371% at y = 134 um in 6d). They were
taken back.

**Reset inputs.** ``rst_n`` and ``presetn`` took their input delay from
the mean arrival at the registers, while their one-cycle bounds ignore
clock latency at the outputs. Once the tree was built, the bound of the
gated ready outputs then lost the whole tree (-995 ps after the tree in
run route-top-2, against -92 ps placed). The resets now count from the
clock's edge at the port, so the bound is the port-to-port time that the
interface states.

4. Worst paths of 6b
====================

.. code-block:: text

   u_south_strip.relay_way_mask[20] -> u_bank3 (cfg pin)         -150.29
   u_reset_sync.stage2 -> u_bank3/rst_n                          -142.99
   u_reset_sync.stage2 -> core2_rsp_valid                        -102.01
   rst_n -> gated ready and valid outputs                         -84.32

The worst paths are single-cycle wires of 500 to 1,100 um: the relay's
configuration registers to bank 3, and the reset synchronizer to bank 3
and to the gated outputs. The switch's own paths meet in 6b.

5. Not checked
==============

The target of -59 ps is missed by 91 ps. Placement is judged with ideal
clocks and the kit's average wire; the global-route estimate uses the
layers that the route chose. 6b's die, 1,283.904 x 238.68 um, differs
from the outline frozen with the RTL (227.88 um tall); the outline goal
in the sign-off configuration moves with it. The switch's overflow is
not removed: the route stage holds back M2 0.20 and M3 to M7 0.05 and
accepts the 8,119 tracks that remain.
