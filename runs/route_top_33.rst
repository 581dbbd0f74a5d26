.. ---------------------------------------------------------------
.. route_top_33.rst  The strip's cut at the hub's east edge
.. ---------------------------------------------------------------

==============================================
Route-top-33: the strip's cut at the hub's edge
==============================================

1. Cause
========

The 25 markers that route-top-32 left after the route stage's hour lay at
the hub's south-east corner, where the south strip passes under partition
0's west end. The placement's global route of the committed flow (the
RTL of 1a3b28a) showed the same place: 500 of its 628 overflowing gcells
lay in the column x = 220 to 227 um, y = 0 to 36.5 um, all of them short of
horizontal tracks, and the strip report counted 1,691 nets across the cut
at x = 226.4 um against 650 planned. A census of the tree stage's cells
found the hub end's box (x = 169.6 to 224.2 um) nearly empty and its logic
piled at the box's east edge and beyond it, under partition 0, at up to
46% of the area. Of the 2,103 nets through the overflowing column, most
run from a gate east of the hub's edge to a buffer or register west of it,
for example::

    _068424_/Y (224,7) -> u_wb_buffer.w_data[72]/D (166,6)
    _063903_/Y (228,7) -> rebuffer22933/A (208,7)

So these nets cross the only way from the hub to the stations twice, into
the strip and back.

2. Fix
======

The strip under partition 0's west end (x = 224.2 to 246.4 um, below the
partition's halo) is placed to 10%. A hard blockage there was refused by
the detailed placer, since 70 fixed tap cells and a reset trunk inverter
stand in it.

3. Result
=========

Route-top-33 is route-top-32's netlist and flow with that blockage alone,
in a work tree of its own. The following table compares the two.

=================================== ================== ==================
Figure                              route-top-32       route-top-33
=================================== ================== ==================
Nets across the strip's cut         1,691              1,531
Placed, SS                          +28.8 ps           +42.4 ps
Placement's global routes           -58.9 ps, 1,131    -55.6 ps, 464
                                    edges over         edges over
Tightest gcell, placement           139%, corner       121%, core pins'
                                                       band
After the tree stage (setup, hold)  +9.6, +1.6 ps      +46.1, +0.2 ps
Tightest gcell, route stage         137%, corner       125%, corner
Route stage, after repair           -3.5 ps            -114.2 ps
                                    (TNS -4.9 ps)      (TNS -7.7 ns)
Router markers                      25 after the hour  0 after the fifth
                                                       iteration (about
                                                       15 minutes)
Final, flow extraction, SS          -43.7 ps           -53.8 ps
=================================== ================== ==================

The route stage's setup repair started from -358 ps at
``u_bank1/fill_data[78]`` and ended at -114.2 ps, against -3.5 ps on
route-top-32, but the detailed route and extraction brought the final
stage back to -53.8 ps. Its worst paths are the writeback buffer's line
match into ``u_wb_buffer.line_waits`` (-53.8 ps) and
``u_axi_read.fill_valid[1]`` into partition 1 (-51.2 ps)::

    u_wb_buffer.line_waits[0]/D   2126.12  2179.95  -53.84 (VIOLATED)
    u_bank1/fill_valid            1615.05  1666.22  -51.17 (VIOLATED)

The blockage is committed (87b23d2). The ECO stage on the sign-off
extraction was not run on this layout, and no sign-off check was run on
it.
