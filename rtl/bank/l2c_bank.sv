// ---------------------------------------------------------------
// l2c_bank.sv  Bank partition of Sousse-L2C
// ---------------------------------------------------------------

module l2c_bank #(
  parameter int TRACKER_ENTRIES = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     bank_index,
  input  logic           up_valid,
  input  logic           up_class,
  input  logic [1:0]     up_core,
  input  logic [2:0]     up_op,
  input  logic [3:0]     up_id,
  input  logic [31:8]    up_addr,
  input  logic [127:0]   up_data,
  input  logic           up_last,
  output logic [3:0]     up_req_credit,
  output logic           up_snprsp_credit,
  output logic           dn_valid,
  output logic [1:0]     dn_core,
  output logic [3:0]     dn_id,
  output logic           dn_err,
  output logic [2:0]     dn_state,
  output logic           dn_ack,
  output logic [127:0]   dn_data,
  output logic           dn_last,
  input  logic           dn_credit,
  output logic           mem_rd_valid,
  output logic [31:6]    mem_rd_addr,
  output logic [3:0]     mem_rd_entry,
  input  logic           mem_rd_credit,
  output logic           mem_wr_valid,
  output logic [31:6]    mem_wr_addr,
  output logic [127:0]   mem_wr_data,
  output logic           mem_wr_last,
  input  logic           mem_wr_credit,
  input  logic           fill_valid,
  input  logic [3:0]     fill_entry,
  input  logic [127:0]   fill_data,
  input  logic           fill_err,
  output logic           flt_valid,
  output logic [1:0]     flt_op,
  output logic [1:0]     flt_kind,
  output logic [5:0]     flt_set,
  output logic [2:0]     flt_way,
  output logic [17:0]    flt_tag,
  output logic [1:0]     flt_core,
  output logic [3:0]     flt_entry,
  output logic [3:0]     flt_presence,
  output logic [1:0]     flt_owner,
  output logic           flt_owner_valid,
  input  logic           flt_credit,
  input  logic           fltr_valid,
  input  logic [3:0]     fltr_entry,
  input  logic [3:0]     fltr_presence,
  input  logic [1:0]     fltr_owner,
  input  logic           fltr_owner_valid,
  input  logic [3:0]     fltr_snooped,
  input  logic           fltr_err,
  input  logic [31:0]    cfg_way_mask,
  input  logic [79:0]    cfg_range_base,
  input  logic [79:0]    cfg_range_limit,
  input  logic [3:0]     cfg_range_en,
  input  logic           cfg_walk_start,
  output logic           walk_busy,
  input  logic [1:0]     cfg_inject_data,
  input  logic [1:0]     cfg_inject_tag,
  output logic           inject_data_done,
  output logic           inject_tag_done,
  output logic           err_valid,
  output logic [2:0]     err_kind,
  output logic           err_no_requester,
  output logic [31:6]    err_addr,
  output logic           init_done,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out
);

  import l2c_bank_pkg::*;

  // ---------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------

  // The reset is retimed by one flip-flop at the partition edge, so the wire
  // from the hub drives one load and the fan-out tree starts inside the bank.
  // That flip-flop holds its start value at the first edge of a reset, so
  // the modules with assertions also take the reset input (rst_in_n), which
  // is asserted asynchronously, to turn them off.
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------
  // Configuration inputs
  // ---------------------------------------------------------------

  logic [31:0] way_mask;
  logic [79:0] range_base;
  logic [79:0] range_limit;
  logic [3:0]  range_enable;
  logic        walk_start;
  logic [1:0]  inject_data_armed;
  logic [1:0]  inject_tag_armed;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      way_mask          <= '0;
      range_base        <= '0;
      range_limit       <= '0;
      range_enable      <= '0;
      walk_start        <= 1'b0;
      inject_data_armed <= '0;
      inject_tag_armed  <= '0;
    end else begin
      way_mask          <= cfg_way_mask;
      range_base        <= cfg_range_base;
      range_limit       <= cfg_range_limit;
      range_enable      <= cfg_range_en;
      walk_start        <= cfg_walk_start;
      inject_data_armed <= cfg_inject_data;
      inject_tag_armed  <= cfg_inject_tag;
    end
  end

  // Scan chains are stitched in the layout, so the inputs end here in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_inputs = ^scan_in;
  assign scan_out    = '0;

  // ---------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------

  logic [3:0]   request_pop_decision;
  logic [3:0]   request_pop_data;
  logic [3:0]   request_hold;
  logic [3:0]   request_mark;
  logic [3:0]   head_valid;
  logic [3:0]   head_marked;
  logic [3:0]   head_overtaken;
  logic [2:0]   head_op   [4];
  logic [3:0]   head_id   [4];
  logic [31:8]  head_addr [4];
  logic [127:0] head_data [4];
  logic         snoop_pop;
  logic         snoop_valid;
  logic [1:0]   snoop_kind;
  logic [1:0]   snoop_core;
  logic [31:8]  snoop_addr;
  logic [127:0] snoop_data;
  logic         snoop_last;

  l2c_bank_input_queues u_input_queues (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .up_valid         (up_valid),
    .up_class         (up_class),
    .up_core          (up_core),
    .up_op            (up_op),
    .up_id            (up_id),
    .up_addr          (up_addr),
    .up_data          (up_data),
    .up_last          (up_last),
    .up_req_credit    (up_req_credit),
    .up_snprsp_credit (up_snprsp_credit),
    .request_pop      (request_pop_decision | request_pop_data),
    .request_hold     (request_hold),
    .request_mark     (request_mark),
    .head_valid       (head_valid),
    .head_marked      (head_marked),
    .head_overtaken   (head_overtaken),
    .head_op          (head_op),
    .head_id          (head_id),
    .head_addr        (head_addr),
    .head_data        (head_data),
    .snoop_pop        (snoop_pop),
    .snoop_valid      (snoop_valid),
    .snoop_kind       (snoop_kind),
    .snoop_core       (snoop_core),
    .snoop_addr       (snoop_addr),
    .snoop_data       (snoop_data),
    .snoop_last       (snoop_last)
  );

  // ---------------------------------------------------------------
  // Initialization and issue loop
  // ---------------------------------------------------------------

  logic       init_write;
  logic [5:0] init_set;

  l2c_bank_init u_init (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .init_write (init_write),
    .init_set   (init_set),
    .init_done  (init_done)
  );

  tracker_entry_t [TRACKER_ENTRIES-1:0] entries;
  logic [3:0]  free_index;
  lookup_t     grant;
  // verilator lint_off UNUSEDSIGNAL
  lookup_t     tag_stage;
  // verilator lint_on UNUSEDSIGNAL
  lookup_t     decide_stage;
  logic        tag_write_pending;
  logic [2:0]  data_queue_free;
  logic [2:0]  filter_queue_free;
  logic        walk_request;
  logic        walk_evict;
  logic [31:8] walk_line;
  logic [2:0]  walk_way;
  logic        way_wait;
  logic        released;
  logic        tag_write;
  logic [5:0]  tag_write_set;

  l2c_bank_issue #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_issue (
    .clk                (clk),
    .rst_n              (bank_rst_n),
    .rst_in_n           (rst_n),
    .init_done          (init_done),
    .tag_write_pending  (tag_write_pending),
    .tag_stage_valid    (tag_stage.valid),
    .tag_stage_set      (tag_stage.line[13:8]),
    .decide_stage_valid (decide_stage.valid),
    .decide_stage_set   (decide_stage.line[13:8]),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_id            (head_id),
    .head_addr          (head_addr),
    .walk_request       (walk_request),
    .walk_evict         (walk_evict),
    .walk_line          (walk_line),
    .walk_way           (walk_way),
    .entries            (entries),
    .data_queue_free    (data_queue_free),
    .filter_queue_free  (filter_queue_free),
    .way_wait           (way_wait),
    .way_wait_core      (decide_stage.core),
    .way_wait_line_set  (decide_stage.line[13:8]),
    .tag_write          (tag_write),
    .tag_write_set      (tag_write_set),
    .released           (released),
    .walk_start         (walk_start),
    .grant              (grant)
  );

  // ---------------------------------------------------------------
  // Tag pipeline and decision
  // ---------------------------------------------------------------

  way_entry_t tag_write_entries [8];
  logic [7:0] tag_write_poison;
  logic       lru_write;
  logic [5:0] lru_set;
  logic [6:0] lru_bits;
  logic [1:0] inject_tag_mode;
  logic       inject_tag_used;
  way_entry_t decide_entries [8];
  logic [7:0] decide_hit;
  logic [7:0] decide_single;
  logic [7:0] decide_double;
  logic [6:0] decide_lru;
  logic       decide_in_range;
  logic       decide_stale;

  l2c_bank_tag_pipe u_tag_pipe (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .grant           (grant),
    .init_write      (init_write),
    .init_set        (init_set),
    .write_request   (tag_write),
    .write_set       (tag_write_set),
    .write_entries   (tag_write_entries),
    .write_poison    (tag_write_poison),
    .lru_write       (lru_write),
    .lru_set         (lru_set),
    .lru_bits        (lru_bits),
    .cfg_range_base  (range_base),
    .cfg_range_limit (range_limit),
    .cfg_range_en    (range_enable),
    .inject_mode     (inject_tag_mode),
    .inject_used     (inject_tag_used),
    .write_pending   (tag_write_pending),
    .tag_stage       (tag_stage),
    .decide_stage    (decide_stage),
    .decide_entries  (decide_entries),
    .decide_hit      (decide_hit),
    .decide_single   (decide_single),
    .decide_double   (decide_double),
    .decide_lru      (decide_lru),
    .decide_in_range (decide_in_range),
    .decide_stale    (decide_stale)
  );

  logic            op_push;
  data_op_t        op;
  logic            filter_push;
  filter_request_t filter_request;
  logic            entry_write;
  logic [3:0]      entry_index;
  tracker_entry_t  entry_value;
  logic            tag_error_valid;
  logic [2:0]      tag_error_kind;
  logic [31:8]     tag_error_line;
  logic            walk_result;
  logic            walk_retry;

  l2c_bank_decision #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_decision (
    .look              (decide_stage),
    .row               (decide_entries),
    .hit               (decide_hit),
    .single_error      (decide_single),
    .double_error      (decide_double),
    .lru               (decide_lru),
    .in_range          (decide_in_range),
    .stale             (decide_stale),
    .cfg_way_mask      (way_mask),
    .entries           (entries),
    .free_index        (free_index),
    .head_marked       (head_marked),
    .head_overtaken    (head_overtaken),
    .request_pop       (request_pop_decision),
    .request_hold      (request_hold),
    .request_mark      (request_mark),
    .tag_write         (tag_write),
    .tag_write_set     (tag_write_set),
    .tag_write_entries (tag_write_entries),
    .tag_write_poison  (tag_write_poison),
    .lru_write         (lru_write),
    .lru_set           (lru_set),
    .lru_bits          (lru_bits),
    .op_push           (op_push),
    .op                (op),
    .filter_push       (filter_push),
    .filter_request    (filter_request),
    .entry_write       (entry_write),
    .entry_index       (entry_index),
    .entry_value       (entry_value),
    .error_valid       (tag_error_valid),
    .error_kind        (tag_error_kind),
    .error_line        (tag_error_line),
    .walk_result       (walk_result),
    .walk_retry        (walk_retry),
    .way_wait          (way_wait)
  );

  // ---------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------

  l2c_bank_walker u_walker (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .cfg_walk_start  (walk_start),
    .cfg_way_mask    (way_mask),
    .cfg_range_base  (range_base),
    .cfg_range_limit (range_limit),
    .cfg_range_en    (range_enable),
    .walk_busy       (walk_busy),
    .walk_request    (walk_request),
    .walk_evict      (walk_evict),
    .walk_line       (walk_line),
    .walk_way        (walk_way),
    .granted         (grant.valid && ((grant.kind == LK_WALK_SCAN) || (grant.kind == LK_WALK_EVICT))),
    .walk_result     (walk_result),
    .walk_retry      (walk_retry),
    .row             (decide_entries)
  );

  // ---------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------

  logic         result_valid;
  logic [3:0]   result_entry;
  logic [3:0]   result_presence;
  logic [1:0]   result_owner;
  logic         result_owner_valid;
  logic [3:0]   result_snooped;
  logic         result_err;
  logic         read_sent;
  logic [3:0]   read_entry;
  logic         fill_write;
  logic [3:0]   fill_write_entry;
  logic [1:0]   fill_write_beat;
  logic [127:0] fill_write_data;
  logic         fill_write_error;
  logic         done_valid;
  logic [3:0]   done_entry;
  logic [1:0]   done_notify;
  logic         done_to_memory;
  logic         written_valid;
  logic [3:0]   written_entry;
  logic [1:0]   written_notify;
  logic [3:0]   buffer_entry;
  logic [1:0]   buffer_beat;
  logic [127:0] buffer_data;

  l2c_bank_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (bank_rst_n),
    .scan_en            (scan_en),
    .entry_write        (entry_write),
    .entry_index        (entry_index),
    .entry_value        (entry_value),
    .result_valid       (result_valid),
    .result_entry       (result_entry),
    .result_presence    (result_presence),
    .result_owner       (result_owner),
    .result_owner_valid (result_owner_valid),
    .result_snooped     (result_snooped),
    .result_err         (result_err),
    .snoop_valid        (snoop_valid),
    .snoop_kind         (snoop_kind),
    .snoop_core         (snoop_core),
    .snoop_addr         (snoop_addr),
    .snoop_data         (snoop_data),
    .snoop_last         (snoop_last),
    .snoop_pop          (snoop_pop),
    .read_sent          (read_sent),
    .read_entry         (read_entry),
    .fill_write         (fill_write),
    .fill_entry         (fill_write_entry),
    .fill_beat          (fill_write_beat),
    .fill_data          (fill_write_data),
    .fill_error         (fill_write_error),
    .done_valid         (done_valid),
    .done_entry         (done_entry),
    .done_notify        (done_notify),
    .done_to_memory     (done_to_memory),
    .written_valid      (written_valid),
    .written_entry      (written_entry),
    .written_notify     (written_notify),
    .buffer_entry       (buffer_entry),
    .buffer_beat        (buffer_beat),
    .buffer_data        (buffer_data),
    .entries            (entries),
    .free_index         (free_index),
    .released           (released)
  );

  // ---------------------------------------------------------------
  // Data pipeline
  // ---------------------------------------------------------------

  logic         memory_credit_ready;
  logic         memory_spend;
  logic         memory_valid;
  logic [31:8]  memory_line;
  logic [127:0] memory_data;
  logic         memory_last;
  logic         data_error_valid;
  logic [2:0]   data_error_kind;
  logic         data_error_no_requester;
  logic [31:8]  data_error_line;
  logic [1:0]   inject_data_mode;
  logic         inject_data_used;

  l2c_bank_data_pipe u_data_pipe (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .op_push             (op_push),
    .op                  (op),
    .queue_free          (data_queue_free),
    .buffer_entry        (buffer_entry),
    .buffer_beat         (buffer_beat),
    .buffer_data         (buffer_data),
    .request_data        (head_data),
    .request_pop         (request_pop_data),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .done_notify         (done_notify),
    .done_to_memory      (done_to_memory),
    .dn_valid            (dn_valid),
    .dn_core             (dn_core),
    .dn_id               (dn_id),
    .dn_err              (dn_err),
    .dn_state            (dn_state),
    .dn_ack              (dn_ack),
    .dn_data             (dn_data),
    .dn_last             (dn_last),
    .dn_credit           (dn_credit),
    .memory_credit_ready (memory_credit_ready),
    .memory_spend        (memory_spend),
    .memory_valid        (memory_valid),
    .memory_line         (memory_line),
    .memory_data         (memory_data),
    .memory_last         (memory_last),
    .error_valid         (data_error_valid),
    .error_kind          (data_error_kind),
    .error_no_requester  (data_error_no_requester),
    .error_line          (data_error_line),
    .inject_mode         (inject_data_mode),
    .inject_used         (inject_data_used)
  );

  // ---------------------------------------------------------------
  // Hub interface
  // ---------------------------------------------------------------

  l2c_bank_hub_if #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_hub_if (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .rst_in_n            (rst_n),
    .bank_index          (bank_index),
    .entries             (entries),
    .mem_rd_valid        (mem_rd_valid),
    .mem_rd_addr         (mem_rd_addr),
    .mem_rd_entry        (mem_rd_entry),
    .mem_rd_credit       (mem_rd_credit),
    .read_sent           (read_sent),
    .read_entry          (read_entry),
    .memory_spend        (memory_spend),
    .memory_valid        (memory_valid),
    .memory_line         (memory_line),
    .memory_data         (memory_data),
    .memory_last         (memory_last),
    .memory_credit_ready (memory_credit_ready),
    .notice_valid        (done_valid && done_to_memory),
    .notice_entry        (done_entry),
    .notice_notify       (done_notify),
    .written_valid       (written_valid),
    .written_entry       (written_entry),
    .written_notify      (written_notify),
    .mem_wr_valid        (mem_wr_valid),
    .mem_wr_addr         (mem_wr_addr),
    .mem_wr_data         (mem_wr_data),
    .mem_wr_last         (mem_wr_last),
    .mem_wr_credit       (mem_wr_credit),
    .fill_valid          (fill_valid),
    .fill_entry          (fill_entry),
    .fill_data           (fill_data),
    .fill_err            (fill_err),
    .fill_write          (fill_write),
    .fill_write_entry    (fill_write_entry),
    .fill_write_beat     (fill_write_beat),
    .fill_write_data     (fill_write_data),
    .fill_write_error    (fill_write_error),
    .filter_push         (filter_push),
    .filter_request      (filter_request),
    .filter_queue_free   (filter_queue_free),
    .flt_valid           (flt_valid),
    .flt_op              (flt_op),
    .flt_kind            (flt_kind),
    .flt_set             (flt_set),
    .flt_way             (flt_way),
    .flt_tag             (flt_tag),
    .flt_core            (flt_core),
    .flt_entry           (flt_entry),
    .flt_presence        (flt_presence),
    .flt_owner           (flt_owner),
    .flt_owner_valid     (flt_owner_valid),
    .flt_credit          (flt_credit),
    .fltr_valid          (fltr_valid),
    .fltr_entry          (fltr_entry),
    .fltr_presence       (fltr_presence),
    .fltr_owner          (fltr_owner),
    .fltr_owner_valid    (fltr_owner_valid),
    .fltr_snooped        (fltr_snooped),
    .fltr_err            (fltr_err),
    .result_valid        (result_valid),
    .result_entry        (result_entry),
    .result_presence     (result_presence),
    .result_owner        (result_owner),
    .result_owner_valid  (result_owner_valid),
    .result_snooped      (result_snooped),
    .result_err          (result_err)
  );

  // ---------------------------------------------------------------
  // Errors and injection
  // ---------------------------------------------------------------

  l2c_bank_errors u_errors (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .bank_index        (bank_index),
    .tag_valid         (tag_error_valid),
    .tag_kind          (tag_error_kind),
    .tag_line          (tag_error_line),
    .data_valid        (data_error_valid),
    .data_kind         (data_error_kind),
    .data_no_requester (data_error_no_requester),
    .data_line         (data_error_line),
    .err_valid         (err_valid),
    .err_kind          (err_kind),
    .err_no_requester  (err_no_requester),
    .err_addr          (err_addr)
  );

  l2c_bank_inject u_inject (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .cfg_inject_data  (inject_data_armed),
    .cfg_inject_tag   (inject_tag_armed),
    .data_used        (inject_data_used),
    .tag_used         (inject_tag_used),
    .data_mode        (inject_data_mode),
    .tag_mode         (inject_tag_mode),
    .inject_data_done (inject_data_done),
    .inject_tag_done  (inject_tag_done)
  );

endmodule
