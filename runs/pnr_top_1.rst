.. ---------------------------------------------------------------
.. pnr_top_1.rst  Top placement on the shared-strip RTL
.. ---------------------------------------------------------------

====================================
Run pnr-top-1: top through placement
====================================

1. Runs
=======

The top was placed on the RTL with shared strip buses (44,006 cells),
around four copies of the partition's abstract from run pnr-bank-1. The
following table lists the runs that decided the floorplan. Overflow counts
routing tracks at global route.

====== ========================================= ========== ============= ===========
Run    Change                                    WNS (ps)   TNS (ns)      Overflow
====== ========================================= ========== ============= ===========
b1     switch region 341 um wide, snoop region   -1,412     -1,770        2,409,626
b2     unnamed logic joins its neighbours'       -1,516     -970          17,570
       region
b3     switch split into one column a core       -3,302     -5,280        707,203
b4     one switch region, each core's pins over  -785       -376          20,902
       its quarter, reset synchronizer at the
       switch
b5     b4 and the ready register at the switch   -1,239     -610          24,462
====== ========================================= ========== ============= ===========

Run b4 is kept. Before b2 the placer left much of the switch's logic in the
south strip, and letting unnamed logic join its neighbours' region cut the
overflow by a factor of about 140. Run b5 shows that small floorplan changes
still swing WNS widely, so the top is not stable yet.

2. Results of b4
================

The die is 1,283.904 x 198 um with the banks at x = 77.760, 381.888, 686.016
and 990.144 and channels of 10.368 um. Cell area is 170,493 um2, 67%
utilization, with 6,646 repair buffers. The tightest routing spot is 389% at
station 2's corner, and 12.6% of the die is over 100%. The busiest cuts fall
inside the station and switch regions, so they count local wiring as well as
the buses: 1,777 nets in the south strip and 1,860 in the north.

3. Worst paths
==============

Three families of paths need the RTL:

* ``system_ready`` to the core ready outputs, -785 ps: one register near the
  hub drives ready pins about 600 um away, inside the 611 ps core-port budget.
* The APB request's held fields to the configuration registers, -532 ps under
  the 1,176 ps bound of the crossing: the write-legality check is a deep
  chain computed from the ``pclk`` registers.
* The switch to bank 0's up link, -533 ps: bank 0's pins lie 140 to 430 um
  west of the switch, and the partition leaves 400 ps outside.

The fixes are registers at the switch for the ready outputs, a capture of the
APB request in ``clk`` registers before its check, and a register stage on the
up links of the outer banks.

4. Not checked
==============

Clocks are ideal and nothing was routed. The partition is timed by its
abstract view, so paths inside it are left out, and the macros' views are
typical only. The cut next to the hub was not measured on its own.
