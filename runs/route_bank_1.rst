.. ---------------------------------------------------------------
.. route_bank_1.rst  Partition from RTL to GDS and whole sign-off
.. ---------------------------------------------------------------

=================================================
Run route-bank-1: partition to GDS and sign-off
=================================================

1. Flow
=======

The partition was built from the RTL of commit cb0a60d by
``make handoff-bank`` in about five minutes on four threads: synthesis,
floorplan, power grid, scan swap, placement, scan stitching, repair, clock
tree, routing, fill, GDS and the three timing views. The whole sign-off run
(``make signoff-bank``) then took 58 minutes on six threads.

Two faults of the first routed pass were mended in the floorplan before this
run. Thirty-eight signal pins lay within one track of an M5 strap and the
router found no access to them, so the pins are now placed after the grid,
0.1 um clear of every strap. The two check-bit macros abutted, which left the
lower one's top M4 pin 0.048 um from the upper one's obstruction, so they now
stand 0.192 um apart.

2. Results
==========

The following table gives the sign-off figures at each corner.

============================== ============= ============= =============
Figure                         SS            TT            FF
============================== ============= ============= =============
Setup slack, functional        +22.8 ps      +132.0 ps     +167.1 ps
Hold slack, both modes         +26.2 ps      +15.1 ps      +2.4 ps
Clock arrival (mean)           249 ps        186 ps        150 ps
============================== ============= ============= =============

The clock tree has 866 buffers, a skew of 30 ps and a port skew of 13 ps;
the slew at the flip-flops is 29.8 ps at TT. The router left no violation,
and the design rule check found none beyond the 43,225 markers of the
classes that a stock block also shows. Static IR drop is 0.57% (4.0 mV) at
88.9 mW, of which 77.6 mW is the macros' stated power. Utilization is 55.9%
of the 293.760 x 131.760 um outline, against 52% at sizing. Lines and
branches are covered to 99.0% and 98.4%, and 90% of all mutants and 95% of
the control mutants are caught.

The run ended FAIL on two checks. ``structure`` listed the 24 lockup
latches and the unread ``fltr_err`` input, which are now under
``[[allow]]`` with their reasons. ``gatesim`` failed every run from every
random power-up state: the bench judged ``apb_pready`` and ``err_irq``
before the first edge in reset, which the bench now allows for, and from
random states the hit latency rises from 11 to 15 cycles after reset, which
is traced in the RTL.

3. Not checked
==============

The macros have typical-only views, so the timing, power and drop figures
are estimates. Flat timing across the levels was not run on this database.

4. Second run
=============

The partition was built again on eight threads after the bench's power-up
fixes (run route-bank-2, commit 4315fc1) and gave the same figures. Its whole
sign-off run ended ``SIGNOFF PASS l2c_bank: 27 passed``, with ``gatesim`` and
``structure`` now passing.
