.. ---------------------------------------------------------------
.. partition.rst  Bank partition ports and link protocols
.. ---------------------------------------------------------------

================================
Sousse-L2C bank partition ports
================================

1. Links
========

The bank partition ``l2c_bank`` is placed four times in the top ``l2c``. Its
ports on the north edge face the core-side switch and those on the south edge
face the hub. Every partition output is driven by a flip-flop and every
partition input is captured by a flip-flop, so that each wire across a strip
is one register-to-register cycle. All links are synchronous to ``clk`` and
use valid with credit return: the sender keeps a credit counter that resets
to the receiver's buffer depth, spends one credit a flit and gets one back for
each ``*_credit`` pulse. A link without a credit is always accepted.

The following table gives the links and their credits.

=========== ========= ======================================== ==============
Link        Direction Purpose                                  Credits
=========== ========= ======================================== ==============
up          in        request and snoop-response flits         4 a core, 4 SR
dn          out       response beats                           8 beats
mem_rd      out       memory reads (one a miss)                2
mem_wr      out       line writes to the writeback buffer      4 beats
fill        in        memory read data, four beats a read      none
flt         out       filter queries and updates               2
fltr        in        filter query results                     none
cfg, err    both      configuration, walker, error reports     none
=========== ========= ======================================== ==============

2. Ports
========

The following table lists every port. Address fields hold the named address
bits.

====================== ===== ====== ==============================================
Port                   Dir   Width  Description
====================== ===== ====== ==============================================
clk                    in    1      Core clock
rst_n                  in    1      Synchronized reset, active low
bank_index             in    2      Bank number, tied at the top
up_valid               in    1      Flit valid
up_class               in    1      0 request, 1 snoop response or CompAck
up_core                in    2      Sending core
up_op                  in    3      Request op, or snoop-response kind
up_id                  in    4      Request ID; bit 0 of a snoop response, see section 3
up_addr                in    24     Address [31:8]
up_data                in    128    Data beat
up_last                in    1      Last flit
up_req_credit          out   4      One pulse a freed request flit, per core
up_snprsp_credit       out   1      One pulse a freed snoop-response flit
dn_valid               out   1      Response beat valid
dn_core                out   2      Destination core
dn_id                  out   4      Request ID
dn_err                 out   1      Uncorrectable data error
dn_state               out   3      Granted state
dn_ack                 out   1      CompAck required
dn_data                out   128    Data beat
dn_last                out   1      Last beat
dn_credit              in    1      One pulse a freed response beat
mem_rd_valid           out   1      Memory read request
mem_rd_addr            out   26     Line address [31:6]
mem_rd_entry           out   4      Tracker entry, returned with the fill
mem_rd_credit          in    1      One pulse a freed read slot
mem_wr_valid           out   1      Write beat valid
mem_wr_addr            out   26     Line address [31:6], same on all four beats
mem_wr_data            out   128    Data beat
mem_wr_last            out   1      Last beat
mem_wr_credit          in    1      One pulse a write beat taken by the buffer
fill_valid             in    1      Fill beat valid
fill_entry             in    4      Tracker entry
fill_data              in    128    Data beat, in address order
fill_err               in    1      Memory returned an error for this beat
flt_valid              out   1      Filter request
flt_op                 out   2      0 query, 1 update, 2 recall
flt_kind               out   2      Query kind (shared, unique, back-invalidate, read)
flt_set                out   6      Set
flt_way                out   3      Way
flt_tag                out   18     Tag
flt_core               out   2      Requesting core (excluded from unique snoops)
flt_entry              out   4      Tracker entry, returned with the result
flt_presence           out   4      Update: holders
flt_owner              out   2      Update: owner
flt_owner_valid        out   1      Update: owner valid
flt_credit             in    1      One pulse a filter request taken
fltr_valid             in    1      Query result
fltr_entry             in    4      Tracker entry
fltr_presence          in    4      Holders before the query
fltr_owner             in    2      Owner before the query
fltr_owner_valid       in    1      Owner valid before the query
fltr_snooped           in    4      Cores that were sent a snoop
fltr_err               in    1      Uncorrectable filter entry (taken as all holders)
cfg_way_mask           in    32     Core N mask in [8N+7:8N]
cfg_range_base         in    80     Range n base [31:12] in [20n+19:20n]
cfg_range_limit        in    80     Range n limit [31:12] in [20n+19:20n]
cfg_range_en           in    4      Range enables
cfg_walk_start         in    1      Pulse: start or restart the walker
walk_busy              out   1      Walker running
cfg_inject_data        in    2      Armed data injection for this bank
cfg_inject_tag         in    2      Armed tag injection for this bank
inject_data_done       out   1      Pulse: data injection used
inject_tag_done        out   1      Pulse: tag injection used
err_valid              out   1      Error report
err_kind               out   3      Error kind (see l2c_pkg)
err_no_requester       out   1      Data went to no core
err_addr               out   26     Line address [31:6]
init_done              out   1      Tag initialization finished
scan_en                in    1      Scan shift enable
scan_in                in    4      Scan chain inputs
scan_out               out   4      Scan chain outputs, low in the RTL
====================== ===== ====== ==============================================

3. Rules
========

* The bank spends one response credit a beat and starts a line only with four
  credits in hand, so a line's beats leave on consecutive cycles.
* The switch sends a request only with a credit of that core's queue, and a
  snoop-response flit only with a snoop-response credit. The bank drains
  snoop-response flits every cycle, so they never wait for a request.
* A SnpRespData can overtake the same core's WriteBack of its line. The bank
  marks such a WriteBack in the core's queue when the SnpRespData arrives.
  The switch sets ``up_id[0]`` of a snoop-response flit when the core has
  presented the first flit of a WriteBack of that line and the switch has
  not yet sent it, and the bank then marks the next WriteBack that arrives
  from that core. Where no filter entry decides for it, a marked WriteBack
  is dropped.
* AXI read IDs are {bank, tracker entry}. The hub routes read beats by the ID
  and the bank counts the four beats of each entry.
* Filter requests of one bank are served in order, so an update is seen by the
  bank's next query. Entries of different banks never share a row's entry.
* A query sends the snoops of its kind and reports their targets in
  ``fltr_snooped``. The bank then waits for that many snoop responses for the
  line. An entry with an uncorrectable error is reported as held by all four
  cores, with no owner, and ``fltr_err`` set.
* The hub holds a memory read of a line in the writeback buffer until that
  line's B response. A bank's write beats wait in a staging buffer of four
  beats until a line of the writeback buffer is free, and each beat's credit
  returns when it leaves the staging buffer. The beats of one line are sent in
  order and never interleaved with another line's.
* A filter query whose stored tag differs from the query's tag is taken as an
  entry with no holders.
* A recall serves a tag entry that the bank has lost to an uncorrectable
  error. It takes the holders of the set and way whatever their tag and sends
  them SnpUnique at the stored tag, and its result counts the snoops like a
  query. The bank matches those snoop responses by set, and data that they
  return is written to memory at the line address that they carry.
* The hub holds a write of a line until every earlier write of that line has
  its B response, and a read of a line until every write of it has one.
