.. ---------------------------------------------------------------
.. route_top_34.rst  The top on the repaired RTL
.. ---------------------------------------------------------------

=============================================
Route-top-34 and route-top-35: repaired RTL
=============================================

1. Runs
=======

Both runs lay out the RTL that mends review rows R23 to R27 with the
strip's cut at the hub's edge placed to 10% (route-top-33). The top gained
116 flip-flops in the switch (a WriteBack's line at each core port) and
the synchronizer of ``rst_n`` on ``pclk``, and the partition a filter
error bit in each tracker entry and a mark in each request queue.
Route-top-34 is ``make synth-top eco-top`` at 092b93f. Route-top-35 is the
same at 7686ad1, whose tree stage keeps each port's lone buffer and whose
route stage's setup repair takes out no buffer.

2. Route-top-34: a repair taken back
====================================

The route stage's setup repair on the global routes reached -75 ps, but
hold at core 3's port stages stayed at -33 to -40 ps through its hold
passes, and the whole repair was taken back::

    [INFO RSZ-9930] The repair is taken back (WNS -75.339, TNS -9346.8, area +5.1%): it cost hold slack.

The stage ended at -463.7 ps (TNS -313.6 ns). The worst path after the
final stage ran from ``system_ready``, placed in the south strip at
x = 803 um, through 17 small buffers to the configuration registers in
the hub::

    u_cfg_regs.walk_settle[2]/D   2066.37  2365.92  -299.55 (VIOLATED)

The ECO stage on the sign-off extraction repaired that from -309.5 ps to
-131.0 ps, and its detailed route left 9 markers.

A replay of the route stage from route-top-34's tree stage with buffer
removal turned off reached -30.0 ps before the same hold check took it
back. The repair had also taken out the lone buffer behind some ports,
which can only speed their paths. Route-top-35 keeps both: port buffers
are held from the tree stage on, and the route stage's repair removes no
buffer.

3. Route-top-35
===============

The following table compares the two runs with route-top-32, the last
run of the RTL before the repairs.

=================================== ============= ============= =============
Figure                              route-top-32  route-top-34  route-top-35
=================================== ============= ============= =============
Placed, SS                          +28.8 ps      n/r           +29.2 ps
Placement's global routes           -58.9 ps      -78.3 ps      -112.0 ps
After the tree stage (setup, hold)  +9.6, +1.6 ps +47.3, +1.0   +43.0, +0.3
                                                  ps            ps
Route stage, after repair           -3.5 ps       -463.7 ps     -49.9 ps
                                                  (taken back)  (TNS -1.8 ns)
Router markers, route stage         25            0             4
Final, flow extraction, SS          -43.7 ps      -123.0 ps     -32.6 ps
                                    (TNS -131.6   after its ECO (TNS -40.7
                                    ps)           stage         ps), hold
                                                                -7.1 ps
=================================== ============= ============= =============

(n/r: not recorded before the layout was overwritten.)

The four markers of route-top-35 lie at partition 0's south-west corner
(x = 226.2 to 226.4 um, y = 36.5 to 36.9 um), two spacing faults on M2
and two shorts on M6 and M7, where the strip's wires turn round the
partition's corner above the placed-to-10% area.

4. Sign-off of route-top-35
===========================

Route-top-35's ECO stage repaired hold from -45.5 ps to met on the sign-off
extraction, left setup at -66.1 ps (its repair found no move on the
synchronizer's path into partition 3), and routed its changes with no
marker after three rounds. The flow's final stage then read setup -14.1 ps
and hold -3.5 ps. A sign-off run of every check but ``drc``, ``gatesim``,
``levels``, ``record`` and the bench group (``signoff run -j 6
signoff/l2c.toml --only size,equiv,rtl,...``, laid out at 7686ad1 and
judged with the constraints of 10a3f43) passed size, structure,
crossings, placement, equivalence, grid, the RTL check, macros,
parasitics, electrical, corners, LVS, power, the clocks (port skew), the
static drop (VDD 1.97%, VSS 1.98%), constrained, exceptions and sdc. Its
timing reports give, worst first::

    func  SS  setup -0.0656  u_reset_sync.stage2 -> u_bank3 (rst_n)
    func  SS  setup -0.0518  u_cfg_regs.range_limit[50] -> u_bank1
    func  SS  setup -0.0506  u_snoop_filter.fltr_owner_valid -> u_south_strip.relay_fltr_result[10]
    func  FF  hold  +0.0008  (met at every corner, both modes)

Its routing check passed (its only failing item is the pending row, which
no longer covers a failure), the slack check failed only on the setup
item above, 51 of 20,637 endpoints missing by 0.83 ns in all, and the
goals check could not read the bench's figures, which this run left out::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.06556 ns (at least 0), u_reset_sync.stage2$_DFF_PN0_/QN to u_bank3/rst_n; 51 of 20637 endpoints miss

5. Route-top-36: the committed flow
===================================

Route-top-36 is ``make synth-top eco-top`` at 10a3f43, which differs
from route-top-35 only in the constraint that bounds ``rst_n`` into the
bridge's ``pclk`` registers. Synthesis gave another netlist, the placement
read -185.8 ps on its global routes, and the route stage's setup repair
was taken back for hold at core 3's port stages, as on route-top-34::

    [INFO RSZ-9930] The repair is taken back (WNS -103.032, TNS -8013.2, area +6.6%): it cost hold slack.

The stage ended at -331.9 ps with 111 router markers, 109 of them at
partition 0's south-west corner (x = 200 to 250 um, y = 20 to 40 um), and
the final stage read -186.0 ps on the flow's extraction. Its ECO stage
on the sign-off extraction repaired setup from its start to -97.7 ps and
met hold, but its route ended with 138 markers after three rounds, so
extraction refused the layout (RCX-0577) and the final stage read
-159.2 ps on placement estimates. No sign-off check was run on it. So the placed
corner and the route stage's repair hold on some netlists and not on
others, and the hold at core 3's port stages, which the repair cannot
meet, decides which.
