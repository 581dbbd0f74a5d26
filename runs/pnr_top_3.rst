.. ---------------------------------------------------------------
.. pnr_top_3.rst  Top placement with a taller north strip
.. ---------------------------------------------------------------

=================================================
Run pnr-top-3: top placement, strips and reset
=================================================

1. Changes since pnr-top-2
==========================

Run pnr-top-3j is kept. Against pnr-top-2 it has the following changes, all
in the floorplan script and the top's constraints. The RTL and the netlist
are those of pnr-top-2.

* The north strip is 54 um instead of 36, so the die is 1,283.904 x 216 um.
* Each bank's response buffer has a box in the switch's lower band, in bank
  order, and the rest of the switch fills the upper band.
* Each station stands in a 68 um box under the middle of its partition's
  hub-side pins, and the hub end of the south strip in the hub's lowest
  60 um.
* ``rst_n`` and its synchronizer sit in the hub's north-west corner, and the
  synthesis inverters of the synchronous reset are replaced by one buffer a
  region and polarity.
* The constraints time the assertion of ``rst_n`` through the synchronizer's
  clear and bound it at the 21 outputs that it gates.

2. Diagnosis
============

Most of the misses of pnr-top-2 were wires that the estimate led round full
parts of the strips. The worst path, from bank 1 to its response buffer,
covered 120 um on the die and 1,571 um of wire. The global route of that
layout put 11,331 tracks of overflow on the die: 1,301 in the north strip at
the switch's centre, 3,251 in the south strip (at the hub's mouth and at
stations 1 and 2) and 6,779 over the partitions, where the router had pushed
strip wires that found no room.

**Response buffer of bank 1.** The buffer's entries were spread over the
whole switch. With a box for each bank's buffer the entries left the list of
misses in every later run. The buffers' pointers still miss through the
reset.

**Reset.** The -620 ps path was the wire from the ``rst_n`` pin to the
synchronizer at the switch, checked as recovery. The synchronizer's fan-out
was not in it, because the timer follows no clear arc unless told to. So the
gating of the ready and valid outputs, which must fall in the cycle of the
assertion, was not timed at all. With the clear arcs followed, the pnr-top-2
layout misses by 2.37 ns at ``axi_wvalid`` (run pnr-top-3r in the table
below). The constraints now bound ``rst_n`` at the synchronizer's clears and
the 21 gated outputs, each with a written reason, and exclude the assertion
into the synchronous resets, which take it on a later edge. The synchronous
reset itself, 980 pins behind a tree of six synthesis inverters whose last
nets drive 190 to 300 pins each, was chained by repair across both strips,
so the floorplan now gives each region one buffer for each polarity. With the clear arcs followed, the
old bound of 5 ns on ``presetn`` left ``apb_pready`` nothing after its 5 ns
output delay (-382 ps in 3j), so after the runs it became one ``pclk``
cycle, 10 ns.

**Congestion at (718, 31).** Station 2's box stood at its partition's west
end, 40 to 180 um west of the bank's hub-side pins (x = 759 to 902), so the
station's wires and the buses met at its north-east corner. A box over the
whole pin span (pnr-top-3b) piled the station's logic at its ends, and a
68 um box under the middle of the pins, with the hub end moved down, brought
the south strip to 325 tracks of overflow.

**North strip.** The switch is a crossbar laid out along the strip, and the
cut through its centre carried 1,817 nets in 36 um. At 54 um and the old
switch width of 352 um the north strip overflowed by 493 tracks
(pnr-top-3c), but the crossbar's one-cycle paths across the box missed by up
to 1.1 ns. The kept run uses a 235 um switch.

3. Runs
=======

The following table lists the runs, all at SS after setup repair with ideal
clocks and the new constraints, before the ``presetn`` bound changed.
Overflow is in tracks at global route.

====== ============================================== ========= ========== ========
Run    Change                                         WNS (ps)  TNS (ns)   Overflow
====== ============================================== ========= ========== ========
2      pnr-top-2 as recorded (old constraints)        -706.8    -354.0     11,229
3r     pnr-top-2 timed with the new constraints       -2,370.1  -393.0     11,229
3a     bands for port stages and response buffers in  -3,323.7  -6,948.1   --
       the 36 um strip, stations over the pin span,
       hub end, reset at the pin
3b     54 um strip, switch 235 um, response buffers   -862.5    -200.6     46,478
       only
3c     3b with the switch at 352 um and 68 um         -1,562.9  -919.6     12,098
       stations
3d     3c with the switch at 235 um                   -823.2    -231.4     32,813
3e     3c with a band for each core's port stages     -2,414.0  -4,696.7   --
3f     3c with the synchronizer west of the switch    -1,607.8  -1,292.7   16,145
3g     3c with the reset fan-out by region            -1,163.3  -869.9     14,021
3h     3g, cells outside regions join a neighbour's   -1,554.8  -841.9     10,552
       reset buffer
3i     3h with a 120 ps transition limit              -5,444.5  -4,561.9   --
3j     3h with the switch at 235 um (kept)            -580.0    -87.5      13,061
3k     3j with the hub's box around the writeback     -550.1    -358.4     12,805
       macros
====== ============================================== ========= ========== ========

Run 3a was stopped in setup repair, 3e during global route and 3i after the
electrical repair, which had added 48,279 buffers. The overflow of 3b comes
from a separate global route of its database. A separate global route of 3j
puts 3,616 tracks of overflow over the switch's east half, 8,317 over bank 2
where they spill, and 325 in the south strip. Timed with the 10 ns bound on
``presetn``, 3j has a WNS of -580.0 ps and a TNS of -87.2 ns. Runs 3j and
3k differ only in the hub's boxes, and their spread of 30 ps in WNS and
270 ns in TNS shows how far placement noise reaches.

4. Worst paths of 3j
====================

481 endpoints miss, ``apb_pready`` among them under the old bound. The
following lines are from the reports by path group.

.. code-block:: text

   max_delay/setup group path delay
   core0_req_ready (output)              646.00 1187.07 -541.07 (VIOLATED)
   core2_rsp_valid (output)              646.00 1153.60 -507.60 (VIOLATED)
   max_delay/setup group clk
   u_south_strip.end_wr_payload[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1113.24 1693.23 -579.98 (VIOLATED)
   u_south_strip.end_wr_payload[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.77 1680.92 -568.15 (VIOLATED)

The families by unit are these.

====================================== ========= ========== ===========
Unit                                   Endpoints TNS (ns)   Worst (ps)
====================================== ========= ========== ===========
south strip chains into the hub end    211       -55.5      -580.0
switch response stages                 86        -7.5       -276.1
stations                               60        -7.3       -239.6
switch snoop queues                    30        -3.6       -173.0
reset-gated core and AXI outputs       18        -5.6       -543.5
====================================== ========= ========== ===========

By bank, the worst paths from each partition's outputs end at the hub end of
the filter chain (banks 0 and 1, -329 and -542 ps) and at the relay (banks 2
and 3, -28 and -46 ps). Into the partitions only ``rst_n`` misses, at banks 1
and 3 (-184 and -157 ps), because the partitions' reset pins stay on the
synchronizer's own nets.

The chains from stations 0 and 1 into the hub end cover 420 um in one cycle
on 1,400 um of estimated wire, so the hub's mouth is still short of room.
The reset-gated outputs lie 600 to 700 um from the synchronizer and have
646 ps (core) or 706 ps (AXI) after their output delay. Three paths start at
the scan lockup latches that the stitch stage adds and end at the snoop
filter's request registers (-481 ps). They were not examined.

5. Clock tree trial
===================

``flow/top/clock.tcl`` was run on the 3j database by a driver outside the
repository, at SS only. The partition's present timing view was written
before the partition's tree: its ``clk`` pin loads 3.47 pF and its insertion
delay is 0 ps. With that view the leaf buffers at the partitions reached
4.5 ns of slew and the registers spread over 1,486 ps. With a copy of the
view whose ``clk`` pin loads 2 fF and has 300 ps of insertion delay, an
estimate, the tree gave the figures below.

================================ ================================
Figure                           Value
================================ ================================
Trunk                            7 buffers to (680.8, 189.0) um
Sinks at the centre tap          9,075
Latency at the partition pins    884 ps
Latency of the top's registers   up to 1,737 ps
Register spread by the timer     610 ps
pclk register spread             88 ps
================================ ================================

The registers behind clock gates arrive 200 to 400 ps after the rest, and the
builder does not balance them against the main tree, so the port registers
are not yet within sign-off's spread.

6. Not checked
==============

The scan chains were stitched by the flow's stitch stage in every run from
3b on. In 3a that stage stopped on the top, and repair ran on the unstitched
placement. Clocks are ideal, nothing was routed, and the partition is timed by
its placed abstract. The kept floorplan fails the floorplan check's unit
placement, because 56 tie cells of the writeback buffer's register file land
just east of the hub. The RTL was not changed, so the bench was not rerun.
The constraints were read by synthesis's parser but the top was not
synthesized again.
