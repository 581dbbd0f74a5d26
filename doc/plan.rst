.. ---------------------------------------------------------------
.. plan.rst  Specification, floorplan and clocking of Sousse-L2C
.. ---------------------------------------------------------------

==========================
Sousse-L2C specification
==========================

1. Design
=========

Sousse-L2C is a 128 KB, 8-way, way-partitioned coherent L2 cache for the four
real-time cores of an automotive zone controller, built in ASAP7 at 850 MHz
(period 1.176 ns). Four identical bank partitions (``l2c_bank``) stand in a
row inside the top level (``l2c``), which holds the core-side switch, the snoop
filter, the writeback buffer, the AXI4 master and the APB configuration block.
The ports, the protocol and the registers are specified in the interface
datasheet, and the bank partition's links in the partition datasheet.

Lines are 64 bytes and addresses 32 bits. Address bits [7:6] select the bank,
bits [13:8] the set (64 sets a bank) and bits [31:14] form the 18-bit tag.
Each core has a mask of the ways in which its private lines may allocate.
The ways in no core's mask are the shared ways, in which lines of the shared
address ranges allocate. This follows the per-core split allocation of
"Organizing the Last Line of Defense before Hitting the Memory Wall for CMPs"
(section 2.2), with the split held in the way masks. Shared lines keep MOESI
state and are tracked by a snoop filter, in the sense of "Memory Subsystem
Characterization in a 16-Core Snoop-Based Chip-Multiprocessor Architecture"
(section 3), with the filter in place of a broadcast bus.

The following table lists the main figures.

======================== ======================================================
Item                     Value
======================== ======================================================
Capacity                 128 KB, 4 banks x 64 sets x 8 ways x 64 bytes
Core ports               4, request, response, snoop and snoop-response links
Memory port              AXI4, 128 bits, INCR 4 beats, 6-bit IDs
Configuration port       APB, 12-bit address, 32-bit data, 100 MHz
Hit latency              11 cycles at most, 9 planned (section 6.3)
Throughput               one lookup a cycle a bank, a line in four beats
Macros                   48: 44 in the banks, 4 in the hub
Tracker entries          ``TRACKER_ENTRIES`` a bank, 6 to 12 (section 9)
======================== ======================================================

2. Clocks, resets and test
==========================

2.1 Clocks
----------

The following table gives the clocks.

======= ========= ======================================== ====================
Clock   Frequency Domain                                   Entry
======= ========= ======================================== ====================
clk     850 MHz   all logic but the APB side of the bridge west edge
pclk    100 MHz   APB side of the bridge, in the hub       west edge
======= ========= ======================================== ====================

``clk`` runs in a trunk from the west pin to the centre of the bank row, then
in a balanced tree to the four partition clock pins (the centre of each
partition's north edge), the switch, the hub and the south-strip stages. Each
partition builds its own tree from its clock pin. The top balances its leaves
to the partition pin latency plus the partition's insertion delay, taken from
the partition's timing view. Port registers of ``clk`` are balanced as one
group, because the port budgets count from their mean arrival (section 6.1).

The trunk leaves the ``clk`` pin at mid-height of the west edge, rises through
the hub's channel east of the filter macros to the middle of the north strip
and runs along that strip to the centre tap above the middle channel. Every
``clk`` sink hangs from the centre tap, and the tree builder grows one tree
from it, with a tree of its own behind each clock gate. The hub memories'
clock pins are taken off the net while the tree is built and then join the
register tree beside them, so that they are clocked with their own
registers. ``pclk`` has a small tree of its own in the hub. The following
table gives the settings of the top's tree.

======================== ====================================================
Item                     Value
======================== ====================================================
Trunk                    7 BUFx16f (LVT), about 140 um apart, double width
                         and spacing
Centre tap               x = 680.8 um, middle of the north strip
Tree buffers             BUFx6f, BUFx8 and BUFx12f (LVT), no inverters
Skew bound               70 ps, sink slew 70 ps, with the unit regions of
                         placement released before the tree
Partition insertion      ``max_clock_tree_path`` of pin ``clk`` in the
                         partition's slow Liberty view
Port register spread     within sign-off's spread for ASAP7 (5% of the
                         period or 30 ps) of their mean
======================== ====================================================

The only clock-domain crossing is the APB bridge. Its request and
acknowledge are level signals of a 4-phase handshake, each through a two-flop
synchronizer. The address, write data and read data are held stable by the
handshake while the other side samples them.

2.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop synchronizers (``l2c_reset_sync``). Every other flip-flop has a
synchronous reset or none, because ASAP7 scan flip-flops have no asynchronous
reset. The synchronized reset feeds the banks' ``rst_n`` pins. Each ready
output at a top port is the AND of its register and the synchronizer output,
so it falls in the same cycle in which a reset is asserted, before any edge
can take a transfer. ``rst_n`` also has a synchronizer on ``pclk``, which
resets the APB side of the bridge with the ``clk`` side. The access in
progress is then taken again after initialization, and no acknowledge or
response from before the reset is used.

The ``clk`` synchronizer stands fixed in the hub's north-east corner, below
the ``rst_n`` pin on the north edge, and one buffer next to it is the only
load of its output. From that buffer the reset is laid out as fixed,
repeated trunks, which repair leaves alone. The following table lists them.

================== ============================= ==============================
Trunk              Route                         Loads
================== ============================= ==============================
core gating        along the north strip,        the 16 gated core outputs,
                   a buffer every 120 um         one leaf a core and polarity
AXI gating         down the hub's channel east   the 5 gated AXI outputs
                   of the filter macros
north reset        along the north strip, an     the region buffers of the
                   inverter every 60 um          switch, snoop and up-link
                                                 stages and hub
south reset        down the hub's east side,     the region buffers of the
                   then along the south strip    stations, relay and hub end,
                                                 and the banks' ``rst_n`` pins
================== ============================= ==============================

The assertion must reach the gated outputs within one cycle less the output
delay, 646 ps for a core port and 706 ps for an AXI port. On the 6:1 outline
the farthest core port lies about 700 um from the ``rst_n`` pin, which is
why the pin and the synchronizer stand at the hub's east end rather than at
its west edge, 210 um further away. Each gate stands at its port's pin, one
drive size up, and its leaf stands at the middle of its core's pins. The
release of the synchronizer reaches the gated core outputs in a cycle in
which their own terms are still low (the ready terms wait for
initialization, the valid terms for registers that the same reset cleared),
so that path is given two cycles; the testbench asserts the low terms. The
synchronous reset has a whole cycle from the synchronizer's clock edge to
every region buffer and bank pin, up to 1,300 um away. Each region buffer
stands fixed at the middle of its region and becomes an inverter where its
trunk stop has the other polarity. A cell outside the regions takes the
reset buffer of the register that it drives.

2.3 Test
--------

Scan chains are stitched by location after placement, per clock domain. Each
partition has four chains on its ``scan_in[3:0]`` and ``scan_out[3:0]``
ports, declared in the RTL and tied low there. The top threads them to
``scan_in[15:0]`` and ``scan_out[15:0]`` and adds three chains of its own
``clk`` registers and one of its ``pclk`` registers. Clock gates are ICG
cells behind the ``l2c_clock_gate`` wrapper, with their test enable on
``scan_en``. The shift mode runs both clocks at 100 MHz. No chain ends on a
synchronizer's first stage.

3. Bank partition
=================

3.1 Macros
----------

Each bank holds eleven single-port macros with typical-only views. Every pin
of each macro lies on its left edge in M4.

=========== ================== ===== =============== ===============================
Macro       Cell               Count Size (um)       Contents
=========== ================== ===== =============== ===============================
data        fakeram_256x128    8     16.72 x 84.0    one way each, row {set, beat}
check bits  fakeram_256x64     2     16.72 x 42.0    row {way[1:0], set}, way[2] picks
                                                     the macro, 8 check bytes a line
tags        fakeram7_64x256    1     33.25 x 46.8    one set a row, 8 way entries
=========== ================== ===== =============== ===============================

A tag way entry is 32 bits, laid out as follows.

======= ============ ====================================================
Bits    Field        Use
======= ============ ====================================================
17:0    tag          address bits [31:14]
20:18   state        I, S, E, O or M (``l2c_pkg``)
21      shared       allocated as a shared line
23:22   owner        core that allocated a private line, or unique holder
24      fill         fill pending: the way is reserved by a miss
30:25   check        SEC-DED over bits 24:0
31      spare        zero
======= ============ ====================================================

The stored state is the L2's view of the line. E and M mean that one core may
hold the line unique, S and O that cores hold at most shared copies. M and O
mean that the L2's data is newer than memory. Pseudo-LRU is a 7-bit tree a
set, kept in flip-flops, so that read hits never write the tag macro.

3.2 Units
---------

The bank is built from the units below.

============== ===================================================================
Unit           Function
============== ===================================================================
input queues   a request queue a core and one snoop-response and CompAck queue,
               each with its own credits toward the switch
issue loop     arbitrates among the queue heads and the internal requesters,
               checks the line against every tracker entry and the set against
               the previous issue, and grants one lookup a cycle
tag pipeline   reads the tag row, compares eight ways beside the syndrome, picks
               a masked pseudo-LRU victim, writes the row back when state changes
data pipeline  a queue of line operations after the tag compare; reads or writes
               one way's four rows on four cycles, merges the ways, corrects
               SEC-DED and drives the response
tracker        ``TRACKER_ENTRIES`` entries, each with a 64-byte line buffer,
               line and victim addresses, requester, ID, operation and state
walker         visits every set after a mask or range write and removes the
               lines that the new configuration no longer allows
hub interface  memory reads and line writes, fill data, filter queries and
               updates, configuration and error reports
============== ===================================================================

The issue loop grants in this order: pending tag writes, snoop completions,
fill completions, the walker, then the core queues in round robin. A request
waits while a tracker entry holds its line, as fill or as victim, so the
tracker orders the walker, fills, snoops and core traffic on a line, and a
core's blocked request never holds back another core's queue. A request that
returns data is granted only with a free slot in the data queue. Two lookups
to one set are never granted on consecutive cycles, because the first one's
tag write is not yet visible. The loop can grant in every cycle.

4. Top level
============

The core-side switch sits in the north strip at the centre of the bank row. A
per-bank arbiter takes one flit a cycle from the four core ports in round
robin and sends it on the bank's up link, request flits against that core's
request credits and snoop responses against their own class. A SnpRespData's
four flits stay together on the link. A per-core arbiter takes responses from
the four banks' response buffers and never interleaves two responses on one
port.

The hub at the west end holds the snoop filter, the writeback buffer, the AXI
master, the APB bridge, the configuration registers and the reset
synchronizers. The snoop filter uses two ``fakeram_256x128`` macros. Set bit 0
selects the macro, the row is {bank, set[5:1], way[2]}, and each row holds four
32-bit entries in the order of way[1:0]. An entry belongs to the L2 line at the
same bank, set and way, so the filter never evicts on its own.

======= ============ ====================================================
Bits    Field        Use
======= ============ ====================================================
17:0    tag          tag of the L2 line
21:18   presence     bit n set when core n holds the line
23:22   owner        core that holds the line unique
24      owned        owner valid
30:25   check        SEC-DED over bits 24:0
31      spare        zero
======= ============ ====================================================

Every filter request is a read and a write of one row, so the filter serves one
shared-line update a cycle for the whole cache. That is the bound on
shared-line throughput (design review R4).

The writeback buffer uses two ``fakeregfile_64x64`` (1R1W) macros as 16 lines
of four 128-bit beats, one macro for each half beat, with four lines for each
bank. A memory read of a line in the buffer is held until every write of that
line has its B response, and a second write of a line waits for the first
write's B response, because AXI does not order writes of different IDs
(design review R17). All writes of a line come from its home bank, so each
new line is compared only with that bank's four lines.

5. Coherence and ordering
=========================

The home bank is the serialization point for a line. Private lines are found
in any way, allocate only in the requester's ways and have no filter entry.
Shared lines allocate only in the shared ways and are inclusive: every line
that a core holds as shared is present in the L2 with a filter entry, and a
shared victim is back-invalidated in every core that holds it before it
leaves. A hit whose stored shared bit no longer matches the ranges evicts the
line, as the walker would, and the request is replayed as a miss (design
review R5 and R16).

For a shared request the bank queries the filter, the hub sends the snoops,
the cores' snoop responses return to the home bank through the switch, and the
bank completes the request and updates the filter. The bank keeps its tracker
entry until the requester's CompAck, so no snoop for the line can reach the
core ahead of its data. The protocol as the cores see it, and the outcome
wherever requests meet, are given in the interface datasheet (sections 3 and
4).

6. Timing
=========

6.1 Port budgets
----------------

Every top port is registered within about 50 um of its pin. Port budgets
count from the mean clock arrival at the port registers, so the clock's
insertion delay is credited and only the spread of the port registers around
their mean is charged. The following table derives the time left for the
path between a pin and its register.

======== ============ ============ ============= =============================
Ports    Period (ps)  Budget (ps)  Uncertainty   Left inside (ps)
======== ============ ============ ============= =============================
core     1,176        530          35            611
AXI      1,176        470          35            671
APB      10,000       5,000        35            4,965
======== ============ ============ ============= =============================

6.2 Partition budgets
---------------------

Partition ports are registered at the partition edge, so each wire across a
strip is one register-to-register cycle: a launching flip-flop on one side, up
to 450 um of repeated wire, and a capturing flip-flop on the other. Of the
1,141 ps that the 35 ps uncertainty leaves, the cycle is split as follows.

========= ======================================= ========= ===============
Direction Outside the partition                   Delay     Inside (ps)
========= ======================================= ========= ===============
input     top flip-flop (60 to 80 ps) and strip   400 ps    741: queue
          wire (250 to 320 ps)                              decode, setup
output    strip wire, top setup, margin           841 ps    300: flip-flop
                                                            and pin buffer
========= ======================================= ========= ===============

An input keeps the larger share inside, because it fans out to a queue slot
through the write decode, while an output leaves a flip-flop next to its pin.
The scan ports get 100 ps outside at both levels.

6.3 Hit latency
---------------

The following table gives the cycle budget of an uncontended private read hit,
counted from the request handshake at edge 0.

===== ================================================================
Edge  Stage
===== ================================================================
1     port register to switch, bank select and per-bank arbitration
2     switch to bank input queue, up to 450 um
3     issue loop grants and presents the set to the tag macro
4     tag compare and hit way, data and check macros addressed
5     data and check rows out, way merge
6     SEC-DED correction, bank response register
7     bank to switch, up to 450 um
8     per-core response arbitration, port output register
9     first beat handshake at the core port
===== ================================================================

This plan left two cycles of the specification's 11 for later timing fixes,
and both were spent. The bank needs five cycles from its input queue to its
response port, one more than planned, because the SRAM outputs need a
decision stage and a register ahead of the correction. Placement then showed
that bank 0's and bank 3's pins lie up to 430 um beyond the switch, so their
up links pass one register stage in the north strip. An uncontended private
hit therefore takes 10 cycles through banks 1 and 2 and 11 through banks 0
and 3, exactly the specification's limit (bench run ``latency``).

7. Floorplan
============

7.1 Partition
-------------

The partition is sized from its synthesis at the specification's 52%
utilization, counted as cells, taps and macros over the core. The following
table derives the outline from run syn-4 (section 9).

============================== ==================
Item                           Value
============================== ==================
Standard cells                 5,705 um2
Macros                         13,901 um2
Cells and macros at 52%        37,704 um2
Height (bands and macro row)   131.760 um
Width, rounded up to 1.728 um  293.760 um
Core area                      38,706 um2
============================== ==================

The height is set by the macro row: 84 um of data macros with a north band
of 21.84 um for the input queues and response driver, and a south band of
25.92 um for the tracker line buffers and the hub interface. The eleven
macros stand in one row at mid-height with their pin edges facing channels:
D0 (MY) | channel | D1, D2 (MY) | channel | D3, C0 over C1 (MY) | issue
column | T, D4 (MY) | channel | D5, D6 (MY) | channel | D7. The issue loop,
tag compare and ECC sit in the 24 um issue column, whose placement density is
held under 60%, so that later cells can land beside the logic they join.
Core-side pins are on the north edge, hub-side pins on the south edge, and
``clk`` at the centre of the north edge.

7.2 Top
-------

The top is the specification's 6:1 strip, 1,432.512 x 238.68 um (0.342
mm2, 6.002:1). Its height is the sum of the two strips that the wire counts
of section 7.3 give and the partition row. The width that the four
partitions and three channels leave is the hub's, 226.368 um, rounded up to
the 1.728 um grid. The hub takes all of it, because its units gain from the
room and an empty end gains nothing: the filter, the AXI master and the hub
end of the south-strip buses get space beside their pins, and the writeback
buffer sits next to the hub end, where all traffic from the partitions
enters the hub. Its two register files stand in one column 18.6 um west of
the hub end's box, pins facing west, with the AXI write registers under
them (run route-top-17). Side by side further west, the select between the
register files and the spill entries stood 50 to 100 um from the AXI write
registers that it feeds, and ``axi_wready`` missed by up to 120 ps after
placement (route-top-15 and route-top-16). The relay, the switch and the north-strip stages keep
their positions relative to the partitions. The table gives the regions from
west to east and south to north.

============== ========================= ==========================================
Region         Size (um)                 Contents
============== ========================= ==========================================
hub            226.368 x 238.68, west    filter macros at the west edge, writeback
               end                       register files in one column at x =
                                         139.968 (y = 30.24 and 60.48), AXI, APB,
                                         the ``clk`` reset synchronizer in the
                                         north-east corner, clock entry, and the
                                         hub end of the south-strip buses in a
                                         56.72 um box at the hub's east edge, in
                                         its lowest 73 um
south strip    1,206 x 36.72             broadcast buses, a station under the
                                         middle of each partition's hub-side pins
                                         (68 um boxes), relay halfway between the
                                         hub and bank 3's centre (x = 756)
bank row       4 x 293.76 x 131.76       ``l2c_bank`` at R0, x = 226.368, 530.496,
                                         834.624, 1,138.752, channels 10.368
north strip    1,206 x 70.2              core-side switch, 178 um wide and centred
                                         on the bank row, with the four response
                                         buffers in its lower 40%, the outer
                                         banks' up-link stages, core port pins
                                         above the switch
============== ========================= ==========================================

Up to run route-top-14 the die was 1,283.904 um wide (5.38:1), the hub
77.76 um.

Partition origins and the channels are multiples of 1.728 um, a common
multiple of the M3, M5, M7 and site pitches, so one layout's pins are on the
top's tracks in all four places (design review R12). The top routes only in
its strips and the hub, because it owns no horizontal layer over a partition:
partitions use M1 to M6, the top M7, and M8 and M9 carry power.

7.3 Strip wiring
----------------

The chains are OR buses with two register stages, the relay and the hub
end. Synthesis merges the relay's register with the payloads of stations 0
and 1 in shared gates, which placement would put beside any one of their
sources. A gate in the input cone of the hub end that draws on more than one
station or stage is therefore placed with the source nearest the hub, where
the bus passes it. Cells are not drawn into either stage by the loads that
they drive. The top is placed at a density of 0.50 (run pnr-top-4).

The status pipes of banks 2 and 3 have two stages, the first in the bank's
station and the second in the relay. The input cone of the configuration
registers, which holds the legality check of an APB write, stays in the hub,
because its registers also feed the relay and the check was otherwise drawn
east. A reset gate stands with the registers that it leads to, and a gate
that synthesis shared between two units is copied for each (run
pnr-top-5).

The strip heights follow from the wires that cross their busiest cut. The
global router gives M2, M4 and M6 together about 50 horizontal tracks a
micrometre in a strip, after rails, straps and pin access (the median over the
crowded gcells of the placed top), where the first plan assumed 22.

The switch is a 4 x 4 crossbar laid out along the strip, so the cut through
its centre carries its own bisection as well as the far banks' links (about
660 wires). Each core's request and snoop-response heads (319 wires) cross it
toward the up-link arbiters of the other half, and each bank's response head
(140 wires) toward the cores of the other half, about 1,250 wires more, or
about 1,900 in all. Run pnr-top-2 counted 1,817 nets at that cut, which fill
the whole 36 um that the first plan gave the north strip, so the global route
overflowed there and spilled over the partitions, and the switch's paths
detoured up to 13 times their length. At 54 um the placed top still counted
about 2,800 nets at that cut, which need 56 um, and the estimate led the
switch's wires down over the partitions and through the south strip (run
pnr-top-5). At 59.4 um (220 rows) the strip passed a global route of full
capacity, but with the share of each layer that the detailed router needs
held back it overflowed by 85,022 gcell tracks, all of them in the
switch's box, and the router left 125,247 markers (runs route-top-2 and
pnr-top-6a). The north strip is therefore 70.2 um (260 rows), and the die
is 238.68 um tall, 10.8 um more than the outline frozen with the RTL. The
switch is as wide as its registers at a quarter of the box make it, 178 um,
and the core pins use M3 as well as M5 to fit above it. At 352 um in the
36 um strip the north strip routed with little overflow, but the crossbar's
one-cycle paths across the box missed by up to 1.1 ns (run pnr-top-3). The
busiest cut of the taller strip counts 3,227 nets, and its global route
still overflows by 8,119 tracks with M2 0.20 and M3 to M7 0.05 held back,
in the columns of cores 2 and 3, where the placer gathers all four
response stages and the up-link arbiters (run pnr-top-6).

In the south strip the cut next to the hub carries the shared buses counted in
the RTL: 360 broadcast wires (configuration 197, fill 136, filter results 19
and injection), 262 on the time-slotted chains (line writes 156, filter
requests 45, memory reads 31, error reports 31), 12 credit pulses and 16 status
wires, 650 in all, which need 13 um. Its busiest cuts lie at the stations,
where each bank's 570 hub-side pins join the buses, and the placed top counts
about 1,600 nets at station 2, which need 32 um. At 30.24 um the estimate led
the relay's wires to banks 2 and 3 through the north strip, so the south strip
is 36.72 um (136 rows). The channels stay at 10.368 um.

Placement is timed with the kit's average wire (32 ohm/um) on every net. The
global router takes the long runs of the reset trunks to M6 and M7 (12 ohm/um)
by itself, since no layer range can be set for a single signal net. With the
parasitics of the global routes the gated outputs miss by 35 ps instead of
93 ps, so the repair stage reports that timing beside the placement's (run
pnr-top-5).

8. Power
========

Both levels have M1 and M2 rails and M5 and M6 straps, with M5 straps over
the macros' M4 supply pins. The partition's M6 straps are its supply pins.
The top adds M7 straps over the whole die (0.544 um every 10.8 um for each
rail) and an M8 and M9 mesh (1.6 um straps every 12.5 um for each rail on
both layers), fed at points on M9 every 50 um for each rail, which stand for
the bump array above the block. Each rail's point lies where its own M8 and
M9 straps cross. M8 and M9 carry no signal; their straps are two and four
times as dense as in run route-top-5, where the partitions' supply pins read
28.5 mV of static drop and the cells beside them 3 to 5 mV. The specification's 3% static drop is shared as 1.0% for the
partition and 2.0% for the top, because the two levels' drops add. Macros
count 5 mW for each 256x128 and 64x256 and 3 mW for each 256x64 and 64x64,
which is 51 mW a bank and 16 mW in the hub.

9. Size
=======

The following table compares the planned sizes with synthesis (runs syn-2,
syn-3 and syn-4, each at the SS corner).

============= ========== ============== ============ ============== ============
Level         Planned    Synthesized    Flip-flops   Sign-off bar   Entries
============= ========== ============== ============ ============== ============
l2c_bank      26,000     36,784         9,884        78,000         6
l2c (own)     17,500     43,884         17,269       52,500         --
============= ========== ============== ============ ============== ============

A tracker entry costs about 2,150 cells, against the planned 1,150, and the
logic outside the tracker is about 23,000 cells, so no entry count within 6
to 12 reaches 26,000. ``TRACKER_ENTRIES`` is 6, the nearest, and the planned
partition size is corrected to about 37,000 cells. The top's own logic is led
by the core-side switch (about 27,000 cells), whose 8-beat response buffer
for each bank is set by the response credit loop. No logic was added or
removed to reach a size.

10. Models
==========

Two Murphi models were checked before the coherent RTL: ``make model`` runs
both, and variants that must fail, outside CI.

The message model contains two cores, one bank with two tracker entries, the
snoop filter, memory with a one-line writeback buffer, and two shared lines
in a set with one shared way. It carries every request, response, snoop,
snoop response and CompAck on the links of the interface, and any message
that a state does not expect is an error. It checks single writer and
multiple readers, that every read response and every valid core copy holds
the latest written value, inclusion, one tracker entry a line, and that the
bank drains to idle from every state once the cores stop issuing. It explores
7.1 million states in about 210 s. It leaves out private lines, the walker,
errors, a snoop response arriving before its filter result, and repeated
stores under one ownership.

The pipeline model runs the issue loop, tag read-modify-write, tracker and
data stage of one bank cycle by cycle, with two cores, one set of two ways,
two lines, two entries, a two-slot data queue and eight response credits. It
checks that no lookup precedes an earlier lookup's tag write, that no two
misses pick one victim way, that no way macro or the response register is
used twice in a cycle and no beat is sent without credit, that every response
beat carries its line's data, that a ready core request is overtaken at most
once, and that every request completes. It explores 217 thousand states in
about 50 s. It leaves out the walker, WriteBack, one-beat responses and other
sets.

The models decided the following rules, which the RTL follows:

* A core that holds no tracker entry may take any free one. A core that
  holds one takes another only while free entries outnumber the other cores
  that hold none.
* Every shared request takes a tracker entry, and its line stays blocked
  until the response, or until the CompAck where ``rsp_ack`` is high.
* A miss never picks as victim a way whose line a tracker entry holds, and
  waits, without retrying, while no way qualifies (design review M1).
* No lookup is granted to a set within two cycles of an earlier lookup to it,
  nor in the cycle of a tag write (M2).
* A victim's line stays blocked until every beat of its write has returned
  its credit (M3).
* A miss issues its memory read at its grant. A shared victim is
  back-invalidated, then written if dirty, and the fill enters the way only
  after the victim is done.
* A clean E owner answers SnpShared with SnpResp and moves to S. After a
  ReadShared the filter has no owner. A WriteBack or Evict from the owner
  clears the owner.
* Returned snoop data is written into the L2 way, which becomes dirty, for
  victims too.
* Snoop responses that reach the bank before its filter result are counted
  and stored, so either order completes.

11. Verification and sign-off
=============================

The self-checking testbench, written from the interface datasheet, drives the
top with four core models, an AXI memory and an APB master, and checks every
response against a reference model. Twelve runs cover the workload, latency,
shared-line races, the walker, ECC, each reset alone, back-pressure, illegal
configurations, the review rows and the models' counterexamples. The run
``workload`` prints ``FIGURE beats_per_cycle`` and gives the activity for
power, and ``latency`` prints ``FIGURE hit_latency_cycles``. The partition is
tested where it stands, by the top's bench.

The ``signoff`` command is the sign-off at both levels, configured in
``signoff/l2c_bank.toml`` and ``signoff/l2c.toml`` with the locked limits.
The project's own check of the floorplan and scan rules
(``scripts/check_floorplan.tcl``) holds the placed design of each level to
the outline, utilization, macro orientation and keep-outs, pin sides, grid,
scan flops, chains and routing layers. The other targets that the command
does not judge have checks of their own, each seen to fail on a bad input:
a scan shift simulation through every chain of both levels (``make
scan-sim``), the partition's utilization at sizing, the channel widths, the
SLVT share and the levels' IR drops added per rail (``make check-targets``),
flat timing across the levels (``make flat-timing``), the four-state reset
simulation (``make reset-sim``) and the comparison of every top port in every
cycle of the full regression against the first RTL that passed it (``make
port-trace``).

12. Walker issue limit
======================

The ECO revision limits the walker to one issue slot in four while a core
request waits in the bank, by the rule of the interface datasheet (section
6.4.1). The base revision ships without it, and both revisions are delivered.
``rtl/`` holds the base revision and stays frozen, so that make still rebuilds
its database. The ECO revision's RTL is a copy of it with the patches in
``eco/`` applied (``make eco-rtl`` writes it to ``build/eco/rtl``), and
``signoff/l2c_bank_eco.toml`` and ``signoff/l2c_eco.toml`` sign it off under
the base revision's limits.

Every slot that the issue loop gives the walker counts: its lookups, the
completions of its tracker entries and the row writes of both (design review
R10). A core request waits when the head of a core queue is eligible in the
slot, so the walker still takes slots that no core could use. The limit is
kept as a count of the slots since the walker's last one, saturating at three.
In a slot in which a core request waits, the walker is granted only when that
count is three. The arbiter can decide this in the slot itself, and it gives
the property that the revision asserts: no four consecutive slots in which a
core request waits hold more than one walker slot.

A lookup writes its row three slots after its grant, so a walker grant and its
row write would always fall within four slots. The revision holds the
walker's row write for one slot, to the fourth slot after the grant, and the
other requesters may take the held slot. The tag pipeline has one row-write
register, and a second row buffer would take about 210 flip-flops, more than
the 150 cells that the ECO may add. The slot after every walker grant
therefore grants nothing, so no other row write reaches the register while
the walker's is held. Against the walker alone, a core request that waits in
every slot gets at least two of any four consecutive slots. An eviction costs
the cores three slots (the grant, the empty slot and the row write) and a scan
two.

Between the walker's grant and its row write, a core lookup to the same set
would read the old row, after which both would write back whole rows from
stale copies. The revision therefore refuses every other lookup to the
walker's set from the walker's grant until its row write (design review R15).
The base revision's set spacing refuses it in the two slots after the grant.
In the held slot the decision stage is empty, because nothing was granted in
the slot after the walker's, and the held write's set takes its place in the
spacing compare. Row writes of other lookups are not ordered against the held
one, but none is pending while it is held.

The following table lists the state that the patch adds to each bank, all in
the issue loop.

===================== ===== ===================================================
Register              Bits  Use
===================== ===== ===================================================
``walker_history``    4     walker grants of the last four slots, which mark
                            the empty slot, the held write and the write slot
``walker_idle_slots`` 2     slots since the walker's last slot, up to three
===================== ===== ===================================================

Synthesized by the base revision's script, the ECO revision's partition has
37,399 cells, 9,922 of them flip-flops, against the base revision's 37,308 and
9,916: 91 cells, six flip-flops and 18 um2 more. Its estimated setup slack
before layout is 4 ps, against 2 ps for the base revision.

The rule and the set refusal are assertions in the patched issue loop, so
they are checked in every slot of every bank in every run on that RTL. They
take the walker's slots from the grant and the tag array's write enable, not
from the limit's own registers. That revision's bench defines
``WALKER_LIMIT`` and passes ``+walker_limit``, which adds the cases of
``tb/l2c_tb_eco.sv``. In the first, core 1's miss to set 5 of bank 0
reaches its queue head in slots 0 to 4 after the walker's eviction of that
set, in five attempts. Each attempt checks at the ports that the evicted
line was written back once and misses afterwards, and that the miss's line
hits afterwards. The second is a walk that ends under load from every core.
