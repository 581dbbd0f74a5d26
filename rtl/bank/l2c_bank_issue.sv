// ---------------------------------------------------------------
// l2c_bank_issue.sv  Issue loop arbiter of the tag pipeline
// ---------------------------------------------------------------

module l2c_bank_issue
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_in_n,
  input  logic           init_done,
  input  logic           tag_write_pending,

  // lookups in flight
  input  logic           tag_stage_valid,
  input  logic [5:0]     tag_stage_set,
  input  logic           decide_stage_valid,
  input  logic [5:0]     decide_stage_set,

  // core request heads
  input  logic [3:0]     head_valid,
  input  logic [2:0]     head_op   [4],
  input  logic [3:0]     head_id   [4],
  input  logic [31:8]    head_addr [4],

  // walker
  input  logic           walk_request,
  input  logic           walk_evict,
  input  logic [31:8]    walk_line,
  input  logic [2:0]     walk_way,

  // resources
  input  tracker_entry_t [TRACKER_ENTRIES-1:0] entries,
  input  logic [2:0]     data_queue_free,
  input  logic [2:0]     filter_queue_free,

  // misses waiting for a way
  input  logic           way_wait,
  input  logic [1:0]     way_wait_core,
  input  logic [5:0]     way_wait_line_set,
  input  logic           tag_write,
  input  logic [5:0]     tag_write_set,
  input  logic           released,
  input  logic           walk_start,

  output lookup_t        grant
);

  // ---------------------------------------------------------------
  // Resources
  // ---------------------------------------------------------------

  logic [1:0] in_flight;
  logic       queues_ready;

  assign in_flight    = {1'b0, tag_stage_valid} + {1'b0, decide_stage_valid};
  assign queues_ready = (data_queue_free > {1'b0, in_flight}) && (filter_queue_free > {1'b0, in_flight});

  // Each core keeps one entry in reserve while it holds none.
  logic [4:0] free_entries;
  logic [3:0] core_holds;

  always_comb begin
    free_entries = '0;
    core_holds   = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (entries[index].state == TS_IDLE) begin
        free_entries = free_entries + 5'd1;
      end else if (!entries[index].walker) begin
        core_holds[entries[index].core] = 1'b1;
      end
    end
  end

  logic [3:0] entry_for_core;
  logic       entry_for_walker;

  always_comb begin
    logic [4:0] reserved;
    reserved         = {2'b0, popcount4(~core_holds)};
    entry_for_walker = free_entries > (reserved + {3'b0, in_flight});
    for (int core = 0; core < 4; core++) begin
      logic [4:0] others;
      others               = reserved - {4'b0, !core_holds[core]};
      entry_for_core[core] = free_entries > (others + {3'b0, in_flight});
    end
  end

  // ---------------------------------------------------------------
  // Set spacing and line blocking
  // ---------------------------------------------------------------

  // The tag write of a lookup lands three cycles after its grant.
  logic [TRACKER_ENTRIES-1:0] entry_set_free;
  logic                       walk_set_free;
  logic [3:0]                 head_set_free;

  always_comb begin
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      entry_set_free[index] = !(tag_stage_valid && (entries[index].line[13:8] == tag_stage_set))
                              && !(decide_stage_valid && (entries[index].line[13:8] == decide_stage_set));
    end
    walk_set_free = !(tag_stage_valid && (walk_line[13:8] == tag_stage_set))
                    && !(decide_stage_valid && (walk_line[13:8] == decide_stage_set));
    for (int core = 0; core < 4; core++) begin
      head_set_free[core] = !(tag_stage_valid && (head_addr[core][13:8] == tag_stage_set))
                            && !(decide_stage_valid && (head_addr[core][13:8] == decide_stage_set));
    end
  end

  // Tracker entries that hold a line as fill or victim. A recall of a lost
  // tag entry does not know its line yet, so it holds the whole set.
  logic       walk_blocked;
  logic [3:0] head_blocked;

  always_comb begin
    walk_blocked = 1'b0;
    head_blocked = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if ((entries[index].block_line && (entries[index].line == walk_line))
          || (entries[index].block_victim && (entries[index].victim == walk_line))
          || (entries[index].line_unknown && (entries[index].line[13:8] == walk_line[13:8]))) begin
        walk_blocked = 1'b1;
      end
      for (int core = 0; core < 4; core++) begin
        if ((entries[index].block_line && (entries[index].line == head_addr[core]))
            || (entries[index].block_victim && (entries[index].victim == head_addr[core]))
            || (entries[index].line_unknown && (entries[index].line[13:8] == head_addr[core][13:8]))) begin
          head_blocked[core] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------

  logic                       snoop_found;
  logic [3:0]                 snoop_index;
  logic                       fill_found;
  logic [3:0]                 fill_index;
  logic [TRACKER_ENTRIES-1:0] snoop_ready;
  logic [TRACKER_ENTRIES-1:0] fill_ready;

  // Completions take turns from the entry after the last one granted.
  // Every index is a constant, so no read can pass the last entry.
  logic [3:0] completion_turn;

  always_comb begin
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      snoop_ready[index] = (entries[index].state == TS_SNOOP_DONE) && entry_set_free[index];
      fill_ready[index]  = (entries[index].state == TS_FILL_DONE) && entry_set_free[index];
    end
  end

  always_comb begin
    logic snoop_after_turn;
    logic fill_after_turn;
    snoop_found      = |snoop_ready;
    fill_found       = |fill_ready;
    snoop_index      = '0;
    fill_index       = '0;
    snoop_after_turn = 1'b0;
    fill_after_turn  = 1'b0;
    for (int index = TRACKER_ENTRIES - 1; index >= 0; index--) begin
      if (snoop_ready[index] && (!snoop_after_turn || (4'(index) >= completion_turn))) begin
        snoop_index      = 4'(index);
        snoop_after_turn = 4'(index) >= completion_turn;
      end
      if (fill_ready[index] && (!fill_after_turn || (4'(index) >= completion_turn))) begin
        fill_index      = 4'(index);
        fill_after_turn = 4'(index) >= completion_turn;
      end
    end
  end

  // A completion carries its entry's way, so that the decision stage finds
  // an error in that way from registered fields.
  logic [31:8] snoop_line;
  logic [31:8] fill_line;
  logic [2:0]  snoop_way;
  logic [2:0]  fill_way;

  always_comb begin
    snoop_line = '0;
    fill_line  = '0;
    snoop_way  = '0;
    fill_way   = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (snoop_index == 4'(index)) begin
        snoop_line = entries[index].line;
        snoop_way  = entries[index].way;
      end
      if (fill_index == 4'(index)) begin
        fill_line = entries[index].line;
        fill_way  = entries[index].way;
      end
    end
  end

  logic walk_ready;

  assign walk_ready = walk_request && walk_set_free && (!walk_evict || (entry_for_walker && !walk_blocked));

  // A miss that found every allowed way filling or held is not granted again
  // until a tag write to its set, a released entry or a new walk can free a way.
  logic [3:0] way_waiting;
  logic [5:0] way_wait_set [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_waiting <= '0;
      for (int core = 0; core < 4; core++) begin
        way_wait_set[core] <= '0;
      end
    end else begin
      for (int core = 0; core < 4; core++) begin
        if (released || walk_start || (tag_write && (tag_write_set == way_wait_set[core]))) begin
          way_waiting[core] <= 1'b0;
        end
        if (way_wait && (way_wait_core == 2'(core)) && !released && !walk_start) begin
          way_waiting[core]  <= 1'b1;
          way_wait_set[core] <= way_wait_line_set;
        end
      end
    end
  end

  logic [3:0] core_ready;

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      core_ready[core] = head_valid[core] && !way_waiting[core] && entry_for_core[core] && head_set_free[core] && !head_blocked[core];
    end
  end

  // round robin over the cores
  logic [1:0] round_robin;
  logic       core_found;
  logic [1:0] core_pick;

  always_comb begin
    core_found = 1'b0;
    core_pick  = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] core;
      core = round_robin + 2'(offset);
      if (core_ready[core]) begin
        core_found = 1'b1;
        core_pick  = core;
      end
    end
  end

  // ---------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------

  logic may_grant;

  assign may_grant = init_done && !tag_write_pending && queues_ready;

  always_comb begin
    grant = '0;
    if (may_grant) begin
      if (snoop_found) begin
        grant.valid = 1'b1;
        grant.kind  = LK_SNOOP;
        grant.entry = snoop_index;
        grant.line  = snoop_line;
        grant.way   = snoop_way;
      end else if (fill_found) begin
        grant.valid = 1'b1;
        grant.kind  = LK_FILL;
        grant.entry = fill_index;
        grant.line  = fill_line;
        grant.way   = fill_way;
      end else if (walk_ready) begin
        grant.valid = 1'b1;
        grant.kind  = walk_evict ? LK_WALK_EVICT : LK_WALK_SCAN;
        grant.line  = walk_line;
        grant.way   = walk_way;
      end else if (core_found) begin
        grant.valid = 1'b1;
        grant.kind  = LK_CORE;
        grant.core  = core_pick;
        grant.op    = head_op[core_pick];
        grant.id    = head_id[core_pick];
        grant.line  = head_addr[core_pick];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin     <= '0;
      completion_turn <= '0;
    end else begin
      if (grant.valid && (grant.kind == LK_CORE)) begin
        round_robin <= core_pick + 2'd1;
      end
      if (grant.valid && ((grant.kind == LK_SNOOP) || (grant.kind == LK_FILL))) begin
        completion_turn <= (grant.entry == 4'(TRACKER_ENTRIES - 1)) ? '0 : grant.entry + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  logic any_ready;

  assign any_ready = snoop_found || fill_found || walk_ready || (|core_ready);

  grant_when_ready : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
    (may_grant && any_ready) |-> grant.valid);

  set_spacing : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
    (grant.valid && tag_stage_valid) |-> (grant.line[13:8] != tag_stage_set));

  set_spacing_write : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
    (grant.valid && decide_stage_valid) |-> (grant.line[13:8] != decide_stage_set));

endmodule
