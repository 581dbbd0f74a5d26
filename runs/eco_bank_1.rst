.. ---------------------------------------------------------------
.. eco_bank_1.rst  Walker limit ECO on the frozen partition
.. ---------------------------------------------------------------

=====================================================
Run eco-bank-1: the walker limit on route-bank-3
=====================================================

1. Flow
=======

The stage (``make eco-bank``) starts from route-bank-3's routed database at
commit 5534a7a. It applies ``eco/walker_limit.patch`` to a copy of
``rtl/``, synthesizes the copy with the base run's script and operator
choices, and takes the change from the two netlists: the registers keep
their names, so the fan-in cones of the 70 endpoints whose function
differs are copied from the new netlist into the routed one, dead gates
are swept, and the patched netlist is proved equal to the new one
(11,917 endpoints; the same check fails on the unpatched netlist with 70
endpoints different and 6 missing). The floorplan, macros, pins and clock
tree stay, the six new flip-flops join existing clock leaves and follow
their nearest scan flop in its chain, and the stage routes, repairs and
writes the partition's views on four threads.

2. Results
==========

The following table gives the sign-off figures of the run, from the
command's checks run one group at a time on the stage's output.

============================== =================== ======================
Item                           Goal                Result
============================== =================== ======================
Cells added                    at most 150         481 (fails)
Cells moved                    at most 400         1
Frozen outline, pins, pin      unchanged           0 changes (the six new
order, clock tree                                  sinks excepted)
Setup, SS                      met                 -2.800 ns, 63 of
                                                   21,433 endpoints
Hold, FF                       met                 +1.3 ps
Equivalence, RTL check         pass                pass
Routing                        no marker           0 violations
Electrical                     pass                306 slew violations
                                                   (worst 0.758 ns
                                                   against 0.32 ns)
Design rules                   pass                not finished (stopped
                                                   after 22 minutes)
Scan chains                    every chain shifts  4 of 4 (2,484, 2,484,
                                                   2,483, 2,483 flops
                                                   before; 2,486, 2,485,
                                                   2,483, 2,486 after)
============================== =================== ======================

Some lines of the report::

    goals cells_added fail 481 (at most 150)
    slack setup/func/SS fail -2.8002 ns (at least 0), u_tag_pipe.write_valid$_SDFF_PP0_/QN to u_tag_pipe.tag_stage[34]$_SDFF_PP0_/D; 63 of 21433 endpoints miss, by 142.7 ns in all
    slack hold/func/FF pass 0.001334 ns (at least 0), u_tracker.g_buffer[0].u_buffer.g_beat[2].beat_data[107]$_DFF_P_/QN to u_data_pipe.g_data[7].u_data.u_macro/wd_in[107]

Of the 481 new cells, 283 went to the south band beside the tracker's
line buffers, 163 to the channels of the macro row, 32 to the north band
and 3 to the issue column, whose density stayed at 24.8%. A new cell is
drawn into the column only where the logic it joins lies within 30 um of
it; most of the change sits in the grant select over the tracker
entries, so the cells stayed beside that logic.

3. Diagnosis
============

The synthesis of the patched RTL and the routed netlist share almost no
gates in the changed cones, so 535 of their nets had no counterpart in the
layout and whole cones were copied: 652 new logic cells, 177 of them
reusing dead cells where they stood. The copied control logic then sits
in front of the old datapath, with reused cells far from their new loads,
which gives paths about 27 gates deep and the 2.8 ns miss. Repair could
resize only 13 cells within the stage's limits. The incremental route
left 1,622 markers, and ripping up their nets made it worse, so the stage
reroutes every signal net with the clock wires kept; that closes in
minutes but is not the incremental route asked for.

A patch at the RTL's own change points (the held write's set select, the
ready gating, the walker's grant terms and the two counters) would need
about 100 cells, but needs the base netlist's signals at those points,
which synthesis does not keep by name. It has not been tried.

4. Not run
==========

The top of the ECO revision takes this partition's views and GDS, and
could not be checked, since no top layout of the 6:1 outline has
completed its route.
