.. ---------------------------------------------------------------
.. synth_sizing.rst  First synthesis and the tracker entry count
.. ---------------------------------------------------------------

=======================================
Run syn-1: first synthesis and sizing
=======================================

1. Purpose
==========

The specification sizes the partition by ``TRACKER_ENTRIES``: the value
within 6 to 12 that brings the partition nearest the planned 26,000 cells.
The first synthesis of the full-size RTL gives the count to decide it.

2. Results
==========

Both levels were synthesized at the SS corner with LVT flip-flops and
clock gates and RVT and LVT logic, at 1,176 ps, with the partition a black
box at the top. The following table lists the counts.

=========== ======== ============ =========== ============ ===================
Run         Level    Entries      Cells       Flip-flops   Note
=========== ======== ============ =========== ============ ===================
syn-1a      l2c_bank 8            42,273      11,057       first RTL, high
                                                           effort
syn-1b      l2c_bank 6            36,053      9,811        first RTL
syn-1c      l2c_bank 12           48,830      13,462       first RTL
syn-2       l2c_bank 6            37,827      9,847        after the model fixes
syn-1d      l2c      --           55,554      22,705       point-to-point strip
syn-3       l2c      --           43,884      17,269       shared strip buses
=========== ======== ============ =========== ============ ===================

An entry costs about 2,150 cells, against the planned 1,150, and the logic
outside the tracker is about 23,000 cells. No entry count within 6 to 12
reaches 26,000, so ``TRACKER_ENTRIES`` is set to 6, the nearest, and the
planned partition size is corrected to about 38,000 cells. No logic was added
or removed to reach a size.

3. Where the cells are
======================

The partition's flip-flops at 6 entries are about 3,000 in the line buffers,
2,600 in the input queues (20 flits of 128 data bits), and the rest in the
tag and data pipelines, pseudo-LRU (448) and control. The top's own logic is
led by the core-side switch (about 27,000 cells: the 8-beat response buffer
of each bank, the input stages and the response output stages), then the
south strip's stations and relays (7,500) and the writeback buffer (3,000).
Both levels stay below the sign-off bar of 1.5 times the locked ``cells``
setting (78,000 for the partition, 52,500 for the top).

4. What was not checked
=======================

The counts come from synthesis alone. Area after scan insertion, the clock
tree and repair is in the placement records.
