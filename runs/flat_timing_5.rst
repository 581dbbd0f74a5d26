.. ---------------------------------------------------------------
.. flat_timing_5.rst  Flat timing on the repaired RTL's layouts
.. ---------------------------------------------------------------

================================================
Flat-5: route-bank-5 inside route-top-35
================================================

``make flat-timing`` read the top's netlist and parasitics from the
sign-off run of route-top-35 after its ECO stage and the partition's from
the whole sign-off run of route-bank-5, one mode and corner a session.
Every net was annotated.

====== ====== ============ ============== ==========
Mode   Corner Setup (ps)   Setup TNS (ps) Hold (ps)
====== ====== ============ ============== ==========
func   SS     -66.4        -846.8         +28.5
func   FF     n/a          n/a            +0.8
shift  SS     +114.4       0.0            +11.2
shift  FF     n/a          n/a            +0.8
====== ====== ============ ============== ==========

Flat-4 on route-top-11 and route-bank-2 had read setup -36.5 ps and hold
-25.8 ps. Hold across the levels is now met. The worst setup path is the
one that the top's own sign-off reports give, the synchronizer's release
into partition 3's ``rst_n`` pin (-65.6 ps there), and the partition's
inside adds 0.8 ps to it.
