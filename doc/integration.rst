.. ---------------------------------------------------------------
.. integration.rst  Integration guide of Sousse-L2C for the SoC
.. ---------------------------------------------------------------

============================
Sousse-L2C integration guide
============================

1. Design and revisions
=======================

Sousse-L2C (``l2c``) is a 128 KB, 8-way, way-partitioned coherent L2 cache
for four real-time cores, in ASAP7 at 850 MHz. Four copies of one hardened
bank partition (``l2c_bank``) stand in a row inside the top, which holds the
core-side switch, the snoop filter, the writeback buffer, the AXI4 master and
the APB configuration block. The ports, protocols and registers are
specified in the Sousse-L2C interface datasheet, and the floorplan and
clocking in the Sousse-L2C specification.

The design is delivered in two revisions. The ECO revision is the base
revision with one functional change in the partition, the walker issue limit
of section 8. Its top is the base revision's top, unchanged, which takes the
ECO partition's GDS and views in place of the base ones. The following table
compares the two.

======================= ===================================== ==========================================
Item                    Base revision                         ECO revision
======================= ===================================== ==========================================
Partition RTL           ``rtl/``, whose netlist is that of    ``rtl/`` with ``eco/walker_limit.patch``
                        the netlist freeze (commit e19f00f)   applied to a copy (``make eco-rtl``)
Partition layout        route-bank-5                          the ECO stage on route-bank-5's routed
                                                              database, with its outline, pins and
                                                              clock tree kept
Top layout              the 6:1 outline of section 2          the base revision's top, unchanged
Sign-off configuration  ``signoff/l2c_bank.toml`` and         ``signoff/l2c_bank_eco.toml`` and
                        ``signoff/l2c.toml``                  ``signoff/l2c_eco.toml``
======================= ===================================== ==========================================

The base revision is signed off. Its partition's whole sign-off run ends
with ``SIGNOFF PASS l2c_bank: 29 passed`` (layout of run route-bank-5), and
the top's with ``SIGNOFF PASS l2c: 30 passed`` (layout of run
route-top-39-grid), both last run on the present RTL in run power-up-1.
Setup at SS keeps 8.6 ps on the top and hold at FF +3.6 ps, and flat timing
across the levels meets setup and hold in both modes (run flat-7). The ECO
revision is not signed off. Its partition is the base partition's routed
database with a layout patch written at the RTL's change points (run
eco-bank-4). The outline, pins and clock tree hold, the patch adds 126 cells
and moves 228, the result routes clean and equals the patched RTL's netlist
at every endpoint, but setup misses by 0.425 ns at SS. Its top, which is the
base top with the changed partition merged in, reads that miss as the
partition's minimum clock period, and neither level of the ECO revision
passes sign-off. The items that stay open are listed in section 9.

Because the macros have typical-only timing views, the timing, power and
drop figures in this guide are estimates.

2. Outline and pins
===================

The top is a 6:1 strip of 1,432.512 x 238.68 um (341,912 um2, 6.0018:1). The
following table gives its regions from west to east and south to north, in
top coordinates with the origin at the south-west corner.

============== ======================= =============================================
Region         Extent (um)             Contents
============== ======================= =============================================
hub            x 0 to 226.368,         filter macros, writeback buffer, AXI master,
               whole height            APB bridge, reset synchronizers, clock entry
south strip    x 226.368 to 1,432.512, buses between the hub and the partitions
               y 0 to 36.72
bank row       y 36.72 to 168.48       four partitions with channels of 10.368 um
north strip    y 168.48 to 238.68      core-side switch, 178 um wide, centred at
                                       x = 829.44
============== ======================= =============================================

Each partition is 293.760 x 131.760 um and is placed at R0. The following
table gives their origins. Origins and channels lie on a 1.728 um grid, so
the pins of all four copies fall on the top's M3, M5 and M7 tracks.

========== ============== ==============
Instance   x (um)         y (um)
========== ============== ==============
u_bank0    226.368        36.72
u_bank1    530.496        36.72
u_bank2    834.624        36.72
u_bank3    1,138.752      36.72
========== ============== ==============

The top's signal pins stand on three edges, and the east edge has none. The
following table gives the side and layer of each port group.

========================================================= ======== ====== ==================================
Ports                                                     Edge     Layer  Position
========================================================= ======== ====== ==================================
``core0_*`` to ``core3_*``                                north    M3, M5 above the switch, in a 267 um
                                                                          span (x about 696 to 963), one
                                                                          quarter a core, core 0 at the west
``rst_n``                                                 north    M5     x about 214.8, over the hub's east
                                                                          end, above the ``clk`` reset
                                                                          synchronizer
``axi_*``                                                 south    M3, M5 x = 0 to 167.49, west of the
                                                                          south-strip buses' hub end
``clk``                                                   west     M6     mid-height, y = 119.34
``pclk``, ``presetn``, ``apb_*``, ``scan_*``, ``err_irq`` west     M6     along the edge, over the filter
                                                                          macros
``VDD``, ``VSS``                                          top face M9     the M9 straps (section 5)
========================================================= ======== ====== ==================================

Inside each partition, the core-side pins are on the north edge and the
hub-side pins on the south edge, both on M5, with ``clk`` at the centre of
the north edge. The partition's supply pins are its M6 straps. Signals
are routed on M2 to M6 in the partitions and on M2 to M7 in the top, and M8
and M9 carry only power. The partition's LEF closes the layers that it uses
over its whole area, so the top routes nothing below M7 across a partition.

3. Clocks and port budgets
==========================

The design has two clocks, which are asynchronous to each other. The only
crossing between them is the APB bridge, a 4-phase handshake whose request
and acknowledge each pass through a two-flop synchronizer. The following
table gives the clocks in each mode.

======= ================ ================ ==========================================
Clock   Functional mode  Shift mode       Domain
======= ================ ================ ==========================================
clk     850 MHz          100 MHz          all registers but the APB side of the
        (1.176 ns)       (10 ns)          bridge, including the four partitions
pclk    100 MHz (10 ns)  100 MHz (10 ns)  the APB side of the bridge, in the hub
======= ================ ================ ==========================================

Timing is signed off at the SS corner (0.63 V, 100 C) for setup and at the
FF corner as well for hold. The constraints add an uncertainty of 35 ps for
setup and 10 ps for hold, a derate of 5% on cells and wires, and 10% on the
macros' typical views.

Every top port is registered within about 50 um of its pin. The port
budgets count from the mean clock arrival at the port registers, not from
the clock pin. The block's clock insertion delay is therefore credited to
it, and the SoC's clock tree must balance the ``clk`` pin against that delay.
The constraints take the mean arrival from the sign-off command's procedure
``at_mean_arrival``. The following table gives the budgets, with the time
left inside the block for the path between a pin and its register.

================================== ====== ============ =========== ===================
Ports                              Clock  Outside (ps) Inside (ps) Inside less
                                                                   uncertainty (ps)
================================== ====== ============ =========== ===================
``core*``                          clk    530          646         611
``axi_*``                          clk    470          706         671
``err_irq``                        clk    530          646         611
``apb_*``                          pclk   5,000        5,000       4,965
``scan_en``, scan chains 0 to 18   clk    100          --          --
scan chain 19                      pclk   100          --          --
================================== ====== ============ =========== ===================

Input and output budgets are equal for each group. The minimum delay outside
is 0 ps for all ports. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver on
each input and a 10 fF load on each output. The shift mode keeps the
functional budgets of the core, AXI and APB ports.

Because the budgets count from the mean arrival, the port registers of a
clock must arrive close to their mean. The sign-off clocks check allows
each port register 58.8 ps from the mean, 5% of the ``clk`` period. The
top's tree balances the core and AXI port registers as one group.

4. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, asserted asynchronously and released through two-flop
synchronizers (``u_reset_sync`` and ``u_preset_sync``), so their release
needs no timing relation to either clock. A third synchronizer
(``u_reset_pclk_sync``) releases ``rst_n`` on ``pclk`` and holds the APB
side of the bridge in reset together with the ``clk`` side. The other
flip-flops have a synchronous reset or none. Each partition retimes its
``rst_n`` input by one flip-flop, so its registers are reset from the second
edge of a reset on, and its assertions are off while either the input or the
retimed copy is asserted. The following table gives what a reset of one
domain alone does.

============ ================================================ ==========================================
Reset alone  Resets                                           Continues
============ ================================================ ==========================================
``rst_n``    all ``clk`` registers. The cache contents        the APB bus, where an access made or
             become invalid and dirty data is lost, the       in progress waits until initialization
             configuration and error registers take their     ends and is then carried out on the
             reset values, ``err_irq`` falls, and the AXI     reset values
             master drops its outstanding transactions. The
             APB side of the bridge drops the access in
             progress and takes it again after the reset.
``presetn``  the APB side of the bridge, abandoning an        the configuration registers, the cache
             access in progress                               and all ``clk`` ports
============ ================================================ ==========================================

The cores and the memory behind the AXI port must be reset together with
``rst_n``. The cores drop their caches and outstanding requests, and the
memory abandons its outstanding bursts and keeps its contents.

While ``rst_n`` is asserted, and until initialization ends after its
release, ``coreN_req_ready``, ``coreN_snprsp_ready`` and ``apb_pready`` stay
low. Initialization writes all tag rows in the banks (64 cycles) and all
filter rows in the hub (256 cycles). The valid outputs ``coreN_rsp_valid``,
``coreN_snp_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are
low while ``rst_n`` is asserted. Each gated ready and valid output is the AND
of its register and the asynchronously asserted reset, so it falls in the
cycle in which the reset is asserted and no transfer completes on the first
edge in reset.

The constraints time both edges of the gating as follows:

* The assertion enters with 0 ps of input delay from the clock's edge at the
  port. It is bounded to one cycle of the gated output's clock (1,176 ps
  from ``rst_n`` to the core and AXI outputs, 10 ns from either reset to
  ``apb_pready``), and it must reach each gated output within the inside
  share of section 3.
* The release of the ``clk`` synchronizer reaches the gated core outputs
  with two cycles, because in the cycle after the release their own terms
  are still low (the ready terms wait for initialization, the valid terms
  for registers that the same reset cleared). The testbench asserts the low
  terms after each reset. The gated AXI outputs keep one cycle.

5. Power
========

The design has one supply, ``VDD``, with ground ``VSS``. The top's supply
pins are its M9 straps, and each partition's are its M6 straps, which the
top reaches from its M7 straps. The partition's grid has the same M1 and M2
rails and M5 and M6 straps as the top. The following table gives the top's
grid.

====== ================= =================== ===================================
Layer  Width (um)        Pitch a rail (um)   Extent
====== ================= =================== ===================================
M1, M2 0.018             0.54                rails on the cell rows
M5     0.12              5.4                 straps, and denser straps over the
                                             macros' M4 supply pins
M6     0.288             5.4                 straps, and 2.7 over the write-back
                                             register files
M7     0.544             10.8                straps over the whole die, and 2.7
                                             over the write-back register files
M8, M9 1.6               12.5                mesh, no signal
====== ================= =================== ===================================

Each write-back register file draws 7.7 mW through a column 8.4 um wide,
so its M6 and M7 straps are four times denser than the core grid's. They
are laid on the routed layout by the last stage of ``make eco-top``
(``flow/top/grid_eco.tcl``), on the core grid's tracks.

The sign-off drop analysis of the top feeds the grid from a model of the bump
array above the block, written into ``signoff/l2c.toml``. Each bump sits on a
crossing of an M9 and an M8 strap of its rail, and its 16 um pad feeds the M9
strap at five points 3.2 um apart. The following table gives the array.

====== ====== ================= ============= ==============================
Rail   Bumps  First bump (um)   Pitch (um)    Array
====== ====== ================= ============= ==============================
VDD    116    (13.2, 33.2)      50 x 50       29 columns by 4 rows
VSS    112    (35.0, 55.0)      50 x 50       28 columns by 4 rows
====== ====== ================= ============= ==============================

The drop figures hold for this bump model, and a package with other bump
positions needs a new analysis. The specification's 3% static drop per
rail is shared between the levels, because their drops add. The following
table gives the shares and the figures measured so far. Macros are counted
at 5 mW for each 256x128 and 64x256 and 3 mW for each 256x64 and 64x64, which
is 51 mW a bank and 16 mW in the hub.

========== ======= ============================== =======================
Level      Share   Measured (VDD, VSS)            Run
========== ======= ============================== =======================
l2c_bank   1.0%    0.31%, 0.30%                   route-bank-5
l2c        2.0%    1.67%, 1.57%                   route-top-39-grid
Sum        3.0%    1.98%, 1.87%                   check-ir
========== ======= ============================== =======================

The partition's power at sign-off is 89.1 mW (route-bank-5).

6. Scan
=======

Scan chains are stitched by location after placement, one clock domain to a
chain. The top has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
with ``scan_en`` as the shift enable. The following table gives the chains.

=========== ======= ==================================================
Chains      Clock   Contents
=========== ======= ==================================================
0 to 15     clk     the partitions' chains, chain 4b+k being chain k
                    of bank b
16 to 18    clk     the top's ``clk`` registers
19          pclk    the top's ``pclk`` registers
=========== ======= ==================================================

Each partition has four chains of 2,479 flip-flops in the base revision, on
its ``scan_in[3:0]`` and ``scan_out[3:0]`` ports. The six flip-flops that
the ECO revision adds join existing chains, and each revision's scan chain
report gives its lengths. Lockup latches (``scan_lockup_*``) stand between
clock groups within a chain and are transparent while the clock is low. Clock gates take their test enable from ``scan_en``, and no
chain ends on a synchronizer's first stage.

The chains are shifted as follows:

* ``rst_n`` and ``presetn`` are held high.
* ``scan_en`` is driven high.
* ``clk`` and ``pclk`` run at 100 MHz.
* ``scan_in`` is driven and ``scan_out`` is sampled within the 100 ps budget
  of section 3, against ``pclk`` for chain 19 and ``clk`` for the others.

In the functional mode ``scan_en`` must be low, and the scan paths are not
timed there. All chains of both levels shift in the scan shift simulation
(``make scan-sim``).

7. Views
========

``make handoff`` builds the views of both revisions through the targets
below, and the constraints by mode are the source files in
``constraints/``, which the flow does not rewrite. The following table
gives the targets.

============================ ======== ==================================================
Target                       Revision Builds
============================ ======== ==================================================
``make handoff-bank``        base     the partition from RTL to GDS and its views
                                      (``final-bank`` and ``abstract-bank``)
``make final-top``           base     the routed top, under ``build/l2c/``
``make eco-top``             base     the top repaired on the sign-off extraction of the
                                      routed top, with the register files' straps
                                      added, under ``build/l2c/eco_grid/``, which
                                      sign-off reads
``make handoff-bank-eco``    ECO      the changed partition and its views
                                      (``eco-bank`` and ``abstract-bank-eco``), and the
                                      top's GDS with it (``eco-top-gds``)
============================ ======== ==================================================

The partition's views have the same names in both revisions, under
``build/l2c_bank/`` for the base revision and ``build/l2c_bank_eco/`` for
the ECO revision. The following table lists them.

=================== =====================================================
View                File
=================== =====================================================
routed database     ``final.odb``
layout              ``final.def``, ``final.gds``
netlist             ``final.v``, and ``final_physical.v`` with supply pins
parasitics          ``final.spef``
LEF                 ``abstract/l2c_bank.lef``
Liberty, SS         ``abstract/l2c_bank.lib``
Liberty, TT         ``abstract/l2c_bank_typical.lib``
Liberty, FF         ``abstract/l2c_bank_fast.lib``
SDC of the views    ``abstract/l2c_bank_model.sdc``
=================== =====================================================

Each Liberty view is written from the routed partition and its SPEF in a
session with one corner loaded, because with more loaded every view takes
the slow clock-to-output and hides hold at the top. The views are written
from the functional SDC without ``set_driving_cell``, which would count the
clock port's driver into every arc, and that copy is kept as the SDC of the
views. Because the kit has one set of extraction rules, one SPEF serves all three
corners. The memories have no layout in the kit and stay empty cells in the
GDS.

The top's views are listed in the following table. The top has no LEF or
Liberty view, because the flow writes these for the partition alone.

=================== ===================================== ================================
View                Base revision                         ECO revision
=================== ===================================== ================================
routed database     ``build/l2c/eco_grid/final.odb``      as base
layout              ``build/l2c/eco_grid/final.def``,     ``build/l2c_bank_eco/top/``
                    ``build/l2c/eco_grid/final.gds``      ``final.def`` (a copy of the
                                                          base DEF), ``final.gds``
netlist             ``build/l2c/eco_grid/final.v``        as base
parasitics          ``build/l2c/eco_grid/final.spef``     as base
=================== ===================================== ================================

The constraints by mode are the same in both revisions. The following table
lists them.

======== ================================ ==================================
Mode     Top                              Partition
======== ================================ ==================================
func     ``constraints/l2c.sdc``          ``constraints/l2c_bank.sdc``
shift    ``constraints/l2c_shift.sdc``    ``constraints/l2c_bank_shift.sdc``
======== ================================ ==================================

The functional SDC holds ``scan_en`` at the value of the environment
variable ``SCAN_ENABLE`` when it is set, and sign-off sets it to 0. Where
extraction refuses a layout with router markers in it, the final stage
writes no SPEF and times the top on placement estimates instead. The ECO
revision's top GDS is merged into the base revision's repaired top
(``eco-top-gds`` reads ``build/l2c/eco_grid/final.def``).

8. Walker issue limit
=====================

The one rule that differs between the revisions limits the walker's share of
a bank's issue loop while a core request waits there. It is specified in
the Sousse-L2C interface datasheet (section 6.4.1) and derived in the
Sousse-L2C specification (section 12), and it follows rows R10 and R15 of
the Sousse-L2C design review. The following table compares the revisions.

==================================== ============================== ==================================
Item                                 Base revision                  ECO revision
==================================== ============================== ==================================
Walker slots while a core waits      as the grant order gives them, at most one in any four
                                     the walker ahead of the core   consecutive slots, counting its
                                     queues                         lookups, the completions of its
                                                                    tracker entries and their row
                                                                    writes
Slot after a walker grant            open to any request            grants nothing
Walker's row write                   third slot after the grant     held to the fourth slot after
                                                                    the grant
Other lookups to the walker's set    refused in the two slots       refused from the grant until the
                                     after the grant                row write
==================================== ============================== ==================================

Against the walker alone, a core request that waits in every slot gets at
least two of any four consecutive slots. A walker eviction costs the cores
three slots and a scan two. Where the walker is idle, the two revisions
grant alike.

At the ports, the rule changes no pin, signal, register or protocol. It
moves the times at which responses, back-invalidation snoops and the end of
a walk (``WALK_STATUS``) appear while the walker runs under core traffic, and
such walks take longer. The recall of a tag entry lost to an uncorrectable error
is a tracker entry that the walker owns and is limited as well. In the
port-trace comparison of the ECO revision against the base revision on the
same bench, four runs differ for these reasons (``shared``, ``walker``,
``ecc`` and ``compack``), and each is listed with its reason in
``eco/changed_runs.txt``. The rule and the set refusal are assertions in the
patched issue loop and are checked in each slot of each bank in all runs on
the ECO revision's RTL.

9. Open items
=============

The following table lists what stays open. Keys are those of
``signoff/pending``, and items without a key are recorded in the README.

========================== ================== ============================================================
Item                       Key                Figure
========================== ================== ============================================================
Untested cases             --                 Seven top mutants survive without a test (the
                                              snoop-response credit check, the error queue's
                                              replacement at station 3, a bit of the decision
                                              stage's lost-way mask, the switch's WriteBack
                                              first-flit term, two request queues' first-flit flags
                                              and the decision stage's tag write after a held way).
                                              The R20 case after an eviction, the clearing of
                                              ERR_INFO[9] by a later error and an earlier
                                              WriteBack's trailing flits ahead of a stale WriteBack
                                              in the switch's port stage are not tested.
Scan shift simulation      --                 Runs without delays, so it cannot show a missing lockup
                                              latch. Shift-mode hold at the top rests on the sign-off
                                              run's slack check.
ECO partition              --                 Setup -0.425 ns at SS on 92 endpoints, behind the walker
                                              limit's core-waiting term; 126 cells added and 228 moved;
                                              design rules and the die's goals pass (runs eco-bank-4
                                              and power-up-1; key ``l2c_bank_eco:slack``)
ECO top                    ``l2c_eco``        SIGNOFF OPEN, 28 passed (run power-up-1). The partition's
                                              view gives u_bank*/clk a minimum period 0.442 ns over the
                                              clock, the frozen check refuses the copied DEF, and levels
                                              is open on the partition. The gate-level runs pass.
Top views                  --                 The top has no LEF or Liberty view, and one SPEF serves
                                              all three corners, since the kit has one set of
                                              extraction rules.
Locked cell limits         --                 52,000 and 35,000, twice the planned sizes, unchanged
========================== ================== ============================================================
