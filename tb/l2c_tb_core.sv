// ---------------------------------------------------------------
// l2c_tb_core.sv  Core model with an L1 cache on one core port
// ---------------------------------------------------------------

module l2c_tb_core
  import l2c_tb_model_pkg::*;
  import l2c_tb_control_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic           clk,
  input  logic           rst_n,

  output logic           req_valid,
  input  logic           req_ready,
  output logic [2:0]     req_op,
  output logic [3:0]     req_id,
  output logic [25:0]    req_addr,
  output logic [127:0]   req_data,
  output logic           req_last,

  input  logic           rsp_valid,
  output logic           rsp_ready,
  input  logic [3:0]     rsp_id,
  input  logic           rsp_err,
  input  logic [2:0]     rsp_state,
  input  logic           rsp_ack,
  input  logic [127:0]   rsp_data,
  input  logic           rsp_last,

  input  logic           snp_valid,
  output logic           snp_ready,
  input  logic [1:0]     snp_op,
  input  logic [25:0]    snp_addr,

  output logic           snprsp_valid,
  input  logic           snprsp_ready,
  output logic [1:0]     snprsp_kind,
  output logic [25:0]    snprsp_addr,
  output logic [127:0]   snprsp_data,
  output logic           snprsp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    req_valid = 1'b0;
    rsp_ready = 1'b0;
    snp_ready = 1'b0;
    snprsp_valid = 1'b0;
  end

  typedef l2c_tb_model   model;
  typedef l2c_tb_control control;
  typedef logic [511:0]  line_t;

  localparam logic [2:0] OP_READ_SHARED  = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE  = 3'd1;
  localparam logic [2:0] OP_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] OP_WRITE_BACK   = 3'd3;
  localparam logic [2:0] OP_EVICT        = 3'd4;

  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_E = 3'd2;
  localparam logic [2:0] ST_M = 3'd4;

  localparam logic [1:0] SR_RESP      = 2'd0;
  localparam logic [1:0] SR_RESP_DATA = 2'd1;
  localparam logic [1:0] SR_COMP_ACK  = 2'd2;

  // ===========================================================
  // L1 state
  // ===========================================================

  logic [2:0]  l1_state [logic [25:0]];
  line_t       l1_data [logic [25:0]];
  bit          l1_shared [logic [25:0]];
  bit          line_busy [logic [25:0]];
  bit          awaiting_ack [logic [25:0]];

  function automatic logic [2:0] state_of(logic [25:0] line);
    if (l1_state.exists(line)) return l1_state[line];
    return ST_I;
  endfunction

  function automatic void set_state(logic [25:0] line, logic [2:0] state);
    if (state == ST_I) begin
      if (l1_state.exists(line)) l1_state.delete(line);
      if (l1_data.exists(line)) l1_data.delete(line);
    end else begin
      l1_state[line] = state;
    end
    model::l1_update(INDEX, line, state);
  endfunction

  // Writes a whole line of random data into a line held in E or M.
  function automatic void write_line(logic [25:0] line);
    line_t value;
    for (int word = 0; word < 16; word++) begin
      value[word*32 +: 32] = $urandom();
    end
    value[511:480] = {6'(INDEX), line};
    model::core_write(INDEX, line, value);
    l1_state[line] = ST_M;
    l1_data[line] = value;
  endfunction

  // ===========================================================
  // Transactions
  // ===========================================================

  typedef struct {
    bit          busy;
    bit          sent;
    logic [2:0]  op;
    logic [25:0] line;
    line_t       write_data;
    longint      request_cycle;
    bit          unique_snooped;
  } transaction_t;

  typedef struct {
    logic [1:0]   kind;
    logic [25:0]  line;
    logic [127:0] data;
    bit           last;
  } flit_t;

  typedef struct {
    longint      due;
    logic [25:0] line;
  } compack_t;

  transaction_t transactions [16];
  int           stream_index = '0;
  flit_t        snoop_flits [$];
  compack_t     compacks [$];
  longint       cycle = '0;

  // request link
  bit           request_active = '0;
  int           request_beat = '0;
  logic [3:0]   request_slot = '0;

  // response link
  bit           response_active = '0;
  logic [3:0]   response_slot = '0;
  int           response_beats = '0;
  line_t        response_data;
  bit           response_err = '0;
  logic [3:0]   response_err_beats = '0;
  logic [2:0]   response_state = '0;
  bit           response_ack = '0;
  logic [127:0] first_data = '0;

  // snoop-response link
  bit           snprsp_active = '0;

  // back-pressure
  int           rsp_stall_left = '0;
  int           snp_stall_left = '0;

  // handshake checks
  bit           rsp_waiting = '0;
  logic [137:0] rsp_payload = '0;
  bit           snp_waiting = '0;
  logic [27:0]  snp_payload = '0;

  function automatic int free_slot();
    for (int slot = 0; slot < 16; slot++) begin
      if (!transactions[slot].busy) return slot;
    end
    return -1;
  endfunction

  function automatic int write_back_slot(logic [25:0] line);
    for (int slot = 0; slot < 16; slot++) begin
      if (transactions[slot].busy && transactions[slot].op == OP_WRITE_BACK &&
          transactions[slot].line == line) return slot;
    end
    return -1;
  endfunction

  // ===========================================================
  // Request choice
  // ===========================================================

  // Picks the next request, or writes and drops lines locally. Returns 0
  // when nothing is to be sent this cycle.
  function automatic bit choose_request(output logic [2:0] op, output logic [25:0] line);
    int         percent;
    logic [2:0] state;

    if (control::commands[INDEX].size() != 0) begin
      line = control::commands[INDEX][0].line;
      op = control::commands[INDEX][0].op;
      if (line_busy.exists(line)) return 1'b0;
      void'(control::commands[INDEX].pop_front());
      state = state_of(line);
      if ((op == OP_WRITE_BACK && state != ST_M) || (op == OP_CLEAN_UNIQUE && state != ST_S) ||
          (op == OP_EVICT && state == ST_I)) begin
        $display("[%0t] core %0d skips op %0d on line %h in state %0d", $time, INDEX, op, line, state);
        return 1'b0;
      end
      return 1'b1;
    end

    if (control::stream[INDEX] && control::pool[INDEX].size() != 0) begin
      line = control::pool[INDEX][stream_index % control::pool[INDEX].size()];
      if (line_busy.exists(line)) return 1'b0;
      if (state_of(line) != ST_I) begin
        if (l1_shared.exists(line) && l1_shared[line]) begin
          op = OP_EVICT;
          return 1'b1;
        end
        set_state(line, ST_I);
      end
      stream_index++;
      op = OP_READ_SHARED;
      return 1'b1;
    end

    if (!control::random_on[INDEX] || control::pool[INDEX].size() == 0) return 1'b0;
    line = control::pool[INDEX][$urandom_range(control::pool[INDEX].size() - 1)];
    if (line_busy.exists(line)) return 1'b0;
    state = state_of(line);
    percent = $urandom_range(99);
    case (state)
      ST_I: begin
        if (control::reserved_ops[INDEX] && percent < 3) begin
          op = 3'($urandom_range(7, 5));
        end else if (percent < 55) begin
          op = OP_READ_SHARED;
        end else begin
          op = OP_READ_UNIQUE;
        end
        return 1'b1;
      end
      ST_S: begin
        if (percent < 40) begin
          op = OP_CLEAN_UNIQUE;
          return 1'b1;
        end
        if (percent < 75) begin
          op = OP_EVICT;
          return 1'b1;
        end
        return 1'b0;
      end
      ST_E, ST_M: begin
        if (percent < control::write_percent[INDEX]) begin
          write_line(line);
          return 1'b0;
        end
        if (state == ST_M) begin
          op = OP_WRITE_BACK;
          return 1'b1;
        end
        if (percent < 80) begin
          if (l1_shared.exists(line) && l1_shared[line]) begin
            op = OP_EVICT;
            return 1'b1;
          end
          set_state(line, ST_I);
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // ===========================================================
  // Response completion
  // ===========================================================

  function automatic void complete(logic [3:0] slot);
    transaction_t entry;
    bit           held_shared;
    bit           expect_err;
    bit           every_beat;
    entry = transactions[slot];
    held_shared = entry.op == OP_CLEAN_UNIQUE && state_of(entry.line) == ST_S;
    model::check_grant(INDEX, entry.op, entry.line, response_state, response_ack, response_beats,
                       held_shared);
    control::last_err[INDEX] = response_err;
    control::last_err_beats[INDEX] = response_err_beats;
    control::response_cycle[{2'(INDEX), entry.line}] = cycle;

    // A request that found an uncorrectable tag entry has rsp_err on every beat.
    every_beat = control::err_expected.exists(entry.line);
    if (every_beat) begin
      control::err_expected.delete(entry.line);
    end

    if (entry.op == OP_READ_SHARED || entry.op == OP_READ_UNIQUE) begin
      expect_err = control::error_line.exists(entry.line) || every_beat;
      if (every_beat && response_err_beats != 4'hF) begin
        model::fail($sformatf("core %0d line %h: rsp_err on beats 3 to 0 is %b, expected 1111 after a lost tag entry",
                              INDEX, entry.line, response_err_beats));
      end
      if (response_err != expect_err && !model::unknown.exists(entry.line)) begin
        model::fail($sformatf("core %0d line %h rsp_err %0d, expected %0d", INDEX, entry.line,
                              response_err, expect_err));
      end
      if (!response_err) begin
        void'(model::check_line(INDEX, entry.line, response_data));
      end
      control::read_beats[INDEX] += 4;
      if (response_state == ST_S || response_state == ST_E) begin
        l1_data[entry.line] = response_data;
        l1_shared[entry.line] = response_ack;
        set_state(entry.line, response_state);
      end
    end else begin
      if (first_data != 128'h0) begin
        model::fail($sformatf("core %0d op %0d line %h: one-beat response carries data %h",
                              INDEX, entry.op, entry.line, first_data));
      end
      if (response_err != every_beat) begin
        model::fail($sformatf("core %0d op %0d line %h: rsp_err %0d on a dataless response, expected %0d",
                              INDEX, entry.op, entry.line, response_err, every_beat));
      end
      if (entry.op == OP_CLEAN_UNIQUE) begin
        if (response_state == ST_E && state_of(entry.line) == ST_S) begin
          l1_shared[entry.line] = response_ack;
          set_state(entry.line, ST_E);
        end else begin
          set_state(entry.line, ST_I);
        end
      end
    end

    transactions[slot].busy = 1'b0;
    control::outstanding[INDEX]--;
    control::completed[INDEX]++;
    if (response_ack) begin
      compack_t compack;
      compack.due = cycle + (control::compack_fixed[INDEX] ? control::compack_delay[INDEX]
                                                            : $urandom_range(control::compack_delay[INDEX]));
      compack.line = entry.line;
      compacks.push_back(compack);
      awaiting_ack[entry.line] = 1'b1;
    end else begin
      line_busy.delete(entry.line);
    end
  endfunction

  // ===========================================================
  // Snoops
  // ===========================================================

  function automatic void take_snoop(logic [1:0] op, logic [25:0] line);
    int         slot;
    logic [2:0] state;
    bit         with_data;
    line_t      value;
    flit_t      flit;

    control::snoops[INDEX]++;
    control::snoop_cycle[{2'(INDEX), line}] = cycle;
    control::snoop_op[{2'(INDEX), line}] = op;
    if (op > 2'd1) begin
      model::fail($sformatf("core %0d snoop op %0d is reserved", INDEX, op));
    end
    if (model::class_exact && !model::in_ranges(line)) begin
      model::fail($sformatf("core %0d snooped on private line %h", INDEX, line));
    end
    if (awaiting_ack.exists(line) || (response_active && transactions[response_slot].line == line)) begin
      model::fail($sformatf("core %0d snooped on line %h ahead of its CompAck", INDEX, line));
    end

    slot = write_back_slot(line);
    state = state_of(line);
    with_data = 1'b0;
    // After the first SnpUnique the WriteBack's data belongs to the new owner,
    // so later snoops are answered as by a core that does not hold the line.
    if (slot >= 0) begin
      with_data = !transactions[slot].unique_snooped;
      value = transactions[slot].write_data;
      if (op == 2'd1) begin
        transactions[slot].unique_snooped = 1'b1;
      end
    end else if (state == ST_M) begin
      with_data = 1'b1;
      value = l1_data[line];
    end

    if (state != ST_I) begin
      if (op == 2'd0) begin
        set_state(line, ST_S);
      end else begin
        set_state(line, ST_I);
      end
    end

    if (with_data) begin
      for (int beat = 0; beat < 4; beat++) begin
        flit.kind = SR_RESP_DATA;
        flit.line = line;
        flit.data = value[beat*128 +: 128];
        flit.last = beat == 3;
        snoop_flits.push_back(flit);
      end
    end else begin
      flit.kind = SR_RESP;
      flit.line = line;
      flit.data = 128'h0;
      flit.last = 1'b1;
      snoop_flits.push_back(flit);
    end
  endfunction

  // ===========================================================
  // Ready policy
  // ===========================================================

  function automatic bit next_ready(input bit hold, inout int stall_left, input int stall_permille,
                                    input int percent, input logic [31:0] pattern);
    if (hold) return 1'b0;
    if (pattern != 0) return pattern[cycle % 32];
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
      stall_left = control::stall_cycles[INDEX];
      return 1'b0;
    end
    return $urandom_range(99) < percent;
  endfunction

  // ===========================================================
  // Clocked behaviour
  // ===========================================================

  function automatic void reset_core();
    for (int slot = 0; slot < 16; slot++) begin
      transactions[slot].busy = 1'b0;
    end
    l1_state.delete();
    l1_data.delete();
    l1_shared.delete();
    line_busy.delete();
    awaiting_ack.delete();
    snoop_flits.delete();
    compacks.delete();
    model::l1_reset(INDEX);
    control::outstanding[INDEX] = 0;
    request_active = 1'b0;
    response_active = 1'b0;
    snprsp_active = 1'b0;
    rsp_waiting = 1'b0;
    snp_waiting = 1'b0;
    rsp_stall_left = 0;
    snp_stall_left = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_core();
      req_valid <= 1'b0;
      rsp_ready <= 1'b0;
      snp_ready <= 1'b0;
      snprsp_valid <= 1'b0;
    end else begin

      // handshake rules on the outputs of the cache
      if (rsp_waiting && (!rsp_valid || rsp_payload != {rsp_id, rsp_err, rsp_state, rsp_ack, rsp_data, rsp_last})) begin
        model::fail($sformatf("core %0d rsp_valid or payload changed before the transfer", INDEX));
      end
      if (snp_waiting && (!snp_valid || snp_payload != {snp_op, snp_addr})) begin
        model::fail($sformatf("core %0d snp_valid or payload changed before the transfer", INDEX));
      end
      rsp_waiting = rsp_valid && !rsp_ready;
      rsp_payload = {rsp_id, rsp_err, rsp_state, rsp_ack, rsp_data, rsp_last};
      snp_waiting = snp_valid && !snp_ready;
      snp_payload = {snp_op, snp_addr};

      // response beats
      if (rsp_valid && rsp_ready) begin
        if (!transactions[rsp_id].busy || !transactions[rsp_id].sent) begin
          model::fail($sformatf("core %0d response with ID %0d that has no request", INDEX, rsp_id));
        end else begin
          if (response_active && rsp_id != response_slot) begin
            model::fail($sformatf("core %0d response %0d interleaved with %0d", INDEX, rsp_id, response_slot));
          end
          if (!response_active) begin
            response_active = 1'b1;
            response_slot = rsp_id;
            response_beats = 0;
            response_err = rsp_err;
            response_err_beats = 4'h0;
            response_state = rsp_state;
            response_ack = rsp_ack;
            first_data = rsp_data;
            if (transactions[rsp_id].op <= OP_READ_UNIQUE) begin
              control::last_latency[INDEX] = int'(cycle - transactions[rsp_id].request_cycle);
              if (control::last_latency[INDEX] > control::max_latency[INDEX]) begin
                control::max_latency[INDEX] = control::last_latency[INDEX];
              end
            end
          end else if (rsp_state != response_state || rsp_ack != response_ack) begin
            model::fail($sformatf("core %0d response %0d fields change between beats", INDEX, rsp_id));
          end

          // rsp_err may rise on any beat and then stays high to the last
          if (response_err && !rsp_err) begin
            model::fail($sformatf("core %0d response %0d rsp_err falls on beat %0d", INDEX, rsp_id,
                                  response_beats));
          end
          response_err = response_err | rsp_err;
          if (response_beats < 4) begin
            response_data[response_beats*128 +: 128] = rsp_data;
            response_err_beats[response_beats] = rsp_err;
          end
          response_beats++;
          if (rsp_last) begin
            response_active = 1'b0;
            complete(rsp_id);
          end else if (response_beats >= 4) begin
            model::fail($sformatf("core %0d response %0d has no last beat", INDEX, rsp_id));
            response_active = 1'b0;
            complete(rsp_id);
          end
        end
      end

      // snoops
      if (snp_valid && snp_ready) begin
        take_snoop(snp_op, snp_addr);
      end

      // CompAck after its delay
      while (compacks.size() != 0 && compacks[0].due <= cycle && !control::compack_hold[INDEX]) begin
        flit_t flit;
        flit.kind = SR_COMP_ACK;
        flit.line = compacks[0].line;
        flit.data = 128'h0;
        flit.last = 1'b1;
        snoop_flits.push_back(flit);
        void'(compacks.pop_front());
      end

      // snoop-response link
      if (snprsp_active && snprsp_ready) begin
        snprsp_active = 1'b0;
        if (snprsp_kind == SR_COMP_ACK) begin
          control::compack_cycle[{2'(INDEX), snprsp_addr}] = cycle;
          awaiting_ack.delete(snprsp_addr);
          line_busy.delete(snprsp_addr);
        end
      end
      if (!snprsp_active && snoop_flits.size() != 0) begin
        flit_t flit;
        flit = snoop_flits.pop_front();
        snprsp_active = 1'b1;
        snprsp_kind <= flit.kind;
        snprsp_addr <= flit.line;
        snprsp_data <= flit.data;
        snprsp_last <= flit.last;
      end
      snprsp_valid <= snprsp_active;

      // request link
      if (request_active && req_ready) begin
        if (request_beat == 0) begin
          transactions[request_slot].request_cycle = cycle;
        end
        if (transactions[request_slot].op == OP_WRITE_BACK && request_beat < 3) begin
          request_beat++;
          req_data <= transactions[request_slot].write_data[request_beat*128 +: 128];
          req_last <= request_beat == 3;
        end else begin
          transactions[request_slot].sent = 1'b1;
          request_active = 1'b0;
        end
      end
      if (!request_active && control::outstanding[INDEX] < control::max_outstanding[INDEX] &&
          free_slot() >= 0) begin
        logic [2:0]  op;
        logic [25:0] line;
        if (choose_request(op, line)) begin
          int slot;
          slot = free_slot();
          transactions[slot].busy = 1'b1;
          transactions[slot].sent = 1'b0;
          transactions[slot].op = op;
          transactions[slot].line = line;
          transactions[slot].request_cycle = cycle;
          transactions[slot].unique_snooped = 1'b0;
          line_busy[line] = 1'b1;
          control::outstanding[INDEX]++;
          if (op == OP_WRITE_BACK) begin
            transactions[slot].write_data = l1_data[line];
            set_state(line, ST_I);
          end else if (op == OP_EVICT) begin
            set_state(line, ST_I);
          end
          request_active = 1'b1;
          request_beat = 0;
          request_slot = 4'(slot);
          req_op <= op;
          req_id <= 4'(slot);
          req_addr <= line;
          req_data <= op == OP_WRITE_BACK ? transactions[slot].write_data[127:0] : 128'h0;
          req_last <= op != OP_WRITE_BACK;
        end
      end
      req_valid <= request_active;

      rsp_ready <= next_ready(control::rsp_hold[INDEX], rsp_stall_left,
                              control::rsp_stall_permille[INDEX], control::rsp_ready_percent[INDEX],
                              control::rsp_pattern[INDEX]);
      snp_ready <= next_ready(control::snp_hold[INDEX], snp_stall_left,
                              control::snp_stall_permille[INDEX], control::snp_ready_percent[INDEX],
                              32'h0);
    end

    control::busy[INDEX] = request_active || control::outstanding[INDEX] != 0 || snprsp_active ||
                           snoop_flits.size() != 0 || compacks.size() != 0 || awaiting_ack.size() != 0 ||
                           control::commands[INDEX].size() != 0;
  end

  // Lists what the core still waits for, after a time-out.
  function automatic void report_pending();
    for (int slot = 0; slot < 16; slot++) begin
      if (transactions[slot].busy) begin
        $display("  core %0d ID %0d op %0d line %h sent %0d waiting %0d cycles, L1 state %0d", INDEX,
                 slot, transactions[slot].op, transactions[slot].line, transactions[slot].sent,
                 cycle - transactions[slot].request_cycle, state_of(transactions[slot].line));
      end
    end
    foreach (awaiting_ack[line]) begin
      $display("  core %0d line %h waits for its CompAck to be taken", INDEX, line);
    end
    $display("  core %0d request link %0d snoop flits %0d CompAcks %0d directed %0d", INDEX,
             request_active, snoop_flits.size(), compacks.size(), control::commands[INDEX].size());
  endfunction

  // Local writes and drops requested by a directed test.
  function automatic void store(logic [25:0] line);
    if (line_busy.exists(line)) begin
      model::fail($sformatf("core %0d test writes line %h with a request outstanding", INDEX, line));
    end
    write_line(line);
  endfunction

  function automatic void drop(logic [25:0] line);
    set_state(line, ST_I);
  endfunction

  function automatic bit shared_copy(logic [25:0] line);
    return l1_shared.exists(line) && l1_shared[line];
  endfunction

  function automatic logic [2:0] state(logic [25:0] line);
    return state_of(line);
  endfunction

endmodule
