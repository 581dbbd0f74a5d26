// ---------------------------------------------------------------
// l2c_bank_decision.sv  Lookup outcome and coherence actions
// ---------------------------------------------------------------

module l2c_bank_decision
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 6
) (
  // lookup under decision
  input  lookup_t        look,
  input  way_entry_t     row [8],
  input  logic [7:0]     hit,
  input  logic [7:0]     single_error,
  input  logic [7:0]     double_error,
  input  logic [6:0]     lru,
  input  logic           in_range,
  input  logic           stale,

  // state
  input  logic [31:0]    cfg_way_mask,
  input  tracker_entry_t [TRACKER_ENTRIES-1:0] entries,
  input  logic [3:0]     free_index,

  // request queues
  input  logic [3:0]     head_marked,
  input  logic [3:0]     head_overtaken,
  output logic [3:0]     request_pop,
  output logic [3:0]     request_hold,
  output logic [3:0]     request_mark,

  // tag row write and pseudo-LRU
  output logic           tag_write,
  output logic [5:0]     tag_write_set,
  output way_entry_t     tag_write_entries [8],
  output logic [7:0]     tag_write_poison,
  output logic           lru_write,
  output logic [5:0]     lru_set,
  output logic [6:0]     lru_bits,

  // data operation
  output logic           op_push,
  output data_op_t       op,

  // filter request
  output logic           filter_push,
  output filter_request_t filter_request,

  // tracker entry write
  output logic           entry_write,
  output logic [3:0]     entry_index,
  output tracker_entry_t entry_value,

  // tag error report
  output logic           error_valid,
  output logic [2:0]     error_kind,
  output logic [31:8]    error_line,

  // walker result
  output logic           walk_result,
  output logic           walk_retry,

  // miss without a free way
  output logic           way_wait
);

  // ---------------------------------------------------------------
  // Row summary
  // ---------------------------------------------------------------

  logic [17:0] tag;
  logic [5:0]  set;
  logic        marked;

  assign tag    = look.line[31:14];
  assign set    = look.line[13:8];
  assign marked = head_marked[look.core];

  // WriteBack whose data a snoop took after it was sent
  logic overtaken;

  assign overtaken = head_overtaken[look.core] && (look.op == OP_WRITE_BACK);

  logic       hit_any;
  logic [2:0] hit_way;

  always_comb begin
    hit_any = |hit;
    hit_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (hit[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  way_entry_t hit_entry;
  // verilator lint_on UNUSEDSIGNAL

  assign hit_entry = row[hit_way];

  logic [2:0] error_way;

  always_comb begin
    error_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (single_error[way] || double_error[way]) begin
        error_way = 3'(way);
      end
    end
  end

  // ways held by tracker entries of this set
  logic [7:0] held_ways;
  way_entry_t held_entries [8];

  always_comb begin
    held_ways = '0;
    for (int way = 0; way < 8; way++) begin
      held_entries[way] = '0;
    end
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if ((entries[index].state != TS_IDLE) && entries[index].holds_way && (entries[index].line[13:8] == set)) begin
        // An entry in TS_RETIRE has written its way and will not write it
        // again, so the way gets back the state written then and is not left
        // fill-pending. Before completion way_state is the hit's state for a
        // shared hit, whose completion reads it back as the line's dirty state,
        // and ST_I otherwise. The owner field of a shared line is never read.
        held_ways[entries[index].way] = 1'b1;
        held_entries[entries[index].way] = '{fill_pending: (entries[index].state != TS_RETIRE), owner: entries[index].core,
                                             shared: entries[index].shared, state: entries[index].way_state,
                                             tag: entries[index].line[31:14]};
      end
    end
  end

  // Lost tag entries. A way that a tracker entry holds is rewritten from the
  // entry. Another lost way is recalled through the filter on a free tracker
  // entry, one recall a set at a time, or else written back still
  // uncorrectable for a later lookup. Completions never recall: they stop
  // only for an error in their own way, because an entry that they free may
  // be the one that a recall waits for.
  logic [7:0] lost_ways;
  logic       entry_free;
  logic       recall_running;
  logic       recall;
  logic [2:0] recall_way;
  logic [7:0] kept_ways;
  logic       lost_held;

  always_comb begin
    entry_free     = 1'b0;
    recall_running = 1'b0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (entries[index].state == TS_IDLE) begin
        entry_free = 1'b1;
      end
      if (entries[index].line_unknown && (entries[index].line[13:8] == set)) begin
        recall_running = 1'b1;
      end
    end
  end

  assign lost_ways = double_error & ~held_ways;

  always_comb begin
    recall_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (lost_ways[way]) begin
        recall_way = 3'(way);
      end
    end
  end

  assign recall    = (|lost_ways) && entry_free && !recall_running && (look.kind != LK_SNOOP) && (look.kind != LK_FILL);
  assign kept_ways = lost_ways & ~({7'b0, recall} << recall_way);
  assign lost_held = |(double_error & held_ways);

  logic [7:0] pending_ways;
  logic [7:0] invalid_ways;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      pending_ways[way] = row[way].fill_pending;
      invalid_ways[way] = (row[way].state == ST_I);
    end
  end

  // ---------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------

  logic [7:0] shared_ways;
  logic [7:0] core_ways;
  logic       shared_path;
  logic [7:0] allowed_ways;

  assign shared_ways  = ~(cfg_way_mask[7:0] | cfg_way_mask[15:8] | cfg_way_mask[23:16] | cfg_way_mask[31:24]);
  assign core_ways    = cfg_way_mask[8*look.core +: 8];
  assign shared_path  = hit_any ? hit_entry.shared : in_range;
  assign allowed_ways = (shared_path ? shared_ways : core_ways) & ~pending_ways & ~held_ways;

  logic       victim_found;
  logic [2:0] victim_way;
  logic [6:0] lru_touched;

  l2c_bank_victim_select u_victim (
    .allowed     (allowed_ways),
    .invalid     (invalid_ways),
    .lru         (lru),
    .touch_way   (hit_any ? hit_way : victim_way),
    .found       (victim_found),
    .victim      (victim_way),
    .lru_touched (lru_touched)
  );

  // verilator lint_off UNUSEDSIGNAL
  way_entry_t  victim_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic        victim_valid;
  logic        victim_dirty;
  logic        victim_shared;
  logic [31:8] victim_line;

  assign victim_entry  = row[victim_way];
  assign victim_valid  = (victim_entry.state != ST_I);
  assign victim_dirty  = victim_valid && state_dirty(victim_entry.state);
  assign victim_shared = victim_valid && victim_entry.shared;
  assign victim_line   = {victim_entry.tag, set};

  // ---------------------------------------------------------------
  // Line eviction
  // ---------------------------------------------------------------

  // The walker evicts the way it names, and a core request the way of its hit
  // when the line's stored shared bit no longer matches the ranges.
  // verilator lint_off UNUSEDSIGNAL
  way_entry_t evict_target;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0] evict_way;

  assign evict_way    = (look.kind == LK_WALK_EVICT) ? look.way : hit_way;
  assign evict_target = (look.kind == LK_WALK_EVICT) ? row[look.way] : hit_entry;

  // ---------------------------------------------------------------
  // Completing entry
  // ---------------------------------------------------------------

  tracker_entry_t current;
  // verilator lint_off UNUSEDSIGNAL
  way_entry_t     current_way;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]     requester;
  logic           listed;
  logic           dirty_after;

  always_comb begin
    current = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (look.entry == 4'(index)) begin
        current = entries[index];
      end
    end
  end

  assign current_way = row[current.way];
  assign requester   = 4'b0001 << current.core;
  assign listed      = |(current.presence & requester);
  assign dirty_after = state_dirty(current_way.state) || current.snoop_data;

  logic completion;
  logic row_error;

  assign completion = (look.kind == LK_SNOOP) || (look.kind == LK_FILL);
  assign row_error  = (|single_error) || (completion ? double_error[look.way] : (|double_error));

  function automatic logic [2:0] holder_state(input logic owned, input logic dirty);
    if (owned) begin
      return dirty ? ST_M : ST_E;
    end
    return dirty ? ST_O : ST_S;
  endfunction

  function automatic logic [1:0] filter_kind(input logic [2:0] operation);
    case (operation)
      OP_READ_SHARED  : return FQ_SHARED;
      OP_READ_UNIQUE  : return FQ_UNIQUE;
      OP_CLEAN_UNIQUE : return FQ_UNIQUE;
      default         : return FQ_READ;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------

  always_comb begin
    logic       new_owner_valid;
    logic [3:0] new_presence;
    logic       new_dirty;
    logic [2:0] new_state;
    logic       read_op;
    logic       allocate_miss;
    logic       evict;
    logic [2:0] granted;
    // verilator lint_off UNUSEDSIGNAL
    way_entry_t target;
    // verilator lint_on UNUSEDSIGNAL

    read_op           = (look.op == OP_READ_SHARED) || (look.op == OP_READ_UNIQUE);
    allocate_miss     = 1'b0;
    evict             = 1'b0;
    granted           = (current.shared && (current.op == OP_READ_SHARED)) ? ST_S : ST_E;
    target            = row[look.way];
    request_pop       = '0;
    request_hold      = '0;
    request_mark      = '0;
    tag_write         = 1'b0;
    tag_write_set     = set;
    tag_write_entries = row;
    tag_write_poison  = row_error ? kept_ways : double_error;
    lru_write         = 1'b0;
    lru_set           = set;
    lru_bits          = lru_touched;
    op_push           = 1'b0;
    op                = '0;
    filter_push       = 1'b0;
    filter_request    = '0;
    entry_write       = 1'b0;
    entry_index       = free_index;
    entry_value       = '0;
    error_valid       = 1'b0;
    error_kind        = ERR_TAG_CORR;
    error_line        = {row[error_way].tag, set};
    walk_result       = look.valid && ((look.kind == LK_WALK_SCAN) || (look.kind == LK_WALK_EVICT));
    walk_retry        = 1'b0;
    way_wait          = 1'b0;
    new_owner_valid   = 1'b0;
    new_presence      = '0;
    new_dirty         = 1'b0;
    new_state         = ST_I;

    op.core = look.core;
    op.id   = look.id;
    op.line = look.line;

    filter_request.set   = set;
    filter_request.core  = look.core;
    filter_request.entry = free_index;

    if (look.valid && row_error) begin
      // Rewrite the corrected row, invalidate uncorrectable entries, retry the lookup.
      tag_write   = 1'b1;
      error_valid = (|single_error) || lost_held || recall;
      error_kind  = (lost_held || recall) ? ERR_TAG_UNCORR : ERR_TAG_CORR;
      walk_retry  = 1'b1;
      // A way that a tracker entry holds is rewritten from the entry. Until
      // the entry completes it stays fill-pending under the entry's tag, so
      // that it is not chosen as a victim before the completion rewrites it.
      for (int way = 0; way < 8; way++) begin
        if (double_error[way] && held_ways[way]) begin
          tag_write_entries[way] = held_entries[way];
        end
      end

      // The request that found the lost entry answers with rsp_err when replayed.
      if ((look.kind == LK_CORE) && (lost_held || recall)) begin
        request_mark[look.core] = 1'b1;
      end

      // recall of the lost way's line from its holders
      if (recall) begin
        tag_write_entries[recall_way] = '0;
        entry_write                   = 1'b1;
        entry_value.state             = TS_FILTER;
        entry_value.walker            = 1'b1;
        entry_value.line_unknown      = 1'b1;
        entry_value.line              = {18'b0, set};
        entry_value.holds_way         = 1'b1;
        entry_value.way               = recall_way;
        filter_push                   = 1'b1;
        filter_request.op             = FLT_RECALL;
        filter_request.kind           = FQ_BACKINV;
        filter_request.way            = recall_way;
      end
    end else if (look.valid) begin
      case (look.kind)

        // ---------------------------------------------------------
        // Core requests
        // ---------------------------------------------------------
        LK_CORE: begin
          op.response                = RSP_SINGLE;
          op.state                   = ST_I;
          op.response_error          = marked;
          entry_value.response_error = marked;

          if (stale && hit_any && (look.op <= OP_EVICT)) begin
            // The line left the ranges or entered one: evict it, replay the request.
            evict = 1'b1;
          end else if (!shared_path) begin
            if (read_op && hit_any) begin
              op_push                = 1'b1;
              op.source              = SRC_WAY;
              op.response            = RSP_DATA;
              op.way                 = hit_way;
              op.state               = ST_E;
              request_pop[look.core] = 1'b1;
              lru_write              = 1'b1;
            end else if (read_op) begin
              allocate_miss = victim_found;
              way_wait      = !victim_found;
            end else if (overtaken) begin
              // The line has left the shared ranges since a snoop took this
              // data, so no filter entry can tell that it is stale. It is
              // dropped, as a stale WriteBack on the shared path.
              op_push                 = 1'b1;
              op.source               = SRC_REQUEST;
              request_hold[look.core] = 1'b1;
            end else if (look.op == OP_WRITE_BACK && hit_any) begin
              op_push                 = 1'b1;
              op.source               = SRC_REQUEST;
              op.write_way            = 1'b1;
              op.way                  = hit_way;
              request_hold[look.core] = 1'b1;
              lru_write               = 1'b1;
              if (hit_entry.state != ST_O) begin
                tag_write                        = 1'b1;
                tag_write_entries[hit_way].state = ST_O;
              end
            end else if (look.op == OP_WRITE_BACK) begin
              // Written to memory without allocation. The entry holds the line until
              // the write has left, so a later read of it is issued after the write.
              op_push                 = 1'b1;
              op.source               = SRC_REQUEST;
              op.to_memory            = 1'b1;
              op.notify               = NOTE_FINAL;
              op.entry                = free_index;
              request_hold[look.core] = 1'b1;
              entry_write             = 1'b1;
              entry_value.state       = TS_RETIRE;
              entry_value.core        = look.core;
              entry_value.id          = look.id;
              entry_value.op          = look.op;
              entry_value.line        = look.line;
              entry_value.block_line  = 1'b1;
            end else begin
              op_push                = 1'b1;
              op.state               = (look.op == OP_CLEAN_UNIQUE) ? ST_E : ST_I;
              request_pop[look.core] = 1'b1;
            end
          end else if (hit_any && (look.op <= OP_EVICT)) begin
            // shared hit, filter query first
            entry_write            = 1'b1;
            entry_value.state      = TS_FILTER;
            entry_value.hit        = 1'b1;
            entry_value.core       = look.core;
            entry_value.id         = look.id;
            entry_value.op         = look.op;
            entry_value.line       = look.line;
            entry_value.block_line = 1'b1;
            entry_value.holds_way  = 1'b1;
            entry_value.way        = hit_way;
            entry_value.way_state  = hit_entry.state;
            entry_value.shared     = 1'b1;
            filter_push            = 1'b1;
            filter_request.op      = FLT_QUERY;
            filter_request.kind    = filter_kind(look.op);
            filter_request.way     = hit_way;
            filter_request.tag     = tag;
            lru_write              = 1'b1;
            if (look.op == OP_WRITE_BACK) begin
              request_hold[look.core] = 1'b1;
            end else begin
              request_pop[look.core] = 1'b1;
            end
          end else if (read_op) begin
            allocate_miss = victim_found;
            way_wait      = !victim_found;
          end else if (look.op == OP_WRITE_BACK) begin
            // A shared line that the L2 lacks has no holder, so the data is stale.
            op_push                 = 1'b1;
            op.source               = SRC_REQUEST;
            request_hold[look.core] = 1'b1;
          end else begin
            op_push                = 1'b1;
            request_pop[look.core] = 1'b1;
          end

          if (allocate_miss) begin
            request_pop[look.core]        = 1'b1;
            lru_write                     = 1'b1;
            tag_write                     = 1'b1;
            tag_write_entries[victim_way] = '{fill_pending: 1'b1, owner: look.core, shared: shared_path, state: ST_I, tag: tag};
            entry_write                   = 1'b1;
            entry_value.state             = victim_shared ? TS_FILTER : TS_READ;
            entry_value.core              = look.core;
            entry_value.id                = look.id;
            entry_value.op                = look.op;
            entry_value.line              = look.line;
            entry_value.victim            = victim_line;
            entry_value.block_line        = 1'b1;
            entry_value.block_victim      = victim_shared || victim_dirty;
            entry_value.holds_way         = 1'b1;
            entry_value.way               = victim_way;
            entry_value.shared            = shared_path;
            entry_value.victim_shared     = victim_shared;
            entry_value.victim_dirty      = victim_dirty;
            if (victim_shared) begin
              filter_push         = 1'b1;
              filter_request.op   = FLT_QUERY;
              filter_request.kind = FQ_BACKINV;
              filter_request.way  = victim_way;
              filter_request.tag  = victim_entry.tag;
            end else if (victim_dirty) begin
              op_push      = 1'b1;
              op           = '0;
              op.source    = SRC_WAY;
              op.to_memory = 1'b1;
              op.response  = RSP_NONE;
              op.way       = victim_way;
              op.line      = victim_line;
              op.notify    = NOTE_VICTIM;
              op.entry     = free_index;
            end
          end
        end

        // ---------------------------------------------------------
        // Snoop completions
        // ---------------------------------------------------------
        LK_SNOOP: begin
          entry_write = 1'b1;
          entry_index = look.entry;
          entry_value = current;
          op          = '0;
          op.entry    = look.entry;
          op.way      = current.way;
          op.core     = current.core;
          op.id       = current.id;

          filter_request.set   = set;
          filter_request.way   = current.way;
          filter_request.core  = current.core;
          filter_request.entry = look.entry;
          filter_request.op    = FLT_UPDATE;
          filter_request.tag   = current_way.tag;

          if (current.walker) begin
            // walker eviction of a shared line
            tag_write                      = 1'b1;
            tag_write_entries[current.way] = '0;
            filter_push                    = 1'b1;
            entry_value.state              = TS_RETIRE;
            op.line                        = current.line;
            op.notify                      = NOTE_FINAL;
            op.to_memory                   = 1'b1;
            if (current.snoop_data) begin
              op_push   = 1'b1;
              op.source = SRC_BUFFER;
            end else if (current.victim_dirty) begin
              op_push   = 1'b1;
              op.source = SRC_WAY;
            end else begin
              entry_value.op_done = 1'b1;
            end
          end else if (!current.hit) begin
            // back-invalidated victim of a miss
            op.line      = current.victim;
            op.notify    = NOTE_VICTIM;
            op.to_memory = 1'b1;
            if (current.snoop_data) begin
              op_push           = 1'b1;
              op.source         = SRC_BUFFER;
              entry_value.state = TS_VICTIM_WAIT;
            end else if (current.victim_dirty) begin
              op_push           = 1'b1;
              op.source         = SRC_WAY;
              entry_value.state = TS_READ;
            end else begin
              entry_value.state        = TS_READ;
              entry_value.block_victim = 1'b0;
            end
          end else begin
            // shared hit completes
            op_push              = 1'b1;
            op.line              = current.line;
            op.notify            = NOTE_FINAL;
            op.response          = RSP_SINGLE;
            op.response_error    = current.response_error;
            op.state             = ST_I;
            filter_push          = 1'b1;
            entry_value.state    = TS_RETIRE;
            new_presence         = current.presence;
            new_owner_valid      = current.owner_valid;
            filter_request.owner = current.owner;
            new_dirty            = dirty_after;

            case (current.op)
              OP_READ_SHARED, OP_READ_UNIQUE: begin
                op.source    = current.snoop_data ? SRC_BUFFER : SRC_WAY;
                op.write_way = current.snoop_data;
                op.response  = RSP_DATA;
                op.ack       = 1'b1;
                if (current.op == OP_READ_SHARED) begin
                  op.state        = ST_S;
                  new_presence    = current.presence | requester;
                  new_owner_valid = 1'b0;
                end else begin
                  op.state             = ST_E;
                  new_presence         = requester;
                  new_owner_valid      = 1'b1;
                  filter_request.owner = current.core;
                end
              end
              OP_CLEAN_UNIQUE: begin
                op.source    = current.snoop_data ? SRC_BUFFER : SRC_NONE;
                op.write_way = current.snoop_data;
                if (listed) begin
                  op.state             = ST_E;
                  op.ack               = 1'b1;
                  new_presence         = requester;
                  new_owner_valid      = 1'b1;
                  filter_request.owner = current.core;
                end else begin
                  new_presence    = '0;
                  new_owner_valid = 1'b0;
                end
              end
              OP_WRITE_BACK: begin
                op.source = SRC_REQUEST;
                if (listed) begin
                  op.write_way    = 1'b1;
                  new_dirty       = 1'b1;
                  new_presence    = current.presence & ~requester;
                  new_owner_valid = current.owner_valid && (current.owner != current.core);
                end
              end
              default: begin
                new_presence    = current.presence & ~requester;
                new_owner_valid = current.owner_valid && (current.owner != current.core);
              end
            endcase

            // A WriteBack or Evict that found a failing filter entry has sent
            // SnpUnique to every core, and no core holds the line now. Its
            // WriteBack flits are drained unwritten, because only returned
            // snoop data is known to be the latest.
            if (current.filter_error && ((current.op == OP_WRITE_BACK) || (current.op == OP_EVICT))) begin
              op.write_way     = current.snoop_data;
              op.drain_request = current.snoop_data && (current.op == OP_WRITE_BACK);
              new_dirty        = dirty_after;
              new_presence     = '0;
              new_owner_valid  = 1'b0;
              if (current.snoop_data) begin
                op.source = SRC_BUFFER;
              end
            end

            // A write-back from a core that is no longer listed changes nothing.
            if ((current.op == OP_WRITE_BACK) && !listed) begin
              new_state = current_way.state;
            end else begin
              new_state = holder_state(new_owner_valid, new_dirty);
            end

            entry_value.ack_needed     = op.ack;
            entry_value.way_state      = new_state;
            filter_request.presence    = new_presence;
            filter_request.owner_valid = new_owner_valid;
            if ((new_state != current_way.state) || current_way.fill_pending) begin
              tag_write = 1'b1;
              tag_write_entries[current.way] = '{fill_pending: 1'b0, owner: current_way.owner, shared: 1'b1,
                                                 state: new_state, tag: current.line[31:14]};
            end
          end
        end

        // ---------------------------------------------------------
        // Fill completions
        // ---------------------------------------------------------
        LK_FILL: begin
          tag_write                      = 1'b1;
          tag_write_entries[current.way] = '{fill_pending: 1'b0, owner: current.core, shared: current.shared, state: granted, tag: current.line[31:14]};

          op_push           = 1'b1;
          op                = '0;
          op.source         = SRC_BUFFER;
          op.write_way      = 1'b1;
          op.response       = RSP_DATA;
          op.way            = current.way;
          op.entry          = look.entry;
          op.notify         = NOTE_FINAL;
          op.core           = current.core;
          op.id             = current.id;
          op.state          = granted;
          op.ack            = current.shared;
          op.poison         = current.fill_error;
          op.line           = current.line;
          op.response_error = current.response_error;

          filter_request.op    = FLT_UPDATE;
          filter_request.way   = current.way;
          filter_request.tag   = current.line[31:14];
          filter_request.core  = current.core;
          filter_request.entry = look.entry;
          if (current.shared) begin
            filter_push                = 1'b1;
            filter_request.presence    = requester;
            filter_request.owner       = current.core;
            filter_request.owner_valid = (current.op == OP_READ_UNIQUE);
          end else if (current.victim_shared) begin
            // private line over a shared victim clears the filter entry
            filter_push = 1'b1;
          end

          entry_write            = 1'b1;
          entry_index            = look.entry;
          entry_value            = current;
          entry_value.state      = TS_RETIRE;
          entry_value.ack_needed = current.shared;
          entry_value.way_state  = granted;
        end

        // ---------------------------------------------------------
        // Walker
        // ---------------------------------------------------------
        LK_WALK_EVICT: begin
          if (held_ways[look.way]) begin
            walk_retry = 1'b1;
          end else if ((target.state != ST_I) && !target.fill_pending && (target.tag == tag)) begin
            evict = 1'b1;
          end
        end

        default: begin
        end
      endcase

      // ---------------------------------------------------------
      // Line eviction
      // ---------------------------------------------------------
      if (evict) begin
        entry_value.walker       = 1'b1;
        entry_value.line         = look.line;
        entry_value.block_line   = 1'b1;
        entry_value.holds_way    = 1'b1;
        entry_value.way          = evict_way;
        entry_value.victim_dirty = state_dirty(evict_target.state);
        if (evict_target.shared) begin
          entry_write         = 1'b1;
          entry_value.state   = TS_FILTER;
          filter_push         = 1'b1;
          filter_request.op   = FLT_QUERY;
          filter_request.kind = FQ_BACKINV;
          filter_request.way  = evict_way;
          filter_request.tag  = tag;
        end else begin
          tag_write                    = 1'b1;
          tag_write_entries[evict_way] = '0;
          if (state_dirty(evict_target.state)) begin
            entry_write       = 1'b1;
            entry_value.state = TS_RETIRE;
            op_push           = 1'b1;
            op                = '0;
            op.source         = SRC_WAY;
            op.to_memory      = 1'b1;
            op.way            = evict_way;
            op.line           = look.line;
            op.notify         = NOTE_FINAL;
            op.entry          = free_index;
          end
        end
      end
    end
  end

endmodule
