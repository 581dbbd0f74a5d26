.. ---------------------------------------------------------------
.. power_up_1.rst  Partition assertions through the first edges of a reset
.. ---------------------------------------------------------------

==========================================================================
Power-up-1: partition assertions through the first edges of a reset
==========================================================================

1. Cause
========

The first whole run of the ECO revision's top (run clean-1) failed its
gate-level runs. Every run stopped at the first clock edge, from the
all-ones start, on the ECO patch's assertion ``held_write_alone``. The
same fault was found on both revisions by simulation at the top's ports
with the power-up sequence of interface datasheet section 7: both resets
asserted 10 ps after power-up, and the first rising edge of ``clk`` 100 to
1,100 ps later with both still asserted.

The partition retimes its ``rst_n`` input by one flip-flop without reset
(``bank_rst_n`` in ``l2c_bank.sv``), and every module of the partition
took that copy as the disable of its assertions. At the first edge of a
reset the copy still holds its start value. From a high start the
assertions were enabled there and judged the state from before the
reset. No port, data or state after reset was wrong.

2. Repair
=========

The issue loop (``l2c_bank_issue``) and the hub interface
(``l2c_bank_hub_if``), the two modules of the partition with assertions,
take the partition's reset input as well (``rst_in_n``). The hub asserts
it asynchronously, so it is low at the first edge. Each assertion is now
written ``disable iff (!rst_n || !rst_in_n)``. The ECO patch
(``eco/walker_limit.patch``) was written again on the repaired base, and
its nine assertions in the issue loop have the same disable.

The port feeds assertions alone. Synthesis of the repaired RTL, run into
a separate folder with the flow's script and settings, gave the
partition's netlist, the ECO partition's netlist (with the base run's
choices) and the top's netlist byte for byte as before, so every layout
stage kept its inputs and no layout was redone.

3. Power-up case
================

``make power-up`` runs the regression's reset run from all ones and from
random start states of every flip-flop and memory (``STARTS`` of
``tb/run.sh``), on the base RTL and on the ECO revision's patched RTL. The
following table gives the runs that failed, each at the first clock edge.

=================== ============= ==================== ====================================
RTL                 Starts        Failed               Assertions
=================== ============= ==================== ====================================
base, before        ones, 1 to 40 4 (seeds 15, 17, 20, ``single_notice``
                                  26)
ECO, before         ones, 1 to 40 16 (ones and 15      ``held_write_alone``,
                                  seeds)               ``held_write_owner``,
                                                       ``single_notice``
base, after         ones, 1 to 40 none                 --
ECO, after          ones, 1 to 40 none                 --
=================== ============= ==================== ====================================

CI runs all ones and seeds 1 to 16, on which the RTL before the repair
fails on both revisions (the base from seed 15, the ECO revision from all
ones and from seeds 4, 9, 12 and 15). After the repair all 34 runs pass
(11 minutes at ``THREADS=7``, building the testbench twice). A failing
log reads::

    [1000] %Error: l2c_bank_issue.sv:394: Assertion failed in l2c_tb.dut.u_bank0.u_issue.held_write_alone: 'assert' failed.

4. Sign-off
===========

Each level's sign-off command reads the changed RTL, in its bench,
coverage, mutant and gate-level checks and in the top's partition model,
so all four whole runs were repeated at commit 2b15732, two at a time,
without ``--record``:

============== ============================================ ========================
Configuration  Verdict                                      Wall time
============== ============================================ ========================
l2c_bank       ``SIGNOFF PASS l2c_bank: 29 passed``         53 min at ``-j 7``
l2c_bank_eco   ``SIGNOFF OPEN l2c_bank_eco (not signed      53 min at ``-j 7``
               off): 29 passed; open: slack``
l2c            ``SIGNOFF PASS l2c: 30 passed``              1 h 57 min at ``-j 7``
l2c_eco        ``SIGNOFF OPEN l2c_eco (not signed off):      2 h 22 min at ``-j 5``
               28 passed; open: frozen, slack, levels``
============== ============================================ ========================

The partition's figures equal those of route-bank-5 and its record check
passes. The ECO partition's gate-level runs pass on both netlists from
three random starts and from all ones, and its record check passes
against the figures of run clean-1. Its setup miss is unchanged
(-0.425 ns at SS on 92 endpoints).

The top's slack and drop equal those of route-top-39-grid (setup +8.6 ps
at SS, hold +3.6 ps at FF, shift hold +0.8 ps, static drop 1.67% on VDD
and 1.57% on VSS), its power reads 407.3 mW (407.5 mW in run clean-1), its
record check passes, and its 24 gate-level runs pass with the repaired
partition RTL as the partition's model.

The ECO revision's top ends ``SIGNOFF OPEN l2c_eco: 28 passed; open:
frozen, slack, levels``. Its 24 gate-level runs pass on both netlists from
three random starts and from all ones, so the ``l2c_eco:gatesim`` row of
``signoff/pending`` was removed. The minimum period of the partition's
clock misses by 0.442 ns at SS, as in run clean-1, and the frozen check
still stops on the copied DEF. Its first attempt, started together with
the base top's run at ``-j 7``, was killed by the kernel's out-of-memory
killer six minutes in, when the machine's memory was full. It was started
again at ``-j 5`` beside the base top's later checks.

5. Not run
==========

The scan shift simulations, the target checks, flat timing and the summed
drop read netlists, layouts and extractions that did not change, and were
not run again. The ECO partition's control mutant ``up_snprsp_credit
stuck at 1`` (``l2c_bank_input_queues.sv:124``) survives on the ECO
revision's RTL, where the base revision's walker run catches it; it has
no test of its own.
