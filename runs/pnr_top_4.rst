.. ---------------------------------------------------------------
.. pnr_top_4.rst  Top placement with laid-out resets and chain merges
.. ---------------------------------------------------------------

=======================================================
Run pnr-top-4: top placement, resets and chain merges
=======================================================

1. Changes since pnr-top-3
==========================

Run pnr-top-4p is kept. All runs use a new synthesis of today's RTL (45,625
cells of the top's own, 17,853 flip-flops), so run 4a repeats the kept
floorplan of pnr-top-3 on it. The RTL was not changed. The changes are in the
floorplan script, the functional constraints and the top's placement
density.

* The ``clk`` reset synchronizer is fixed in the hub's north-west corner and
  drives one buffer beside it. From there the reset runs in fixed trunks of
  inverters that repair leaves alone: one along the north strip to the gated
  core outputs, one down the hub to the gated AXI outputs, and two to the
  synchronous reset's region buffers and the banks' ``rst_n`` pins.
* Each gate of a ready or valid output stands at its port's pin, one drive
  size up.
* A cell outside the regions takes the reset buffer of the register that it
  drives.
* Gates that merge the payloads of several chain sources in the input cone of
  the hub end are placed with the source nearest the hub. The stage
  registers no longer draw the cells that drive them into their boxes.
* The floorplan stops if any reset load's polarity differs from synthesis.
* In the functional mode with ``scan_en`` held low, the paths into scan
  inputs and into the lockup latches are false.
* The top is placed at a density of 0.50 instead of 0.55.

2. Diagnosis
============

**Reset-gated outputs.** In 4a the gates of the 21 outputs hung on the
synchronous reset's nets behind chains of repair buffers with 150 to 230 um
gaps, and the synchronizer's output loaded 11.8 fF, which took its clear arc
to 144 ps. With a trunk of its own and the synchronizer loaded by one buffer,
the clear arc takes 83 ps and each 60 um inverter stage 33 to 37 ps. The
core ports lie up to 790 um from the ``rst_n`` pin, so the wire alone takes
about 450 ps of the 646 ps that the output delay leaves. The remaining miss
of 85 to 97 ps is set by the estimate's average wire resistance. These lines
are from run 4k.

.. code-block:: text

   rst_n (in)                                         10.6
   u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1)     93.2
   reset_sync_head/Y (BUFx6f)                        129.0
   reset_gate_core_0 .. _13/Y (INVx11), 14 stages    664.6
   reset_leaf_core2_0/Y (INVx6)                      692.8
   _047776_/Y (NOR2x2)                               735.9
   core2_snp_valid                     slack          -90.5

**Synchronous reset.** Its region buffers were placed freely and fed through
repair's chains from the synchronizer's own net (-536 ps at the relay in
4a). Fixed at the middle of their regions and tapped from trunks of buffers,
they still left the relay's valid register at -514 ps in 4k: the register's
reset gate had joined station 3's reset buffer by its neighbours' vote, at
the end of a trunk that took 1,070 ps to reach x = 1,188 um, and its reset
came back 500 um from there. In 4m such a gate takes the buffer of the
register that it drives, and the trunks are inverters every 60 um.

**Chains into the hub end.** The worst path of 4a ran from station 1 west to
station 0, up to the north strip's edge, east to the relay and back west to
the hub end, 1,681 ps in all. Synthesis had merged the relay's register with
both stations' payloads in one gate, which the floorplan's neighbour rule
had put in the relay's box. Moving every such gate into the hub end's own box
(4g) removed the family but tripled the bus in the south strip and raised the
overflow to 175,591 tracks. With the gates at the source nearest the hub the
family stays within 102 ps in 4p. The relay's own merges are best left to
the neighbour passes: in its box (4k) they took the overflow to 73,886
tracks, and at station 2 (4i, 4q) station 3's payloads and the switch
missed by up to 903 ps.

**Relay.** The relay was also tried midway between stations 2 and 3 (4f)
and west of station 2 (4h). At x = 980 um its hub side missed by up to
618 ps, and west of station 2 the whole layout was 173 ps worse than 4g, so
it stays halfway between the hub and bank 3.

**Scan lockup latches.** The kit's scan flip-flops have a setup arc on SI
without a condition beside the two that need SE high, so holding ``scan_en``
low left the latch-to-SI paths timed at half a cycle (-461 ps in 4a). They
are false in the functional mode, and the shift mode times them.

**Reset polarity.** Runs 4b to 4k carried polarity faults in the reset: in
4b to 4d the banks' ``rst_n`` pins were taken for gated outputs (their scan
outputs reach top ports) and hung on the gating trunks, and in 4e to 4k the
21 gated outputs and the banks' pins had the wrong polarity. Their timing is
comparable, but their netlists are not functional. The floorplan now checks
the parity of every load of the synchronizer against the netlist and stops
on a fault. It stopped on a copy with the leaves' parity rule reversed (21
loads) and passes all 1,017 loads from 4m on.

**Repair.** The setup repair is taken back whole when its full timing ends
with a worse WNS than it began. In 4m it reached a TNS of -101.7 ns but a WNS
of -1,426 ps and was taken back, and so it was in 4c, 4e, 4j and 4n (density
0.60). At a density of 0.50 (4o) it held. Between runs that differ only in
the relay's box (4f and 4g) the worst slack moved by 857 ps, so single runs
rank changes only roughly.

3. Runs
=======

The following table lists the runs, all at SS with ideal clocks, after setup
repair where it was kept. Overflow is in tracks at global route. Runs 4a and
4b use the old functional constraints in both stages and 4c in placement
only.

====== ============================================== ========= ========= ========
Run    Change                                         WNS (ps)  TNS (ns)  Overflow
====== ============================================== ========= ========= ========
4a     pnr-top-3j scripts on today's netlist          -570.6    -137.1    15,061
4b     buffer trunks to the gated outputs             -640.9    -167.6    3,056
4c     4b with synchronous reset trunks               -1,133.0  -382.0    6,712
4d     4c with merge gates in the chain stages'       -671.8    -46.3     4,000
       boxes (first cone only) and scan false paths
4e     4d with inverter trunks and gates at the pins  -971.3    -405.3    16,459
4f     4e, all merge gates in the stages' boxes,      -1,274.9  -102.0    115,092
       stage loads not followed, relay at x = 980
4g     4f with the relay back at x = 607              -417.8    -29.0     175,591
4h     4g with the relay west of station 2            -591.1    -44.4     130,548
4i     4g with merge gates at the source nearest the  -743.0    -106.4    5,136
       stage
4j     4i with stage loads followed                   -760.0    -259.4    1,515
4k     4i with the relay's merges in its box          -513.8    -21.7     73,886
4m     4k with polarity fixed, reset by driven        -839.8    -215.1    73,358
       register, inverter trunks
4n     4m at a placement density of 0.60              -852.0    -235.6    72,433
4o     4m at a placement density of 0.50              -581.0    -62.2     78,046
4p     4o with the relay's merges left to the         -406.4    -59.5     4,727
       neighbour passes (kept)
4q     4o with the relay's merges at station 2        -903.1    -149.6    5,360
====== ============================================== ========= ========= ========

Run 4l, 4k with a relay box of 160 um, was stopped when the polarity faults
were found.

4. Worst paths
==============

The following table compares the failing endpoints of 4a and 4p by unit. An
endpoint with paths in two groups (``rst_n`` and the synchronizer) counts in
each.

=========================== ============ ============ ============ ============
Unit                        4a endpoints 4a worst(ps) 4p endpoints 4p worst(ps)
=========================== ============ ============ ============ ============
switch                      324          -432.1       286          -406.4
synchronous reset           146          -535.8       51           -347.5
configuration registers     51           -540.9       9            -287.6
relay and status pipes      66           -404.2       62           -231.5
chains into the hub end     194          -570.6       3            -101.5
reset-gated outputs         40           -485.7       20           -96.1
scan lockup latches         11           -460.9       0            --
other                       53           -147.7       32           -86.8
=========================== ============ ============ ============ ============

These lines are from the reports of 4a and 4p.

.. code-block:: text

   4a
   u_south_strip.g_station[1].u_station.err_read_pointer[1] -> u_south_strip.end_err_payload[20]  -570.56
   u_cfg_regs.held_wdata[12] -> u_cfg_regs.range_en[0]                                            -540.90
   u_reset_sync.stage2 -> u_south_strip.relay_wr_valid                                            -535.77
   rst_n -> core1_req_ready                                                                       -485.67
   scan_lockup_16_34/Q -> u_snoop_filter.fltr_entry[3]/SI                                         -460.90
   4p
   u_switch.g_dn[0].u_buffer.read_pointer[0] -> u_switch.g_dn[1].u_buffer.count[2]                -406.35
   u_switch.g_dn[0].u_buffer.read_pointer[0] -> u_switch.g_rsp[0].u_rsp_stage.main_data[38]       -374.28
   u_reset_sync.stage2 -> u_south_strip.relay_wr_valid                                            -347.45
   system_ready -> u_cfg_regs.range_en[0]                                                         -287.60
   u_reset_sync.stage2 -> core3_req_ready                                                          -96.10

The switch now leads. The response buffers' read pointers reach the other
banks' counts and the response stages through the per-core arbiters, and
in 4g free cells of that logic stood outside the switch's box at both ends.
The configuration registers miss on the legality check of an APB write,
whose gates repair rebuilt and placed up to 900 um out of the hub (-1,275 ps
in 4f). The relay's valid register still misses through its reset, which
was not traced again after 4k.

5. Not checked
==============

The target (WNS of -59 ps, then no overflow) is missed: 4p ends at
-406.4 ps with 463 failing endpoints and 4,727 tracks of overflow, against
-570.6 ps, 885 endpoints and 15,061 tracks in 4a. The placement noise seen
here is larger than several of the differences in the table, and each
setting was run once. The RTL, the bench and the port trace were not
touched or run, because the RTL did not change. Clocks are ideal, and the partition is timed by its abstract
view. The fixed reset trunks share the hub's channel with the clock trunk of
``flow/top/clock.tcl``, which was not run on these layouts. The floorplan
check passes 15 of its 16 checks on 4p. Unit placement fails on 13 tie
cells of the writeback buffer's register file that stand just east of the
hub (56 in pnr-top-3j). The early sign-off run was not run.

6. Next changes
===============

* Give the long reset and chain nets upper-layer routing (M6 and M7) in the
  router and the estimate. At M6's resistance the gating trunk would meet.
* Keep the setup repair from being taken back whole on this top, so that a
  run's floorplan can be judged by its repaired timing.
* Give the switch's response arbitration room inside its box, so that the
  read pointers' logic stays between the response columns.
* Fix the configuration registers' legality logic in the hub, so that repair
  cannot move it out, and trace the relay's valid registers.
* Compare the kept settings over several placements.
