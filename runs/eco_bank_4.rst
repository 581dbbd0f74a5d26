.. ---------------------------------------------------------------
.. eco_bank_4.rst  Walker limit ECO by a hand-written layout patch
.. ---------------------------------------------------------------

======================================================
Run eco-bank-4: the walker limit by a hand-written patch
======================================================

1. Cause and fix
================

Runs eco-bank-1 to eco-bank-3 copied the whole fan-in cone of every changed
endpoint from the synthesis of the patched RTL, because that netlist shares
almost no gates with the routed one. Eco-bank-3 added 507 cells on
route-bank-5 and left 358 slew violations. The stage now applies
``eco/walker_limit_layout.tsv``, a patch written at the RTL's change points
against route-bank-5's routed netlist, and the cone copy and the layout
tool's netlist update are gone from the flow. The patch was found by
tracing ``build/l2c_bank/final.v`` from the registers that the change
reads, and every layout net that it reuses was matched by signature and
then proved.

The patch holds these parts. The held row write (walker history bit 3 and
``write_valid``) selects ``write_row`` in place of the decision stage's set
in six AO22 and INV pairs, and in an OR term on its valid bit. These feed
the set checks of the four queue heads, the walker and the tracker entries,
and the row register, which keeps its row while the write is held. The
same held write gates the tag array's write enable and address select, the
write's own valid bit and the grant's write term, which also takes walker
history bit 1. The set checks
of the six tracker entries share their XOR gates with the decision stage's
own line compare against the tracker, so those six checks are rebuilt from
the selected set (36 XNOR, 12 NOR3 and one AO332 or AO322 each, which also
take the walker-allowed term). The walker lookup is gated by an AND2. The
walker grant is taken from the tag stage's input nets (kind, entry and the
existing walker-grant term) through a six-way select of the entries' walker
bits. The six registers join clock leaves and chains in the layout stage.
The patch names route-bank-5's nets and cells, so it holds only on that
database, which is frozen.

The patch adds 111 cells, among them 6 flip-flops, 37 XNOR2, 12 NOR3, 13
NOR2, 9 AO22, 6 AO332 and AO322, 6 INVx4 and 22 other gates, and leaves 11
cells without loads, which the stage sweeps.

2. Proof
========

``scripts/eco_patch.py`` proves the patch on the start netlist before the
layout stage runs, and ``make check-eco-bank`` proves the routed result.
Both compare 11,949 endpoints of the patched RTL's netlist with registers
cut and ``scan_en`` low. The start netlist fails the same check. A copy of
the patch without its step on the grant's write term fails the patch proof,
and so does a copy that leaves one swept cell out of its dead list::

    build/l2c_bank_eco_hand/start.v with eco/walker_limit_layout.tsv against build/l2c_bank_eco_hand/synth.v
    endpoints compared     11949
    endpoints differing        0
    eco_patch: build/l2c_bank_eco_hand/final.v equals build/l2c_bank_eco_hand/synth.v at all 11949 endpoints
    endpoints missing          6
    endpoints differing       70
    check-eco-bank-bad: failed as expected
    eco_patch: 0 endpoints missing and 55 differing
    eco_patch: the patch leaves 11 cells without loads and names 10 as dead: unnamed ['remap12853'], named but kept []

3. Results
==========

The figures below come from the sign-off command's frozen, goals, slack,
electrical and routing checks on the stage's output
(``build/l2c_bank_eco_hand``, four threads, ``-D ECO=`` on the command line).
The layout stage's repair added 15 cells, resized 2,044 and moved 228.

=============================== ============= ===================== ========================
Item                            Goal          Eco-bank-3            Eco-bank-4
=============================== ============= ===================== ========================
Cells added                     at most 150   507                   126
Cells moved                     at most 400   3                     228
Frozen outline, pins, tree      unchanged     pass                  pass
Setup, SS                       met           -2.128 ns, 70 ends    -0.425 ns, 92 ends
Setup TNS, SS                                 -110.9 ns             -15.5 ns
Hold, FF                        met           +0.5 ps               +5.3 ps
Slew, SS                        0.32 ns       358 pins over         0 over, worst 0.268 ns
Capacitance, SS                 Liberty       not given             0 over
Routing                         no marker     0 markers             pass, 0 violations
Equivalence of the layout       pass          not run               pass, 11,949 endpoints
Scan shift simulation           every chain   not run               4 of 4 chains
=============================== ============= ===================== ========================

Some lines of the report::

    PASS  frozen       6 of 6 items passed
    fail setup/func/SS: -0.42473 ns (at least 0), u_issue.walker_history[3]$_SDFF_PP0_/QN to u_tag_pipe.u_tag_array.u_macro/addr_in[2]; 92 of 21497 endpoints miss, by 15.5 ns in all
    slew/func/SS: 0 pins over; worst u_issue.walker_history[3]$_SDFF_PP0_/D 0.2681 ns (at most 0.32)
    cells_added: 126 (at most 150)
    cells_moved: 228 (at most 400)
    PASS  routing      6 of 6 items passed

4. Setup
========

The setup miss follows the RTL's own order of evaluation. The walker
limit makes the completions' readiness depend on ``core_waiting``, which
the base computed only for the last grant priority. In the routed netlist
that term leaves its gate 720 ps after the clock edge (1,008 ps with the
clock's latency). The completion select and the line multiplexers behind
it then take about 660 ps to the tag array's address, against 1,349 ps
required. The patch's own gates add about 120 ps of that path, so even
with no delay in them the path would miss by about 300 ps. A copy of the
completion select for the walker-blocked case would move the late term
behind the select, but that select holds 128 gates. Folding the
core-waiting term into the readiness gates of each entry would save about
100 ps for some 17 more cells, which was not tried, since the stage's
repair adds cells of its own against the same limit of 150.

The repair also leaves paths that the patch does not reach below zero, for
example ``u_data_pipe.current[9]`` at -39 ps, which the base met at +63 ps.

5. Not run
==========

The design-rule, antenna, placement, power, RTL, bench and sign-off
equivalence checks were not run on this output, so the die figures of the
goals were not measured. The top of the ECO revision and flat timing across
the levels were not run. The pending list still gives eco-bank-3's figures
for the goals, slack and electrical rows, and its electrical row now fails
the sign-off command because nothing fails under it.
