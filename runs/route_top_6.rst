.. ---------------------------------------------------------------
.. route_top_6.rst  Top with the dense M8/M9 mesh and the FF hold reference
.. ---------------------------------------------------------------

======================================================================
Run route-top-6: denser M8/M9 mesh, pins off the strap ends, FF hold
======================================================================

1. Changes
==========

The top was rebuilt from its floorplan on eight threads (commits 005b1fd
and 6ba6abc), after three findings on route-top-5:

* Static drop. Every VSS node of route-top-5 read at least 18 mV, against
  0.8 mV on VDD, because each VSS feed point stood 3 um off the M8 strap of
  its rail; moved onto the crossing of the rail's M8 and M9 straps, the
  same layout read 4.11% on VSS instead of 10.47% (sign-off's ir check
  alone, run on route-top-5's layout with the feed points moved). The
  worst node of both rails was a partition's supply pin (28.5 mV), where
  the strip's cells beside it read 3 to 5 mV, so M8 and M9, which carry no
  signal, got a strap of each rail every 12.5 um (every 25 and 50 um
  before).
* Pins. 11 of route-top-4's 12 router markers were M5 pins one track
  beside the end of an M5 strap at the die's edge; M5 pins now keep two
  tracks from strap ends.
* Hold at the ports. The ECO's session timed the input ports' hold from a
  reference register that the FF clock reaches 41 ps later than sign-off's
  (569 against 528 ps), so 139 core input paths passed there and failed
  sign-off by 18.8 ps. The ECO now adds a second minimum input delay, 5 ps
  before the register nearest the FF mean arrival (``flow/top/port_hold.tcl``).
  The ECO also rips up the nets at the router's markers and routes them
  again, up to three rounds.

2. Results
==========

The following table gives the figures at SS (setup) and FF (hold).

============================= ============ ============ ========== ================
Stage                         WNS          TNS          Hold       Overflow, markers
============================= ============ ============ ========== ================
repair (placement estimate)   -206.2 ps    -7.9 ns      --         --
clock tree (placement est.)   -194.5 ps    -6.6 ns      +7.6 ps    --
route, global, before repair  -416.2 ps    -113.7 ns    --         932 tracks
route, global, after repair   -59.0 ps     -3.0 ns      +7.5 ps    --
route, detailed               --           --           --         1 marker
final, flow extraction        -55.4 ps     -1.1 ns      -2.0 ps    1 marker
final, sign-off extraction    -74.9 ps     -1.9 ns      -6.3 ps    --
ECO, on that extraction       -0.05 ps     -0.0 ns      +0.08 ps   --
ECO, routed                   --           --           --         16 markers
============================= ============ ============ ========== ================

The ECO resized 234 cells for setup, then found 28 hold endpoints against
sign-off's reference and added 4,569 hold buffers, most of them at the core
pins; 8,969 nets were routed again. The incremental route left 41 markers,
and the three rip-up rounds left 48, 46 and 16, all at the north edge
between x = 676 and 731 um ("more nets than tracks"). There 2,000 core pins
stood in 200 um, and each 20 um of the strip's top 12.6 um held 1,500 to
1,800 cells. The placed WNS moved from -157.7 ps (route-top-5) to -206.2 ps,
led by the relay's way mask to bank 3.

3. Sign-off run
===============

A whole sign-off run started on this layout and was stopped after 39
minutes, once route-top-7 had routed with a single marker; it had reported
these checks:

* setup at SS: -1.5 ps on 4 of 20,485 endpoints (station 3's start address
  to the relay's write payload);
* electrical: one core input, core3_snprsp_addr[17], reached logic with no
  buffer, since the ECO's repair had taken its input buffer out;
* lock, size, structure, design, crossings, placement, grid, bench,
  coverage, gate simulation, macros, power, mutants, parasitics and corners
  passed; equivalence and the RTL check failed only on the 16 partition
  scan inputs, as before.

Of its slack check only that item had reported; its routing, LVS, drop,
design-rule and constraint checks had not.
