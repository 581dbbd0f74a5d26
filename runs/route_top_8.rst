.. ---------------------------------------------------------------
.. route_top_8.rst  Top rebuilt from the committed flow
.. ---------------------------------------------------------------

=============================================
Run route-top-8: the committed flow, rebuilt
=============================================

The top was rebuilt from its floorplan with the flow of commit 38292c4 on
eight threads into ``build/l2c``, the folder that the sign-off
configuration reads. Its only change of substance against route-top-7 is
the shift mode's scan inputs held against sign-off's FF reference in the
route stage as well (commit 791d5f9). The partition's route stage reran
first and gave the same database as before.

Up to the tree stage the databases equal route-top-7's byte for byte
(``6_cts.odb``, built there on six threads in another folder).

============================= ============ ============ ========== ================
Stage                         WNS          TNS          Hold       Overflow, markers
============================= ============ ============ ========== ================
repair (placement estimate)   -143.5 ps    -8.4 ns      --         --
route, global, after repair   -28.2 ps     -0.1 ns      +2.0 ps    --
route, detailed               --           --           --         1 marker
final, flow extraction        +10.5 ps     0.0 ns       +1.3 ps    1 marker
============================= ============ ============ ========== ================

The route stage's hold repair added 3,478 buffers (3,475 on route-top-7),
and the detailed route left the same single marker at the snoop filter's
SRAM pin. The sign-off extraction, the ECO and any sign-off check of this
layout had not run when this record was written.
