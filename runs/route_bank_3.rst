.. ---------------------------------------------------------------
.. route_bank_3.rst  Partition rebuilt with review row R20
.. ---------------------------------------------------------------

==================================================
Run route-bank-3: the partition at netlist freeze
==================================================

1. Changes since route-bank-2
=============================

The partition's RTL gained the fix of review row R20 (a tag entry lost
while its way waits for a CompAck is rewritten as the entry's completion
left it), which added 380 cells at synthesis (37,677). Sized again from
that netlist, the outline came out 295.488 um wide, so the flow now holds
the frozen width of 293.760 um (``BANK_WIDTH``). At that width the route
stage read -38.0 ps on the global routes and the whole run -0.9 ps at SS
(one tracker register into the tag macro's address), so the partition's
route stage now repairs setup on the global routes before hold
(``ROUTE_REPAIR_SETUP``), as the top's does.

2. Run
======

``make handoff-bank`` at commit 5534a7a took under four minutes on eight
threads, from synthesis to the three timing views, with +51.8 ps of setup
and +7.4 ps of hold on the flow's own extraction. An earlier build at
commit 8b4119a, whose partition scripts are the same, gave the same
figures. The whole
sign-off run (``signoff run -j 4 signoff/l2c_bank.toml --record``) took
108 minutes and ended::

    SIGNOFF PASS l2c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the figures before and after.

============================== ================= =================
Figure                         route-bank-2      route-bank-3
============================== ================= =================
Synthesized cells              37,297            37,677
Setup slack, SS                +22.8 ps          +65.1 ps
Hold slack, FF                 +2.4 ps           +6.0 ps
Port skew, SS                  13 ps             11.1 ps
Static drop, VDD / VSS         0.57%             0.33% / 0.43%
Power                          88.9 mW           89.1 mW
Wire length                    597,067 um        622,366 um
Mutants caught, all / control  90% / 95%         90% / 95%
Lines / branches covered       99.0% / 98.4%     99.0% / 98.4%
============================== ================= =================

Some lines of the report::

    slack setup/func/SS pass 0.065053 ns (at least 0), u_tag_pipe.decide_hit[3]$_SDFF_PP0_/QN to u_data_pipe.current[11]$_SDFFE_PP0P_/D
    slack hold/func/FF pass 0.006031 ns (at least 0), u_tracker.g_buffer[0].u_buffer.g_beat[2].beat_data[107]$_DFF_P_/QN to u_data_pipe.g_data[7].u_data.u_macro/wd_in[107]
    clocks port_skew/func/SS/clk pass 0.01107 ns (at most 0.0588), u_hub_if.fill_write_data[48]$_DFFE_PP_/CLK at 0.2616, mean 0.2505; 0 of 3990 port registers over
    ir drop/VDD pass 0.33214 % (at most 1), 2.32 mV at clkbuf_leaf_2_clk (89.964, 89.91)
    ir drop/VSS pass 0.429 % (at most 1), 3 mV at clkbuf_leaf_2_clk (89.964, 89.64)
    routing rules pass 0 violations

3. Netlist freeze
=================

This is the base revision's frozen partition: its netlist, routed database
and views are those that ``make handoff-bank`` builds at commit 5534a7a,
and the functional ECO starts from its routed database. The mutant check
caught 27 of 30 (one more proved equivalent) and left three survivors, of
the same kinds as before: the walker's check
against a held line (``walk_blocked``), a request queue's address reset,
and the clock edge of a check-bit macro.

4. Not run
==========

The flat timing across the levels and the summed drop of both levels were
not run on this partition, since no top layout of this session has passed
its route stage.
