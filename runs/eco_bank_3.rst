.. ---------------------------------------------------------------
.. eco_bank_3.rst  Walker limit ECO on the repaired partition
.. ---------------------------------------------------------------

=================================================
Run eco-bank-3: the walker limit on route-bank-5
=================================================

The ECO stage (``make eco-bank``) ran unchanged on route-bank-5, the
partition of the RTL that mends review rows R23 to R27. The patch
``eco/walker_limit.patch`` applies to that RTL with line offsets alone.
The stage copies the changed endpoints' cones as in eco-bank-1, so it
misses the same limits. The following table gives the figures of a
sign-off run of the goals, frozen, routing, slack and electrical checks
on the stage's output (``signoff run signoff/l2c_bank_eco.toml --only
goals,frozen,slack,electrical,routing``).

============================== =================== ======================
Item                           Goal                Result
============================== =================== ======================
Cells added                    at most 150         507 (fails)
Cells moved                    at most 400         3
Frozen outline, pins, clock    unchanged           pass
tree
Routing                        no marker           pass (0 markers)
Setup, SS                      met                 -2.128 ns, 70 of
                                                   21,497 endpoints
Hold                           met                 +0.5 ps
Slew, SS                       0.32 ns             358 pins over, worst
                                                   0.553 ns
============================== =================== ======================

The worst path runs from the new walker history register into the tag
stage::

    setup/func/SS: -2.128 ns, u_issue.walker_history[3]/QN to u_tag_pipe.tag_stage[13]/D; 70 of 21497 endpoints miss

The design-rule, equivalence, scan and RTL checks were not run on this
output, and the goals check could not read the die's figures, since the
placement check was left out.
