.. ---------------------------------------------------------------
.. eco_bank_2.rst  Walker limit ECO, rerun and change-point trial
.. ---------------------------------------------------------------

==========================================================
Run eco-bank-2: the walker limit on a rebuilt base
==========================================================

1. Start
========

The base partition was rebuilt by ``make handoff-bank`` at commit 5fd3e52
on four threads (route-bank-3 was built on eight, so the two layouts
differ). The flow's extraction of the rebuilt layout reads setup +40.0 ps
and hold +5.1 ps. The committed stage (``make eco-bank``, four threads)
then ran unchanged on it, in 13.5 minutes.

2. Results of the committed stage
=================================

The following table gives the figures of the sign-off command's
``frozen``, ``slack``, ``electrical`` and ``goals`` checks, run with
``--only`` on the stage's output. The die figures of the goals were not
measured, since the placement check was left out.

============================== =================== ======================
Item                           Goal                Result
============================== =================== ======================
Cells added                    at most 150         498 (fails)
Cells moved                    at most 400         28
Cells resized, removed                             123, 164
Frozen outline, pins, pin      unchanged           pass (the six new
order, clock tree                                  sinks excepted)
Setup, SS                      met                 -3.619 ns, 88 of
                                                   21,433 endpoints
Hold, FF                       met                 +2.4 ps
Slew, SS                       pass                662 pins over (worst
                                                   0.731 ns against
                                                   0.32 ns)
Capacitance, SS                pass                2 pins over
Route                          incremental         7,535 markers left by
                                                   the incremental route;
                                                   every signal net
                                                   rerouted (29,888), then
                                                   0 markers
============================== =================== ======================

Some lines of the report::

    fail cells_added: 498 (at most 150)
    fail setup/func/SS: -3.6188 ns (at least 0), u_issue.walker_history[3]$_SDFF_PP0_/QN to u_tag_pipe.tag_stage[15]$_SDFF_PP0_/D; 88 of 21433 endpoints miss, by 204.3 ns in all
    fail slew/func/SS: 662 pins over; worst remap16905/A 0.7308 ns (at most 0.32), remap11608/A 0.7179 ns (at most 0.32)

The patch of the stage copies 704 cells of new logic, 212 of them into
dead cells, as in run eco-bank-1, so the rebuilt base does not change
its diagnosis.

3. Trial of a patch at the change points
========================================

A patch at the RTL's change points was tried in place of the cone copy,
outside the stage. The patched RTL was synthesized a second time with
its change points kept as nets (``write_stage_set``,
``write_stage_valid``, ``snoop_ready``, ``fill_ready``, ``walk_ready`` and
``may_grant`` of the issue loop, and ``write_now`` of the tag pipeline,
22 nets in all), in 27 s. With the six new registers at their reset
values, which a simulation of their inputs under reset gives, that
netlist was proved equal to the layout at every endpoint. A layout net
of the same function as a point in that state carries the point's old
value: 103 such nets were proved for 21 of the 22 point nets, and no net
carries ``walk_ready``. The new values of ``write_stage_set`` and
``write_stage_valid`` came to nine cells for the seven nets.

Each reader of those nets was then moved to the point's new value, kept,
or copied for its loads on both sides, by the kept netlist's nets that
equal what it feeds. The new values were built from the kept netlist,
cut at every layout net that signatures matched, and every match was
proved. 131 readers moved and 8 were copied, but the proof refused 87
matches in the first round and still found about 1,000 endpoints
differing after the matches had settled (36 rounds). A trial with the
two set-check points and ``write_now`` alone ended the same way (1,001
endpoints). The reader choice rests on 4,096 random patterns, and some
of its choices are wrong in states that the patterns never reach, for
example where a gate that reads ``decide_stage.valid`` serves both the
in-flight count and the set checks. The trial therefore gave no patch,
and the stage keeps the cone copy.

The trial found a fault of the proof's netlist writer, which tied a held
register leaf read through its inverted output to its held value rather
than its complement. Before the fix (commit 4e9ab4c), all 112 candidate
carriers were refused, among them register nets proved against
themselves; after it, 103 were proved. The committed stage holds only
the scan enable, so its patch and checks were unchanged by the fix (the
patch came out the same byte for byte, ``check-eco-bank`` passed on the
changed layout and failed on the start with 70 endpoints differing and
6 missing).

4. Not run
==========

Design rules, antennas, routing and the placement check were not run on
this result, nor were the scan shift simulation and the RTL check.
