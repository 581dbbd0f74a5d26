.. ---------------------------------------------------------------
.. flat_timing_2.rst  Flat timing of the routed top of run route-top-4
.. ---------------------------------------------------------------

==========================================
Run flat-2: timing across the hierarchy
==========================================

``make flat-timing`` read the top's netlist and parasitics of run
route-top-4 and the partition's of run route-bank-2, as the sign-off
command had written them, linked each ``u_bankN`` to the partition's
netlist with its parasitics by path, and timed both modes at SS and FF, one
corner a session. Every net with a load was annotated.

====== ======= ============ =============== ===========
Mode   Corner  Setup (ps)   Setup TNS (ns)  Hold (ps)
====== ======= ============ =============== ===========
func   SS      -374.4       -47.8           -33.6
func   FF      --           --              -47.6
shift  SS      +25.2        0.0             -33.6
shift  FF      --           --              -47.6
====== ======= ============ =============== ===========

Setup follows the top's own miss (-374.6 ps at sign-off). Hold is worse
flat than at the top alone (-26.3 ps at FF), so 21 ps of it lie on paths
that cross the partitions' edges, where the top's tree meets the
partitions' own. The script reports no paths; which paths these are was
not read.
