.. ---------------------------------------------------------------
.. pnr_bank_1.rst  Partition placement on the final trial RTL
.. ---------------------------------------------------------------

===========================================
Run pnr-bank-1: partition through placement
===========================================

1. Starting point
=================

Run pnr-bank-0, on the first RTL with eight tracker entries, ended placement
with WNS -30.9 ps and TNS -20.4 ns. Its worst paths ran from ``up_valid`` and
``up_core`` into the request queue slots, with 335 ps left inside the
partition after an input budget of 841 ps outside. The queue write decode
needs more than that.

2. Changes
==========

* The input budget was split again (specification, section 6.2): 400 ps
  outside for the top's flip-flop and strip wire, 741 ps inside for the
  decode. Outputs leave flip-flops and keep 841 ps outside.
* ``TRACKER_ENTRIES`` became 6 (run syn-1), and ``rst_n`` is registered at
  the partition edge, so no input fans out to every flip-flop in one cycle.
* Repair runs with ``scan_en`` held low. With it free, repair put 2,044
  buffers on the scan enable to meet its 100 ps port budget and TNS reached
  -340 ns. The scan enable still gets its own buffer tree (476 buffers,
  9,908 loads, at most 68 on a net), checked before the views are written.

3. Results
==========

The following table gives the figures at SS with scan flip-flops, clock
gates, 5% derates (10% on the macros), 35 ps uncertainty and ideal clocks.

================ ============ ============ ============ ==================
Stage            WNS (ps)     TNS (ps)     Area (um2)   Utilization
================ ============ ============ ============ ==================
placement        -148.7       -15,253      21,194       55.0%
repair           +83.1        0            21,313       55.1%
================ ============ ============ ============ ==================

The outline is 293.760 x 131.760 um. Global routing on M2 to M6 uses 18.6% of
the capacity with no overflow. The tightest spot is at 121%, below the tag
macro, and 1.5% of the partition is over 100%. The worst paths are the
``dn_data`` output flip-flops to their pins (+83 ps) and the tag pipeline's
hit decision into its read bypass (+84 ps). All 17 floorplan and scan checks
pass, and the early sign-off of the placed DEF ends PARTIAL with lock,
placement, sdc, constrained and exceptions passing.

4. Not checked
==============

Clocks are ideal: no tree was built, so hold and clock skew are not judged.
The macros' timing is typical only, derated by 10%, so every figure is an
estimate. Nothing was routed.
