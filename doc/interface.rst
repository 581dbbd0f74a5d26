.. ---------------------------------------------------------------
.. interface.rst  Ports, protocols and registers of Sousse-L2C
.. ---------------------------------------------------------------

==============================
Sousse-L2C interface datasheet
==============================

1. Overview
===========

Sousse-L2C (``l2c``) is a 128 KB, 8-way, way-partitioned coherent L2 cache
for four cores. It has four core ports, a 128-bit AXI4 master toward memory
and an APB slave for configuration. All core and AXI ports are synchronous to
``clk`` (850 MHz). The APB slave is synchronous to ``pclk`` (100 MHz), which
is asynchronous to ``clk``.

Lines are 64 bytes, addresses 32 bits. A line address is the address bits
[31:6]. Address bits [7:6] select one of four banks, bits [13:8] select one
of 64 sets in the bank and bits [31:14] form the tag.

Each line is either private or shared. A line is shared when its address lies
in an enabled shared range (section 6.3) at the time it is allocated. Private
lines allocate only in the requesting core's ways, have no snoop filter entry
and are never snooped. Shared lines allocate only in the shared ways, keep
MOESI state and are tracked by the snoop filter. Each line stores its shared
bit. A hit whose stored bit differs from the current ranges first writes the
line back if it is dirty and invalidates it, a shared line after it has been
back-invalidated in its holders, and the request is then replayed as a miss.

2. Signals
==========

2.1 Clocks, resets, test and interrupt
--------------------------------------

The following table lists the chip-level signals.

============== ===== ====== ====================================================
Signal         Dir   Width  Description
============== ===== ====== ====================================================
clk            in    1      Core clock, 850 MHz
rst_n          in    1      Reset of the ``clk`` domain, active low, asynchronous
pclk           in    1      APB clock, 100 MHz, asynchronous to ``clk``
presetn        in    1      Reset of the ``pclk`` domain, active low
scan_en        in    1      Scan shift enable, low in functional mode
scan_in        in    20     Scan chain inputs
scan_out       out   20     Scan chain outputs
err_irq        out   1      Level interrupt, set by any logged uncorrectable error
============== ===== ====== ====================================================

Scan chains 0 to 15 pass through the banks (chain 4b+k is chain k of bank
b), chains 16 to 18 hold the top's ``clk`` registers and chain 19 its
``pclk`` registers. In the RTL the chains are declared and their outputs are
low. ``scan_en`` must be low in functional operation.

2.2 Core port N (N = 0 to 3)
----------------------------

Each core port has four links, each with a valid/ready handshake. A transfer
takes place on a rising edge of ``clk`` at which valid and ready are both
high. Valid, once raised, stays high with stable payload until the transfer.
No ready output depends combinationally on an input.

The request link carries requests from the core.

=================== ===== ====== ==============================================
Signal              Dir   Width  Description
=================== ===== ====== ==============================================
coreN_req_valid     in    1      Request flit valid
coreN_req_ready     out   1      Request flit accepted
coreN_req_op        in    3      Operation (table 2.3)
coreN_req_id        in    4      Transaction ID, returned in the response
coreN_req_addr      in    26     Line address [31:6]
coreN_req_data      in    128    Write data beat (WriteBack only)
coreN_req_last      in    1      Last flit of the request
=================== ===== ====== ==============================================

A WriteBack is four flits with the same op, ID and address, carrying data
beats 0 to 3 (bytes 0 to 15 first) and ``last`` on the fourth. Every other
request is one flit with ``last`` high and the data ignored.

The response link returns one response per request.

=================== ===== ====== ==============================================
Signal              Dir   Width  Description
=================== ===== ====== ==============================================
coreN_rsp_valid     out   1      Response beat valid
coreN_rsp_ready     in    1      Response beat accepted
coreN_rsp_id        out   4      ID of the request
coreN_rsp_err       out   1      Uncorrectable data error in this line
coreN_rsp_state     out   3      Granted state: 0 I, 1 S, 2 E
coreN_rsp_ack       out   1      The core must send CompAck after the last beat
coreN_rsp_data      out   128    Read data beat
coreN_rsp_last      out   1      Last beat of the response
=================== ===== ====== ==============================================

ReadShared and ReadUnique responses have four data beats in address order.
CleanUnique, WriteBack, Evict and reserved-code responses have one beat, with
``last`` high and the data zero. The ID, state and ack fields are the same on
every beat of a response. ``rsp_err`` rises on the first beat that holds a word
that could not be corrected and stays high to the last beat, so a core takes
the whole line as failed when ``rsp_err`` is high on any beat. Responses to
different requests may return in any order, but the beats of one response are
never interleaved with another's on the same port.

The snoop link carries snoops to the core.

=================== ===== ====== ==============================================
Signal              Dir   Width  Description
=================== ===== ====== ==============================================
coreN_snp_valid     out   1      Snoop valid
coreN_snp_ready     in    1      Snoop accepted
coreN_snp_op        out   2      0 SnpShared, 1 SnpUnique
coreN_snp_addr      out   26     Line address [31:6]
=================== ===== ====== ==============================================

The snoop-response link carries snoop responses and CompAck from the core.

=================== ===== ====== ==============================================
Signal              Dir   Width  Description
=================== ===== ====== ==============================================
coreN_snprsp_valid  in    1      Flit valid
coreN_snprsp_ready  out   1      Flit accepted
coreN_snprsp_kind   in    2      0 SnpResp, 1 SnpRespData, 2 CompAck
coreN_snprsp_addr   in    26     Line address [31:6]
coreN_snprsp_data   in    128    Data beat (SnpRespData only)
coreN_snprsp_last   in    1      Last flit
=================== ===== ====== ==============================================

SnpRespData is four flits carrying the line in address order, ``last`` on the
fourth. The four flits of a SnpRespData follow each other on the link, with no
other flit between them. SnpResp and CompAck are one flit with ``last`` high.
CompAck travels on this link, so that it never waits behind a request.

2.3 Request operations
----------------------

The following table gives each operation with its response.

==== ============= ========================================= ================
Op   Name          Use                                       Response
==== ============= ========================================= ================
0    ReadShared    Read a line to hold it readable           4 beats, S or E
1    ReadUnique    Read a line to hold it writable           4 beats, E
2    CleanUnique   Make a held shared copy writable          1 beat, E or I
3    WriteBack     Return a dirty line (four data flits)     1 beat, I
4    Evict         Drop a clean line                         1 beat, I
==== ============= ========================================= ================

Codes 5 to 7 are reserved. A request with a reserved code gets a response with
state I and changes nothing.

Granted states are as follows:

* A private ReadShared or ReadUnique is granted E, with ``rsp_ack`` low.
* A shared ReadShared is granted S, a shared ReadUnique E, both with
  ``rsp_ack`` high.
* A shared CleanUnique is granted E, with ``rsp_ack`` high, when the filter
  lists the requester as a holder. Otherwise it is granted I, and the core
  must issue ReadUnique. A private CleanUnique is granted E, ``rsp_ack`` low.
* Every other response has ``rsp_ack`` low.
* A core may write a line that it holds in E. It then holds the line dirty
  and must return it by WriteBack; a clean line it leaves by Evict, or
  silently if private.

2.4 AXI4 master
---------------

The AXI4 master uses 128-bit data, 32-bit addresses and 6-bit IDs. Every burst
is INCR, four beats (``len`` 3, ``size`` 4), with all write strobes set. The
signals are the standard ones: ``axi_awvalid``, ``axi_awready``, ``axi_awid``,
``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``,
``axi_bvalid``, ``axi_bready``, ``axi_bid``, ``axi_bresp``, ``axi_arvalid``,
``axi_arready``, ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
``axi_arburst``, ``axi_rvalid``, ``axi_rready``, ``axi_rid``, ``axi_rdata``,
``axi_rresp`` and ``axi_rlast``.

Reads may complete out of order between IDs. Write data can be offered before
its address, and the bursts' data come in the order of their addresses. A read
response with SLVERR or DECERR fills the line and marks the whole line, so
``rsp_err`` is set on every beat of a response with that line. The error is
logged as an uncorrectable data error. A write response with SLVERR or DECERR,
to a writeback or to a non-allocating write, is logged as an uncorrectable
data error that no core request received (section 6.5). The write is not
retried, and its writeback buffer line is freed as after OKAY.

2.5 APB slave
-------------

The APB slave follows APB3 with 12-bit addresses and 32-bit data:
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` (12),
``apb_pwdata`` (32), ``apb_prdata`` (32), ``apb_pready`` and ``apb_pslverr``.
Every access has at least one wait state, because it crosses to ``clk``.

3. Cache behaviour
==================

3.1 Private lines
-----------------

A private read that hits returns the line from the L2. A private read that
misses allocates in a way of the requester's mask, chosen by masked tree
pseudo-LRU among the ways that are not fill-pending, invalid ways first. A
dirty victim is written to memory. The line is read from memory by one AXI
read burst, written into the way and returned.

A private WriteBack that hits writes the line into the L2 and leaves it dirty.
One that misses is written to memory through the writeback buffer and does not
allocate. A private Evict changes nothing.

3.2 Shared lines
----------------

A shared request reads the line's filter entry. The hub then sends the
snoops that the operation needs, and the home bank waits for every snoop
response before it completes the request and writes the new filter entry.
The following table gives the snoops and new holders of each operation for
an entry without an uncorrectable error. Section 6.5 gives them for an entry
with one.

============= ================================================ ================
Operation     Snoops                                           New holders
============= ================================================ ================
ReadShared    SnpShared to the owner, if another core owns it  holders + req
ReadUnique    SnpUnique to every other holder                  req, as owner
CleanUnique   SnpUnique to every other holder                  req, as owner
WriteBack     none                                             holders - req
Evict         none                                             holders - req
Victim        SnpUnique to every holder                        none
============= ================================================ ================

A core that receives SnpShared for a line that it holds dirty answers with
SnpRespData and keeps the line in S. SnpUnique makes it invalidate the line,
with SnpRespData if the line was dirty. A core that holds the line clean, or
does not hold it, answers SnpResp. Returned data is written into the L2 line,
which is then dirty.

A WriteBack from a core that the filter no longer lists as a holder was
overtaken by a SnpUnique that already took its data: its data is dropped and
it gets the usual response. A WriteBack or Evict of a shared line from a
listed holder removes it from the holders.

A shared miss allocates in the shared ways, which are those in no core's way
mask. A shared victim is first back-invalidated in every core that holds it.

3.3 Core obligations
--------------------

The cache is correct only if every core keeps these rules, which the
testbench's core models follow:

* At most one request per line address is outstanding from a core, counted
  from its first flit until its last response beat and, where ``rsp_ack`` is
  high, its CompAck.
* A core keeps the IDs of its outstanding requests distinct.
* A core sends CompAck after the last beat of every response with
  ``rsp_ack`` high.
* A core that has presented the first flit of a WriteBack answers snoops
  for that line with SnpRespData carrying the WriteBack's data until the
  WriteBack's response, or until the first SnpUnique for the line, after
  which it answers SnpResp as a core that does not hold the line. One that
  has sent an Evict answers SnpResp.
* A core accepts every snoop and every response within a bounded time, and
  its snoop responses do not wait for its own requests.
* A core whose copy of a line is invalidated by a snoop while its CleanUnique
  for the line is outstanding takes the grant as I and issues ReadUnique.
* Software cleans and invalidates the cores' private copies of an address
  range before it widens a shared range over it, and waits for the responses
  of those WriteBacks and Evicts, because private lines are never snooped.

4. Ordering where requests meet
===============================

The home bank is the serialization point for a line. The following table
gives the outcome, or that the order is free, at every place where requests
can meet on one address or resource.

=============================== ================================================
Case                            Outcome
=============================== ================================================
Two cores on one line           Served one after the other in the bank's grant
                                order. The second waits while a tracker entry
                                holds the line. Which core goes first is free.
Two lines in one set            Independent. Lookups to one set are never granted
                                on consecutive cycles. A victim is never a way
                                whose line a tracker entry holds, whether the
                                entry serves a miss (the way is fill-pending)
                                or a shared hit (until its CompAck). A later
                                miss takes another way, or waits while every
                                allowed way is held.
Hit against a fill              A request for a line whose fill is outstanding
                                waits for the fill's completion, then hits.
Request against a victim        A request for a line being evicted waits until
                                its writeback has entered the writeback buffer,
                                then misses.
Snoop against WriteBack         The core answers with its WriteBack data. The
                                WriteBack is then dropped, with its usual
                                response, if the snoop removed the core from
                                the holders (section 3.2), even when the line
                                has since left the L2 or its shared range, so
                                that it never overwrites a newer owner's data.
CompAck                         The bank keeps the line blocked until the
                                requester's CompAck, so no snoop for the line
                                reaches the core ahead of its data.
Miss against writeback buffer   A memory read of a line held in the writeback
                                buffer is issued after the B responses of every
                                write of that line. A second write of a line is
                                issued only after the first write's B response,
                                so that memory applies them in order whatever
                                their IDs.
Walker against live traffic     The walker's lookups and evictions are granted
                                by the issue loop like any request and wait for
                                a tracker entry that holds the line. In the ECO
                                revision the walker's share of the loop is
                                limited (section 6.4.1).
Mask or range write in a walk   The walk restarts at set 0 under the new
                                configuration. The busy bit stays set until a
                                whole pass ends with no further write.
Requests from one core          Any order between lines. Responses may return
                                out of order.
APB against ``rst_n``           An access made or in progress while the ``clk``
                                side is in reset or initialization waits until
                                initialization ends and is then carried out on
                                the reset values.
APB against ``presetn``         The access in progress is abandoned. The ``clk``
                                side drops a request that falls before it is
                                taken, and the APB side starts its first access
                                only after the acknowledge has fallen.
=============================== ================================================

5. Latency and throughput
=========================

An uncontended private read hit returns its first beat within 11 cycles of the
request handshake (edge 0 to the first response handshake, the core ready).
Each bank accepts one lookup a cycle and returns a line in four beats a
line. With each core reading private hits from a different bank, the four core
ports together return at least 3.8 beats a cycle. The snoop filter serves one
shared-line update a cycle for the whole cache.

6. Registers
============

6.1 Access rules
----------------

Registers are 32 bits wide at word addresses, and ``apb_paddr[1:0]`` is
ignored. Reads of unlisted addresses return zero and writes to them are
ignored, both with OKAY. A write that would leave the configuration illegal
(section 6.3) gets PSLVERR and changes nothing.

6.2 Register map
----------------

The following table lists the registers.

======= ============== ====== ============ =====================================
Offset  Name           Access Reset        Fields
======= ============== ====== ============ =====================================
0x000   ID             RO     0x4C320001   Design identifier
0x010   WAY_MASK       RW     0xC0300C03   [8N+7:8N] ways allowed to core N
0x020   RANGE0_BASE    RW     0x00000000   [31:12] base, [0] enable
0x024   RANGE0_LIMIT   RW     0x00000000   [31:12] limit, inclusive
0x028   RANGE1_BASE    RW     0x00000000   as RANGE0
0x02C   RANGE1_LIMIT   RW     0x00000000   as RANGE0
0x030   RANGE2_BASE    RW     0x00000000   as RANGE0
0x034   RANGE2_LIMIT   RW     0x00000000   as RANGE0
0x038   RANGE3_BASE    RW     0x00000000   as RANGE0
0x03C   RANGE3_LIMIT   RW     0x00000000   as RANGE0
0x040   WALK_STATUS    RO     0x00000000   [0] busy, [7:4] busy per bank
0x050   ERR_STATUS     W1C    0x00000000   [0] uncorrectable, [1] corrected
0x054   ERR_COUNT      RO     0x00000000   [15:0] corrected, [31:16] uncorrectable
0x058   ERR_INFO       RO     0x00000000   [2:0] source, [5:4] bank, [8] no requester,
                                           [9] write response
0x05C   ERR_ADDR       RO     0x00000000   [31:6] line address
0x060   ERR_INJECT     RW     0x00000000   [1:0] data, [3:2] tag, [5:4] filter,
                                           [7:6] bank
======= ============== ====== ============ =====================================

Unlisted bits read zero. Writes to read-only registers are ignored.

6.3 Configuration rules
-----------------------

The shared ways are the ways in no core's mask. A configuration is legal when
every core mask is non-zero and, if any range is enabled, at least one shared
way exists. A write to WAY_MASK or to a RANGEn register that would give an
illegal configuration is refused with PSLVERR. The reset values are legal:
each core owns two ways and no range is enabled.

An address lies in range n when RANGEn_BASE[0] is set and RANGEn_BASE[31:12]
<= address[31:12] <= RANGEn_LIMIT[31:12]. A limit below its base gives an
empty range.

6.4 Walker
----------

Every accepted write to WAY_MASK or a RANGEn register starts the walker in
every bank, or restarts it at set 0 if it is running. The walker visits each
set and writes back and invalidates every line whose way is no longer allowed
for its owner, or whose shared bit no longer matches the ranges. A private
line's owner is the core that allocated it, and its allowed ways are that
core's mask. A shared line's allowed ways are the shared ways. A shared line
is back-invalidated in the cores before it is removed. WALK_STATUS[0] is the
OR of the per-bank busy bits.

6.4.1 Walker issue limit
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision limits the walker's share of a bank's issue loop while a
core request waits there. The base revision has no such limit, and the rules
of this section hold in the ECO revision alone.

An issue slot is one cycle of the issue loop. The walker holds a slot when the
loop grants it a lookup (a scan or an eviction), when the loop grants the
completion of a tracker entry that the walker owns, or when the tag array
writes the row of one of these grants. Lookups and row writes count alike
(design review R10). A core request waits in a slot when the head of a core
queue is valid and eligible in that slot: it is not waiting for a way to free,
a tracker entry is available to its core, its set is free of the lookups in
flight and of a held walker row write, and no tracker entry holds its line.

In a slot in which a core request waits, the walker holds the slot only if it
held none of the three slots before. Hence no four consecutive slots in which
a core request waits hold more than one walker slot. The walker's row write
lands in the fourth slot after its grant, and the slot after the grant grants
nothing. From the grant until the row write, every other lookup to the
walker's set is refused (design review R15). Row writes of other lookups are
not ordered against the walker's. The following table gives the slots around
a walker grant in slot t.

========== ========================================= ========================
Slot       Issue loop                                Walker's set
========== ========================================= ========================
t          walker granted                            granted to the walker
t+1        nothing granted                           refused
t+2        any request but the walker                refused
t+3        any request but the walker, while the     refused
           walker's row write is held
t+4        walker's row write, no lookup             written
t+5        any request, the walker only while no     free
           core request waits
t+6, t+7   as t+5                                    free
========== ========================================= ========================

A grant that writes no row leaves slot t+4 free. With a core request waiting
in every slot, a walker eviction therefore gives the slots in the order
walker, empty, core, core, walker, core, core, core.

The rule is observed inside the bank's issue loop (``l2c_bank_issue``). The
following table lists the signals there.

===================== =========================================================
Signal                Meaning in the slot
===================== =========================================================
``grant``             lookup granted (``valid``, ``kind``, ``entry``, ``line``)
``entries[n].walker`` tracker entry n is owned by the walker
``core_ready[n]``     the head of core queue n waits
``core_waiting``      OR of ``core_ready``
``tag_write_pending`` a row write is pending
``tag_write_hold``    the pending row write is the walker's and is held, so
                      the tag array is not written
``tag_write_row``     set of the pending row write
``walker_grant``      the grant is the walker's
``walker_write``      the tag array writes the row of a walker grant
===================== =========================================================

A grant is the walker's when its kind is ``LK_WALK_SCAN`` or
``LK_WALK_EVICT``, or ``LK_SNOOP`` or ``LK_FILL`` for an entry whose walker
bit is set. The tag array writes a row in every slot in which
``tag_write_pending`` is set and ``tag_write_hold`` is clear, and that row is
a walker grant's when the grant three or four slots before was the walker's.

6.5 Errors and injection
------------------------

Data carries SEC-DED (72,64) on each 64-bit word, tag way entries and filter
entries SEC-DED over 25 bits. A single-bit error is corrected: data on the
way out, a tag entry by writing the corrected row back and retrying the
lookup, a filter entry in its read-modify-write. A corrected error increments
ERR_COUNT[15:0] and sets ERR_STATUS[1]. Under a burst of errors in one bank
some corrected reports can be dropped on their way to the hub, so
ERR_COUNT[15:0] is then a lower bound; an uncorrectable report is never
dropped.

An uncorrectable error increments ERR_COUNT[31:16], sets ERR_STATUS[0],
records ERR_INFO and ERR_ADDR and raises ``err_irq``. ERR_INFO[2:0] is 1 for
data, 3 for a tag entry and 5 for a filter entry, and ERR_INFO[8] is set when
no core request received the data (an eviction or a walker writeback). Such
data is still written to memory. For tag and filter entry errors ERR_INFO[8]
is 0, ERR_ADDR[13:6] gives the bank and set of the entry and ERR_ADDR[31:14]
is undefined. A core that reads a line with an uncorrectable data error gets
``rsp_err`` from the failing beat to the last.

A write that memory answers with SLVERR or DECERR is logged as a data error
in the same way. ERR_INFO[2:0] is 1, ERR_INFO[5:4] gives the line's bank,
ERR_INFO[8] and ERR_INFO[9] are set and ERR_ADDR[31:6] gives the line address
of the write. ERR_INFO[9] marks a write response, and every other
uncorrectable error clears it.

A tag entry with an uncorrectable error is never retried as it stands. The way
is rewritten as invalid, and if the snoop filter lists holders for that set and
way, they are sent SnpUnique for the line whose tag the filter entry holds;
data that they return is written to memory. The request that found the error
is then replayed, and every beat of its response has ``rsp_err`` set, because a
dirty copy of its line may have been lost with the entry. Requests to that set
wait until the recall of the lost line has ended. A fill or snoop completion
that finds a lost entry in another way of its row completes as usual, and the
next core or walker lookup of the set recalls the entry and receives
``rsp_err``.

A way whose line a tracker entry holds is rewritten from the entry instead,
with no recall. Until the entry completes, at the end of its fill or of its
snoops, the way is rewritten fill-pending under the entry's line, and the
completion then writes it as usual. Once the entry has completed and waits
only for CompAck or for its data transfers, the way is rewritten as the
completion wrote it: invalid after an eviction, else valid with the entry's
line and the state that the completion gave it. When the entry retires, the
way can therefore be chosen as a victim again, and the walker does not wait
for it. The error is logged, and a core request that found it gets
``rsp_err``, as above.

A filter entry with an uncorrectable error is taken as held by every core,
with an owner that is not known. The request that reads it rewrites it at
once as held by every core with no owner, so that the error is logged once.
The following table gives the snoops that each operation then sends and the
holders that its completion writes.

============= ================================ ==============================
Operation     Snoops                           New holders
============= ================================ ==============================
ReadShared    SnpShared to every other core    every core, no owner
ReadUnique    SnpUnique to every other core    req, as owner
CleanUnique   SnpUnique to every other core    req, as owner
WriteBack     SnpUnique to every core          none
Evict         SnpUnique to every core          none
Victim        SnpUnique to every core          none
============= ================================ ==============================

A WriteBack or Evict snoops its own core too, because the entry no longer
shows whether a SnpUnique has overtaken it. Data returned by any snoop is the
line's latest and is written into the L2 line, which is then dirty. The
WriteBack's own data is dropped. Its core returns that data in its snoop
response while the WriteBack has not been overtaken (section 3.3), so the
data is written only when it is still the latest.

Counters saturate. Writing 1 to ERR_STATUS[0] clears it and ``err_irq``. The
log registers keep the last uncorrectable error. Errors reported in the same
cycle are all counted, and the log keeps one of them. Which one it keeps is
free.

ERR_INJECT arms one error of each kind: 1 a single-bit error, 2 a double-bit
error, 0 none, 3 reserved. The data field applies to the next line written
into a data way of bank ERR_INJECT[7:6], the tag field to the next tag row
written there, and the filter field to the next filter entry written. Each
error field returns to zero once used, and the bank field keeps its value. The
injected bits are the lowest data bits of the first word or entry.

7. Reset and initialization
===========================

Both resets are asserted asynchronously and released through two-flop
synchronizers. Each clock must run while its reset is asserted, because the
other registers are reset synchronously. The ratio of ``clk`` to ``pclk`` is
free, and ``pclk`` may stop between APB accesses. After ``rst_n`` is released
the banks write every tag row (64 cycles) and the hub every filter row (256
cycles). While ``rst_n`` is asserted and until initialization ends,
``coreN_req_ready``, ``coreN_snprsp_ready`` and ``apb_pready`` stay low. Each
ready output is gated by the asynchronously asserted reset, so no transfer
completes on the first edge at which a reset is asserted.

``rst_n`` alone resets every ``clk`` register: the cache contents become
invalid (dirty data is lost), the configuration and error registers take their
reset values, ``err_irq`` falls, and the AXI master drops every outstanding
transaction. The cores and the memory behind the AXI port are reset together
with ``rst_n``: the cores drop their caches and outstanding requests, the
memory abandons its outstanding bursts and keeps its contents. Valid outputs
(``coreN_rsp_valid``, ``coreN_snp_valid``, ``axi_awvalid``, ``axi_wvalid``,
``axi_arvalid``) are low while ``rst_n`` is asserted.

``presetn`` alone resets the APB side of the bridge. The configuration
registers, the cache and every ``clk`` port continue. An APB access in
progress is abandoned.
