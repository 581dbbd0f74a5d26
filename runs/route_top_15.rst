.. ---------------------------------------------------------------
.. route_top_15.rst  Top on the 6:1 outline, and its hold repair
.. ---------------------------------------------------------------

=================================================================
Runs route-top-15 to route-top-22: the 6:1 outline and hold cells
=================================================================

1. Outline
==========

The locked limits hold the top to the specification's 6:1 strip
(``die_aspect`` 5.94 to 6.06, ``die_area_um2`` at most 342,000). The
strips keep their heights, so the die is 238.68 um tall and 1,432.512 um
wide (6.0018:1, 341,912 um2), and the 148.6 um over the old width went to
the hub, now 226.368 um wide. The following table gives the placement of
each floorplan on the same netlist, at SS with ideal clocks, on the
placement estimate and on the stage's global route.

============ ================================================ ========= ========= =========
Run          Floorplan                                        WNS (ps)  TNS (ns)  GR WNS
============ ================================================ ========= ========= =========
route-top-11 old outline, 77.76 um hub                        +55.9     0.0       -134.3
route-top-15 6:1, second register file 28 um east of the      -41.6     -0.19     --
             first, hub logic free in the whole hub
route-top-16 6:1, register files stacked as before, hub       -120.4    -3.43     --
             logic free in the whole hub
route-top-17 6:1, register files in one column beside the     +34.6     0.0       -136.2
             hub end, boxes for the writeback buffer and
             the AXI write registers
============ ================================================ ========= ========= =========

In route-top-15 and route-top-16 every failing endpoint was one family,
``axi_wready`` into the AXI write data registers: the select between the
register files' read data and the spill entries spread over the wider
hub and stood 50 to 100 um from the registers that it feeds (two wire
stages of 84 and 91 ps on the path). All traffic from the partitions
enters the hub at its south-east corner, through the hub end of the south
strip, so the writeback buffer was moved next to it: its register files
stand in one column 18.6 um west of the hub end's box, pins facing west,
with the AXI write registers under them and the buffer's logic and the
AXI read side in a box between them and the hub end. The filter macros
stay at the west edge with the APB, configuration and filter logic.

2. Hold repair
==============

A reading of route-top-8 and route-top-11 before their route stages'
hold repair found them short by about the same total (10.5 and 11.2 ns
over 1,482 and 1,831 endpoints). Replayed on route-top-11's state, the
repair added 9,384 buffers, of which 4,059 reached TNS 0: by default it
pads ends that already meet the margin. With the layout tool's option to
repair only what misses it added 1,795, and with the kit's HB delay cells
as well 929. The core input paths need the most: the port register's
clock against sign-off's reference, the 5% derate on the clock paths,
which gets no common-path credit against a reference pin, the uncertainty
and the hold time asked 55 ps on route-top-8 and 79 ps on route-top-11
(median), 134 ps on the worst path read.

The top's hold repair now takes the HB cells, only for that step, with
that option (``tools/hold_settings.tcl``), and the port inputs are held
against sign-off's FF reference from the tree stage on, so that their
cells are placed before the global route. The partition keeps its
signed-off repair. The following table gives the hold cells that each
stage added on the 6:1 floorplan.

============ ============================================= ========== ===========
Run          Hold repair                                   Tree stage Route stage
============ ============================================= ========== ===========
route-top-17 buffers, default padding                      8,341      8,121
route-top-18 HB cells, default padding                     4,532      10,050
route-top-20 HB cells, misses only, ports from the tree    3,791      2,356
============ ============================================= ========== ===========

Route-top-20's global routes met every hold item (+5.7 ps) and read
-161.4 ps of setup after the stage's repair. Its detailed route had 352
markers after a quarter of an hour, 311 of them at the hub's south-east
corner, where AXI pins placed up to x = 224 um met the south strip's
buses at the hub end: the AXI pins now keep west of the hub end
(route-top-21). Route-top-21 was stopped for the partition rebuilt with
rows R20 and R21 and the top resynthesized with R21 (route-top-22).

Route-top-22 reached its ECO stage and read -125.7 ps of setup on the
flow's own extraction, on 127 endpoints from ``core3_rsp_ready`` into the
response stage's ``main_data`` registers: five hold cells that the tree
stage had put on the ready input's shared net, for one neighbour's hold,
took 145 ps from all 138 registers that it enables. The hold repair of
both stages now keeps its cells off paths with less setup slack than a
margin (150 ps at the tree stage, 20 ps on the global routes). Route-top-22
is not a record of the partition as frozen: it was built against the
partition's view at 295.488 um, before the outline was held at 293.760 um.

3. What failed or was left
==========================

* Route-top-15, 16, 18, 19, 20 and 21 were stopped once they had given
  their figures; route-top-19 held the port inputs from the tree stage
  with the default padding and was replaced by route-top-20.
* Setup on the global routes is 25 to 35 ps worse than on the old outline
  (-161.4 against -134.3 ps), since everything between the hub and the
  partitions is 148.6 um longer. The worst path on route-top-18's global
  routes was an output port, ``core3_snprsp_ready``.
