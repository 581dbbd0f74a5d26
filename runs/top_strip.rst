.. ---------------------------------------------------------------
.. top_strip.rst  South strip wiring of the first top placement
.. ---------------------------------------------------------------

===============================================
Run pnr-top-0: south strip of the first top
===============================================

1. Failing result
=================

The first placement of the top, on the RTL whose hub-side links ran point to
point from each bank to the hub, was judged against the planned strip
heights. The busiest cut of the south strip, next to the hub at x = 87.8 um,
carried 6,786 nets where the 30 um strip holds about 660. Global routing
reported 78% of the die over capacity, and placed timing was WNS -1.02 ns,
TNS -2,112 ns, with the top at 70% utilization.

2. Diagnosis
============

Each bank has about 630 hub-side signals. With a link of its own from every
bank, about 2,500 wires met at the hub, four times the plan's 620. Repair then
buffered the long links, which multiplied the nets at the cut and the area.
The plan's south strip assumes shared pipelined buses.

3. Fix
======

The hub-to-bank traffic (configuration, fill data, filter results) became
one broadcast bus with one relay stage near x = 620 um for the far banks.
The bank-to-hub links (line writes, filter requests, memory reads, error
reports) became chains with a station under each bank. Each bank inserts in
its own slot of four, so slots never collide by construction, and the hub
knows a flit's bank from its slot. A station queue, sized to the link's
credits, is the only staging of write beats, and a line leaves only with a
writeback line granted by credit.

4. Figures before and after
===========================

The following table compares the two RTL versions.

================================ ================== =======================
Figure                           Point to point     Shared buses
================================ ================== =======================
Wires at the cut next to the hub about 2,500        650 (counted in the RTL)
Top's own cells in synthesis     45,364             43,884
Top's own flip-flops             17,431             17,269
Bandwidth a bank, each chain     one flit a cycle   one flit in four
================================ ================== =======================

One flit in four a bank is enough: the filter serves one request a cycle for
the whole cache, and memory reads and writes are bounded by the AXI port at
one beat a cycle. Bank 3 reaches about 0.17 filter requests and 0.175 memory
reads a cycle alone, because its two credits do not cover its round trip.

5. Not checked
==============

The placement of the new strip is in run pnr-top-1. The figures of pnr-top-0
come from a scratch synthesis of the first top RTL and are kept only as the
cause of this change.
