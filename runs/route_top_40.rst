.. ---------------------------------------------------------------
.. route_top_40.rst  Straps over the write-back register files
.. ---------------------------------------------------------------

==========================================================
Route-top-40: straps over the write-back register files
==========================================================

1. Where the drop arises
========================

On route-top-39-eco2 the static drop on VSS read 2.0197% against the
top's 2% share, at the write-back buffer's register files (14.1 mV at
``u_ram_high``, 13.7 mV at ``u_ram_low``), where the cells beside them
read 8.8 mV. Each file draws 7.7 mW, about 11 mA on each rail, through a
column 8.36 um wide. The currents of the sign-off analysis (its
``VSS.current.csv``) inside ``u_ram_high``'s outline, summed by the
layers each resistor joins, show where that current goes:

================ ============ ============= ================
Layers joined    Resistors    Current sum   Largest current
================ ============ ============= ================
M4 to M5         76           11.0 mA       0.38 mA
M5 to M6         20           11.0 mA       1.17 mA
M6 to M7         5            6.1 mA        2.01 mA
M7 to M8         32           6.4 mA        1.14 mA
================ ============ ============= ================

The file's M4 bars reach the macro grid's M5 straps at 76 vias, but the
core grid crosses the file with one M7 strap of each rail, so half of the
file's current meets M7 at five V6 arrays, and the rest runs sideways in
M6 to the next M7 straps. The bumps are not the cause: a VSS bump stands
4 um west of ``u_ram_high``'s outline.

2. Trials on the routed layout
==============================

Straps were laid over both files on sign-off's copy of route-top-39-eco2
with ``pdngen`` (a macro grid for the two files, beside the existing
grid), and the sign-off drop analysis was repeated on each result with its
own script. Signal wires under the straps were left in place, so these
layouts served the drop analysis alone.

=============================== =============== ===============
Straps added over the files     VSS, worst      VDD, worst
=============================== =============== ===============
none (route-top-39-eco2)        14.1 mV, 2.02%  13.9 mV, 1.98%
M6, a pair every 2.7 um         13.6 mV, 1.95%  13.7 mV, 1.96%
M7, a pair every 2.7 um         11.9 mV, 1.70%  12.5 mV, 1.78%
M6 and M7, a pair every 2.7 um  10.3 mV, 1.47%  11.4 mV, 1.63%
=============================== =============== ===============

With both, the files are no longer the worst instances on VDD. The filter
macros, which draw 7.4 mW each, read 9.4 mV and were left alone.

3. Route-top-40: the straps in the power stage
==============================================

The register files were given their own macro grid in the power stage
(M5 as before, M6 and M7 pairs every 2.7 um, joined to M8), and ``make
eco-top`` ran from that stage. The grid replaces the core grid's M6 and
M7 straps over the files, and the change moved placement and the clock
tree:

=================================== ================= =================
Figure                              route-top-39      route-top-40
=================================== ================= =================
Placement's global routes, SS       -70.4 ps          -84.5 ps
Overflow after placement            160 tracks        186 tracks
After the tree stage (setup, hold)  +66.5, +2.0 ps    +39.3, +0.7 ps
Route stage, after repair           -12.7 ps          -24.2 ps (TNS
                                                      -0.53 ns)
Before the first ECO round,         -62.6 ps (TNS     -69.2 ps (TNS
sign-off extraction                 -1.0 ns)          -1.7 ns)
Before the second round, sign-off   -45.5 ps (TNS     -42.9 ps (TNS
extraction                          -0.5 ns)          -1.5 ns)
After the second round, flow        +18.7 ps          -20.3 ps (TNS
extraction                                            -0.4 ns)
=================================== ================= =================

The second round's setup repair stopped after one resize, with 167
endpoints still missing. The worst are the write-back line registers of
the switch's input ports, reached from the cores' request valid inputs
through two kit delay cells at the port and five hold buffers ahead of the
register, all placed by hold repair. The run was dropped, and the power
stage is as before.

4. The straps as a stage on the routed layout
=============================================

A last stage (``flow/top/grid_eco.tcl``, a68b1e8) now lays the M6 and M7
straps of trial 2 on the second ECO round's database, on the core grid's
own tracks, so that every second M6 and every fourth M7 strap lies on one
of the core grid's. The router's check then found 106 markers, on 85
signal nets that the new straps cut. Their wires were taken out and
routed again, and the first round of the route left no marker and no
antenna violation. The netlist is unchanged, and the flow's extraction
reads the same setup and hold slack as before the stage (+18.7 ps and
+2.2 ps). The result, route-top-39-grid, is the layout that sign-off now
reads (``build/l2c/eco_grid``).

5. Sign-off of route-top-39-grid
================================

A first whole run (-j 8) found every check passing but ``ir``, whose
pending row had not yet been taken out (1.57% on VSS and 1.67% on VDD).
It was stopped, the top's rows of the pending list were removed, and the
whole run was made again with ``--record`` (-j 10, 2 h 12 min)::

    PASS  ir           2 of 2 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 4969 s
    PASS  routing      6 of 6 items passed, 7674 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives the figures against route-top-39-eco2.

=========================== ================== ==================
Figure                      route-top-39-eco2  route-top-39-grid
=========================== ================== ==================
Static drop, VSS            14.1 mV, 2.02%     11.0 mV, 1.57%
Static drop, VDD            13.9 mV, 1.98%     11.7 mV, 1.67%
Setup, func SS              +8.6 ps            +8.6 ps
Hold, func FF               +3.8 ps            +3.6 ps
Hold, shift FF              +0.8 ps            +0.8 ps
Design rules, routing       pass               pass
=========================== ================== ==================

The project's own checks on route-bank-5 and route-top-39-grid:

- Flat timing (``make flat-timing``, run flat-7): setup +1.2 ps at SS and
  hold +1.8 ps at FF in the functional mode, shift hold +0.8 ps.
- Summed drop (``make check-ir``): 1.98% on VDD and 1.87% on VSS against
  3%.

Changing ``signoff/l2c.toml`` changes the stamps of the ECO stage's
extractions, so the next ``make eco-top`` runs both ECO rounds again.

6. Not run
==========

The scan shift simulation of the top was not repeated, because the stage
adds wires alone and the netlist is the one of route-top-39-eco2, which
passed 20 of 20 chains.
