.. ---------------------------------------------------------------
.. route_bank_4.rst  The partition on the repaired RTL
.. ---------------------------------------------------------------

==============================================
Route-bank-4 and route-bank-5: repaired RTL
==============================================

1. Route-bank-4
===============

Route-bank-4 is ``make handoff-bank`` at 092b93f, the RTL that mends
review rows R23 to R27, on the frozen outline. The partition gained a
filter error bit in each tracker entry, a drain bit in each data
operation and an overtaken mark in each request queue: 37,677 cells
became 38,187. The flow's final stage read setup +29.6 ps and hold
+6.9 ps, with no router marker. Its whole sign-off run failed two items::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: unread_input fltr_err
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: up_op[0]

The filter error input is read by the repair of row R27, so its
allowance went. The input ``up_op[0]`` ended in one repeater after the
repair stage, so the tree stage's port buffering added none, and the tree
stage's repair then took that repeater out and joined an inverter and an
AND gate to the pin. The tree stage now keeps each port's lone buffer
(945 of them in the partition). The run was stopped once both failures
were known.

2. Route-bank-5
===============

Route-bank-5 is ``make handoff-bank`` at e19f00f. Its whole sign-off run
(``signoff run -j 4 signoff/l2c_bank.toml --record``) ends with
``SIGNOFF PASS l2c_bank: 28 passed``. The following table compares it with
route-bank-3, the partition of the RTL before the repairs.

============================== ================== ==================
Figure                         route-bank-3       route-bank-5
============================== ================== ==================
Cells (synthesis)              37,677             38,176
Utilization                    55.9%              56.4%
Setup, SS                      +65.1 ps           +69.4 ps
Hold, FF                       +6.0 ps            +5.8 ps
Port skew                      11.1 ps            12.6 ps
Static drop, VDD and VSS       0.33%, 0.43%       0.31%, 0.30%
Lines and branches covered     99.0%, 98.4%       99.3%, 98.9%
Mutants caught, all and        90%, 95%           93.3%, 100%
control
============================== ================== ==================

Figures from the sign-off command's report of each run. The later
commits up to the landing change only the top's constraints and route
stage, and the partition's route stage gave the same database when make
replayed it at 7686ad1.
