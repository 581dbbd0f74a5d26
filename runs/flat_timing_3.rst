.. ---------------------------------------------------------------
.. flat_timing_3.rst  Flat timing of the routed top of run route-top-7
.. ---------------------------------------------------------------

==========================================
Run flat-3: timing across the hierarchy
==========================================

``make flat-timing`` read the top's netlist and parasitics of run
route-top-7 and the partition's of run route-bank-2, as the sign-off
command had written them in their whole runs, linked each ``u_bankN`` to
the partition's netlist with its parasitics by path, and timed both modes
at SS and FF, one corner a session. Every net with a load was annotated.

====== ======= ============ =============== ===========
Mode   Corner  Setup (ps)   Setup TNS (ns)  Hold (ps)
====== ======= ============ =============== ===========
func   SS      -22.2        -0.02           +20.4
func   FF      --           --              -5.9
shift  SS      +4.2         0.0             +5.4
shift  FF      --           --              -24.4
====== ======= ============ =============== ===========

The top alone reads +4.4 ps of setup at SS, +11.5 ps of hold at FF in the
functional mode and -4.9 ps in the shift mode (its whole sign-off run).

The one setup miss was read with the script's own session and two added
reports (``report_checks``), in the functional mode at SS: ``rst_n``
through the clk reset synchronizer, its 13-stage gate chain and a hold
buffer of the ECO (32 ps) to ``core3_rsp_valid``, 641.8 ps of data against
a required time that counts from the flat design's mean clock arrival.
The flat session's mean arrival includes the partitions' registers, so the
output budgets may count from another register than at the top alone;
that was not checked.

The hold misses were read the same way, at FF. In the functional mode they
are core inputs into the switch's port stages (``core`` requests and snoop
responses into ``skid_data`` and ``main_data``, -5.9 to -4.2 ps); in the
shift mode, the scan inputs into the four lockup latches ahead of bank 0
(-24.4 to -15.2 ps), the paths that miss by 4.9 ps at the top alone, and
the scan-in pin of a writeback buffer register (-13.0 ps), whose start was
not read. The first two kinds are port input paths, whose budgets count
from the mean clock arrival, which the flat session takes over both
levels' registers.
