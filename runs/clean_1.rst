.. ---------------------------------------------------------------
.. clean_1.rst  Both revisions built and signed off from an empty build folder
.. ---------------------------------------------------------------

=====================================================================
Clean-1: both revisions from an empty build folder through make
=====================================================================

1. What was run
===============

The repository at commits 2ea5319 to 20e0998 (the later commits change
the top's early run, the input check and documents, not a stage), in a
new checkout with an empty ``build/`` folder, on one machine:

======================================== ============== ===================
Command                                  Threads        Wall time
======================================== ============== ===================
``make handoff-bank``                    8 (fixed)      about 6 min
``make eco-top``                         8 (fixed)      about 37 min
``make signoff-bank``                    ``-j 4``       74 min
``make eco-bank abstract-bank-eco        4 (fixed)      about 10 min
eco-top-gds``
``make signoff-bank-eco``                ``-j 5``       61 min
``make signoff`` with ``SIGNOFF_PARTS``  ``-j 9``       2 h 12 min
the base parts after ``signoff-bank``
``signoff run signoff/l2c_bank_eco.toml  ``-j 4``       about 85 min
--record``
======================================== ============== ===================

The runs overlapped, and CI ran on a second checkout at the same time, so
the wall times are those of a loaded machine. ``make signoff`` runs its
parts one at a time; here the partition's part ran first on its own, so
that the top's flow could run beside it, and the remaining base parts ran
through ``make signoff``.

2. Results
==========

Every stage made the same results as the runs it repeats:

* The partition's synthesis gave 38,187 cells (38,176 as the sign-off
  command counts them) and its whole run gave::

    SIGNOFF PASS l2c_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=38176 ... power_mw=89.051 period_ns=1.176 setup_slack_ns=0.069358 hold_slack_ns=0.00576 ...

  with its record check passing against route-bank-5's figures.
* The top's synthesis, which now always reads the partition's slow
  view, gave 46,231 cells. The routed top's sign-off extraction read
  -62.6 ps of setup before the ECO rounds, as on route-top-39, and the
  strap stage ended with 0 router markers and 0 antenna violations.
* The base parts of ``make signoff`` ended::

    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN PASS: 4 of 4 chains
    SCAN PASS: 20 of 20 chains
    PASS  partition utilization  52.22% at sizing ..., limit 51.50% to 52.50%, final 56.43% ...
    PASS  partition channels  widest 10.368 um ...
    PASS  SLVT share  0.0% of 290,452 cells (4 x l2c_bank and l2c) ...
    PASS  flat timing func SS  worst setup 1.2 ps, TNS 0.0 ps, hold 32.2 ps, limit 0 ps
    PASS  flat timing func FF  worst hold 1.8 ps, limit 0 ps
    PASS  flat timing shift SS  worst setup 115.6 ps, TNS 0.0 ps, hold 23.4 ps, limit 0 ps
    PASS  flat timing shift FF  worst hold 0.8 ps, limit 0 ps
    PASS  IR drop  VDD 1.98% (l2c 1.67% + l2c_bank 0.31%), VSS 1.87% (l2c 1.57% + l2c_bank 0.30%), limit 3% a rail
    signoff: every part passed

  The top's figures are those of route-top-39-grid: setup +8.6 ps at SS,
  hold +3.6 ps at FF, shift hold +0.8 ps, static drop 1.67% (VDD). The
  SLVT check now reads the signed-off top's netlist (100,792 placed
  cells) rather than the one before the ECO rounds.
* The ECO partition added 126 cells and moved 228, as eco-bank-4. Its
  whole run was the first to include the design-rule deck and the die's
  goals, and both passed. With its figures recorded
  (``runs/signoff.csv``, rows ``l2c_bank_eco``) it ends::

    SIGNOFF OPEN l2c_bank_eco (not signed off): 28 passed; open: slack; ...
    OPEN  slack  35 of 36 items passed
      fail setup/func/SS: -0.42473 ns (at least 0), u_issue.walker_history[3]$_SDFF_PP0_/QN to
        u_tag_pipe.u_tag_array.u_macro/addr_in[2]; 92 of 21497 endpoints miss, by 15.5 ns in all

3. The ECO revision's top
=========================

After the partition, the revision's own checks ran through ``make
signoff`` with ``SIGNOFF_PARTS="scan-sim-bank-eco check-eco-bank"``
(``SCAN PASS: 4 of 4 chains``; the layout equals the patched RTL's
netlist at all 11,949 endpoints), and the top's whole run was made with
``--record`` (``-j 11``, 1 h 47 min). It is the first run of that top::

    FAIL  slack    fail min_period/func/SS: -0.44244 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss
    FAIL  gatesim  0 of 24 items passed
                   fail synth/test=workload,walker_limit: fails from ones: %Error: l2c_bank_issue.sv:394:
                     Assertion failed in l2c_tb.dut.u_u_bank0.u_issue.held_write_alone
    ERROR frozen   error run: frozen.start is the final layout itself
    OPEN  levels   0 of 1 items passed
    SIGNOFF FAIL l2c_eco (not signed off): 26 passed; failed: gatesim, frozen, slack; open: levels; ...

* The slack miss is the partition's own: its slow view gives the clock
  pin a minimum period that its internal paths set.
* Every gate-level run stops at 1 ns, the first clock edge. The bench
  holds ``rst_n`` high over the first edges, and the assertion that the
  ECO patch adds in the issue stage (``tag_write_hold`` excludes a valid
  decision stage) is judged on the all-ones state from before the first
  reset. The partition's own gate-level runs use its netlist, which has
  no assertion, and pass. The assertion was not changed here.
* The frozen check compares the judged layout with its start; the
  revision's top DEF is the base top's, copied unchanged, and the check
  stops rather than compare a layout with itself.

Design rules, LVS, routing, the drop and the goals pass. The four items
are rows of ``signoff/pending``.
