.. ---------------------------------------------------------------
.. pnr_top_2.rst  Top placement after the RTL timing fixes
.. ---------------------------------------------------------------

==============================================
Run pnr-top-2: top after the RTL timing fixes
==============================================

1. Changes since pnr-top-1
==========================

The RTL took the three fixes of run pnr-top-1: the ready outputs come from
registers at the switch, the APB request is copied into ``clk`` registers
before its legality check, and the up links of banks 0 and 3 pass a register
stage. The floorplan gives each outer stage a region in the north strip,
halfway between the switch's edge and its bank's centre.

2. Results
==========

=================================== ============== ==============
Figure                              pnr-top-1      pnr-top-2
=================================== ============== ==============
Top's own cells in synthesis        44,006         44,246
WNS at SS after repair              -784.9 ps      -706.8 ps
TNS                                 -376.4 ns      -354.0 ns
Utilization                         67%            67%
Overflow after global route         20,902         11,229
Tightest spot                       389%           298%
=================================== ============== ==============

The three path families of pnr-top-1 are gone: the APB request now reaches
its copy with 938 ps to spare, and neither the ready outputs nor the outer
up links are among the worst paths.

3. Worst paths and diagnosis
============================

* Bank 1's response data into its 8-beat buffer in the switch, -707 ps.
  The path leaves the partition at 157 ps and then crosses a chain of 13
  repair buffers with two wire segments of 550 and 260 ps: the buffer's
  entries are spread across the switch region, away from bank 1's pins, and
  the wire detours round the congested switch. The next fix is a sub-region
  for each bank's response buffer on the side of the switch that faces its
  bank.
* ``rst_n`` to the reset synchronizer, -620 ps. With the synchronizer at the
  switch, the reset pin on the west edge is 680 um away, and the bound of
  one cycle on the reset's assertion also covers the synchronizer's whole
  synchronous fan-out through its clear arc. The next fix is a bound that
  names the ready outputs, where the assertion must arrive within the cycle,
  with the synchronizer back at the west edge.

4. Not checked
==============

Clocks are ideal and nothing was routed. The partition is timed by its
abstract view.
