.. ---------------------------------------------------------------
.. flat_timing_4.rst  Flat timing of the routed top of run route-top-11
.. ---------------------------------------------------------------

==========================================
Run flat-4: timing across the hierarchy
==========================================

``make flat-timing`` read the top's netlist and parasitics of run
route-top-11 (before its ECO) as the sign-off command wrote them in its
whole run, which the machine's memory stopped after the parasitics, and
the partition's of run route-bank-2, and timed both modes at SS and FF,
one corner a session. Every net with a load was annotated.

The following table gives the worst slack of each session.

====== ======= ============ =============== ===========
Mode   Corner  Setup (ps)   Setup TNS (ns)  Hold (ps)
====== ======= ============ =============== ===========
func   SS      -36.5        -0.13           +2.6
func   FF      --           --              -25.8
shift  SS      +32.4        0.0             +2.6
shift  FF      --           --              -25.8
====== ======= ============ =============== ===========

The top alone reads -79.0 ps of setup at SS and -0.3 ps (functional) and
-2.3 ps (shift) of hold at FF on the same layout. The failing paths of
this run were not read.
