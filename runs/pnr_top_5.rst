.. ---------------------------------------------------------------
.. pnr_top_5.rst  Top placement with taller strips and unit fixes
.. ---------------------------------------------------------------

======================================================
Run pnr-top-5: top placement, strips and unit fixes
======================================================

1. Changes since pnr-top-4
==========================

Run pnr-top-5g is kept. All runs use the synthesis of pnr-top-4 (45,625
cells of the top's own) and the partition's views written from its routed
database, which replace the views that pnr-top-4 was placed with. Run 5a
repeats the kept settings of pnr-top-4p on these inputs. The RTL was not
changed. The changes are in the floorplan script, the functional
constraints and the reports of the repair stage.

* The south strip is 36.72 um and the north strip 59.4 um, so the die is
  1,283.904 x 227.88 um. The switch keeps its box area and narrows from
  235 um to 211 um.
* The status pipes of banks 2 and 3 have their first stage in the bank's
  station and their second in the relay.
* Every gate in the input cone of the configuration registers is held in
  the hub.
* A reset gate stands in the region of the registers that it leads to. A
  gate that leads to registers of two regions is copied once for each
  further region (7 copies).
* In the functional mode the paths to the scan outputs are false.
* The repair stage also reports timing from the global routes
  (``reports/timing_global_route.rpt``).

2. Diagnosis
============

**New partition views.** The views from the routed partition carry arcs to
its scan outputs, and its pins moved. On them the settings of 4p give a WNS
of -521.1 ps against -406.4 ps. The paths from bank 3's chain ends to the
scan output ports on the west edge cross 1,100 um of strip in one cycle
(-461 ps in 5b). The tester strobes those ports only in shift, which the
shift mode times at 100 MHz, so they are false in the functional mode.

**Synchronous reset.** Synthesis built the reset of station 3's write
credit and of the relay's write valid register as one gate, which the
neighbour passes put in station 3's box. The relay, 490 um west, took its
reset from the far end of the south trunk (-347 ps in 4p, -390 ps in 5a).
With a copy of the gate in the relay's box the relay leaves the list, and
the family now ends at bank 3's ``rst_n`` pin (-116 ps), where the trunk
arrives at 1,043 ps. The relay's valid registers keep 169 ps in 5g.

**Configuration registers.** The neighbour passes put gates of the APB
write check in the relay's box, because the same registers feed the relay,
and repair then took the check 500 um east and back (-288 ps in 4p,
-356 ps in 5a). With the whole input cone in the hub (1,051 gates, 257 of
them moved) no path into the configuration registers misses.

**Status pipes.** The first stage of bank 3's status pipe belonged to no
region and was placed 700 um west of the bank (-231 ps in 4p). In the
station's box it no longer misses.

**Strips.** With the fixes above, the misses that remained were wires that
the estimate led round full strips. In 5c the relay's fill data ran north
over bank 2, twice across the switch and back down to bank 3 (-455 ps), and
the switch's response logic dropped into the south strip and came back
(-320 ps). The global route counted 2,828 nets at the north strip's busiest
cut (x = 738 um) and 1,578 at the south strip's (x = 858 um), which need
56.6 and 31.6 um at 50 tracks a micrometre. A taller south strip alone (5f)
brought the overflow from 2,718 to 811 tracks. With the north strip at
59.4 um as well (5g) the overflow fell to 20 tracks and the switch misses by
43 ps. A south strip of 41.04 um (5j) was not better, and at 64.8 um the
north strip leaves the switch too narrow for the core pins, so the
floorplan stopped (5k). With the switch held at 235 um in the taller strips
(5m) the switch missed by 712 ps on 500 endpoints, so much of the gain of 5g
comes from the narrower switch, whose one-cycle paths across the box are
shorter. The strip's height sets how narrow the box can be, because the box
keeps its area and the core pins must fit above it.

**Upper layers for the trunks.** OpenROAD has no layer range for a single
signal net. ``set_routing_layers`` and ``set_wire_rc`` act on every signal
net (or every clock net), and a non-default rule changes only widths,
spacings and vias. The global router chooses the layer of each segment by
its resistance and the net's slack, and it put the long runs of the reset
trunks on M6 and M7 unasked. ``estimate_parasitics -global_routing`` then
times each segment with the layer values of ``set_layer_rc`` (M6 at
12 ohm/um against the placement estimate's average of 32). On the 5g layout
the gated outputs come to -35 ps and bank 3's ``rst_n`` meets, where the
placement estimate gives -93 and -116 ps. The same estimate is worse for the
switch (-199 ps), whose wires detour in the global route, so it is
reported beside the placement figure and not used for repair.

**Repair.** No run of this series was taken back whole. In every run the
setup repair judged the target out of reach after its first rounds and
stopped early, so the figures below are what sizing and a few rebuilt cones
reach on each placement.

3. Runs
=======

The following table lists the runs, all at SS with ideal clocks, after
setup repair. Overflow is in tracks at global route. The last two columns
give the timing from the global routes, where the stage reported it.

====== ============================================ ========= ========= ======== ========= =========
Run    Change                                       WNS (ps)  TNS (ns)  Overflow GR WNS    GR TNS
====== ============================================ ========= ========= ======== ========= =========
4p     as recorded, earlier partition views         -406.4    -59.5     4,727    --        --
5a     4p settings on the routed partition's views  -521.1    -33.3     3,753    -510.5    -104.1
5b     5a with status pipes, configuration cone     -460.9    -28.0     436      --        --
       and reset gate copies
5c     5b with scan outputs false in functional     -454.6    -28.4     2,718    -523.3    -93.7
       mode
5d     5c at a density of 0.49                      -445.6    -32.3     2,987    -582.8    -87.3
5e     5c at a density of 0.51                      -556.4    -39.4     1,098    -471.1    -39.7
5f     5c with a south strip of 36.72 um            -369.4    -24.1     811      -445.6    -34.8
5g     5f with a north strip of 59.4 um (kept)      -150.9    -4.6      20       -210.4    -5.8
5h     5g at a density of 0.49                      -194.5    -8.3      2        -306.8    -16.5
5i     5g at a density of 0.51                      -212.6    -11.7     107      -307.3    -18.7
5j     5g with a south strip of 41.04 um            -436.8    -15.6     102      -322.1    -11.2
5k     5g with a north strip of 64.8 um             --        --        --       --        --
5m     5g with the switch held at 235 um            -712.1    -64.7     24       -633.2    -64.4
====== ============================================ ========= ========= ======== ========= =========

Run 5k stopped in the floorplan, because the switch, about 195 um wide,
leaves 482 pin slots for each core's 493 ports. The global-route figures of 5a come from a
separate global route of its database. Over three placements each, the
kept strips give -151 to -213 ps, against -446 to -556 ps at the old heights,
so the gain is larger than the spread of the placements.

4. Worst paths
==============

The following table compares the failing endpoints by unit, with the
placement estimate. The paths are grouped by their endpoint, except that
paths from the reset synchronizer count as reset families.

=================================== ====== ======== ====== ======== ====== ======== ==============
Unit                                4p     4p (ps)  5a     5a (ps)  5g     5g (ps)  5h, 5i (ps)
=================================== ====== ======== ====== ======== ====== ======== ==============
switch                              282    -406.4   127    -328.2   11     -42.7    -194.5, -212.6
synchronous reset                   51     -347.5   43     -390.4   35     -116.1   -116.1, -117.1
configuration registers             3      -287.6   19     -355.7   0      --       --, --
relay and status pipes              62     -231.5   79     -521.1   31     -150.9   -147.8, -166.2
chains into the hub end             3      -101.5   5      -70.7    0      --       --, --
reset-gated outputs                 20     -96.1    20     -96.1    20     -92.5    -92.4, -92.5
broadcast into banks, other         42     -191.7   51     -387.8   45     -64.1    -129.4, -176.9
total                               463             344             142
=================================== ====== ======== ====== ======== ====== ======== ==============

These lines are from the reports of 5g.

.. code-block:: text

   u_south_strip.g_station[3].u_station.phase[0] -> u_south_strip.relay_flt_payload[39]    -150.94
   u_reset_sync.stage2 -> u_bank3/rst_n                                                     -116.08
   u_reset_sync.stage2 -> core3_rsp_valid                                                    -92.51
   u_cfg_regs.range_limit[42] -> u_bank1/cfg_range_limit[42]                                 -64.12
   u_switch.g_dn[2].u_buffer.read_pointer[1] -> u_switch.g_dn[0].u_buffer.count[3]           -42.71

The relay family now leads. A gate that merges the filter payloads of
stations 2 and 3 belongs to no region, because its inputs come from both,
and it was placed in the north strip above bank 3, so the chain climbs over
the partitions to the north strip and back on its way to the relay. The switch varies most
between placements (-43 to -213 ps). The reset families are set by the
trunks' wire and differ by less than 2 ps.

5. Not checked
==============

The target (WNS of -59 ps, then no overflow) is missed: 5g ends at
-150.9 ps with 142 failing endpoints and 20 tracks of overflow. Clocks are
ideal and the partition is timed by its abstract view. The taller die has
passed the power stage but not the clock tree, routing, the floorplan check
of CI or the early sign-off run. The copied reset gates change the netlist, and the
equivalence proof of the stitched netlist was not run on it. The RTL, the
bench and the port trace were not touched or run.

6. Next changes
===============

* Place the relay's merge gates whose selects come from wide nets with the
  station that drives their data.
* Take the reset trunks to M6 and M7 in the route stage and judge the
  reset families on the global-route estimate, or give the far banks'
  ``rst_n`` pins a trunk of their own along the south strip.
* Compare switch widths between 200 and 211 um over several placements, with
  the core pins on every track if they no longer fit.
