.. ---------------------------------------------------------------
.. route_top_2.rst  Top on the pnr-top-5 floorplan through GDS
.. ---------------------------------------------------------------

=====================================================
Run route-top-2: top to GDS on the taller strips
=====================================================

1. Flow
=======

The top was synthesized from the frozen RTL (commit cb0a60d) against the
routed partition of run route-bank-2 (45,238 cells, 17,853 flip-flops, 110
clock gates) and taken by ``make THREADS=8 final-top`` through every stage
to ``final.gds`` in 28 minutes, on the floorplan of run pnr-top-5g (die
1,283.904 x 227.880 um). Detailed routing stopped at its 30-minute limit.

2. Results
==========

The following table gives the figures of each stage at SS. After the route
the layout is not extractable, so the final figures rest on placement
estimates.

==================== ============ ============ ========== ==================
Stage                WNS          TNS          Hold (FF)  Overflow, markers
==================== ============ ============ ========== ==================
repair               -361.0 ps    -34.3 ns     --         4,289 tracks
clock tree           -994.2 ps    -24.5 ns     +7.6 ps    --
final (estimates)    -1,063.2 ps  -128.3 ns    -4.0 ps    125,247 markers
==================== ============ ============ ========== ==================

At repair the layout read -361.0 ps where run pnr-top-5g read -150.9 ps on
the same scripts. The netlist was synthesized again against the rebuilt
partition view, and this run used eight threads where pnr-top-5g used two,
so the placement differs. The spread of pnr-top-5g's own placements was
-150.9 to -212.6 ps.

The clock tree balances as follows. The partition pins see 697 to 721 ps of
tree and the partitions add 216 to 258 ps of their own, so their registers
stand 47 ps before the mean of the top's 1,020 ps. The top's registers lie
between -78 and +134 ps of that mean, the 3,600 port registers of ``clk``
within -7.8 and +25.0 ps of theirs, and the 81 of ``pclk`` within 0.6 ps.

The worst paths are the reset-gated ready outputs (``core1_snprsp_ready``
at -995 ps against its 646 ps bound) and the switch's response stages
(-380 ps). The global route with the route stage's layer adjustments ended at
57,852 tracks of overflow against 4,289 in the repair stage's route at full
capacity, most of it in the north strip around the switch, and the router
left 125,247 markers.

3. Diagnosis and next steps
===========================

The clock tree costs the top 600 ps of its placed slack, because the
reset-gated outputs and the switch's paths end at ports and partition pins
whose budgets count from the mean clock arrival, while the tree adds
delay to the launching registers. Those outputs need their registers on an
early branch, and the reset gating needs its trunk on the upper layers.
The route stage's layer adjustments, which suit the partition, cut the
top's capacity by a quarter where the north strip is already full, so the
top needs adjustments of its own, judged at global route, before detailed
routing is tried again. 183 top pins lie within one track of a supply
strap and must be placed clear of the straps as the partition's are.

4. Not checked
==============

The flow's own extraction refused the layout. The sign-off command's
extraction annotated all but 100 nets, and its run read -537.6 ps of setup at
SS on the top's registers and -702.6 ps at the reset-gated outputs. That run
was stopped after 76 minutes with the routing and design-rule checks
unfinished, so it wrote no figures to ``runs/signoff.csv``. Its misses stand
in ``signoff/pending``. Equivalence, structure, crossings, power and drop
were not judged, because the netlist reader stopped on a cell and a net of
one name. The floorplan script now names those nets apart (commit e22e825),
and the top rebuilt with it reached ``final.gds``, but it was not signed off
again.
