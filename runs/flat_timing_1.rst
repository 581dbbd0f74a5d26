.. ---------------------------------------------------------------
.. flat_timing_1.rst  Flat timing of the first routed pass
.. ---------------------------------------------------------------

==========================================
Run flat-1: timing across the hierarchy
==========================================

``make flat-timing`` read the top's netlist and parasitics of run route-top-2
and the partition's of run route-bank-2, as the sign-off command had written
them, linked each ``u_bankN`` to the partition's netlist with its parasitics
by path, and timed both modes at SS and FF, one corner a session. Every net
with a load was annotated.

The following table gives the figures.

====== ======= ============ =============== ===========
Mode   Corner  Setup (ps)   Setup TNS (ns)  Hold (ps)
====== ======= ============ =============== ===========
func   SS      -997.3       -280.2          +13.2
func   FF      --           --              -24.2
shift  SS      -997.3       -17.3           -17.6
shift  FF      --           --              -24.2
====== ======= ============ =============== ===========

The setup figures follow the top's own misses (its sign-off run reads
-537.6 ps on its registers and -702.6 ps at the reset-gated outputs), to
which flat timing adds the partitions' clock arrival against the top's
balanced tree. The hold misses of 17.6 and 24.2 ps appear only when the
levels are timed together. The partition alone keeps +2.4 ps at FF, and the
machine's notes expect 4 to 6 ps less inside a block in flat timing, so the
misses lie at least partly on the paths that cross the partition's edge.
The paths were not listed by this run, and their place is the next thing to
read before the top's tree is balanced again.
