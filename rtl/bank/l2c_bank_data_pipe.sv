// ---------------------------------------------------------------
// l2c_bank_data_pipe.sv  Data arrays, line operations and responses
// ---------------------------------------------------------------

module l2c_bank_data_pipe
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // operations from the decision stage
  input  logic           op_push,
  input  data_op_t       op,
  output logic [2:0]     queue_free,

  // sources
  output logic [3:0]     buffer_entry,
  output logic [1:0]     buffer_beat,
  input  logic [127:0]   buffer_data,
  input  logic [127:0]   request_data [4],
  output logic [3:0]     request_pop,

  // completion notices
  output logic           done_valid,
  output logic [3:0]     done_entry,
  output logic [1:0]     done_notify,
  output logic           done_to_memory,

  // response link
  output logic           dn_valid,
  output logic [1:0]     dn_core,
  output logic [3:0]     dn_id,
  output logic           dn_err,
  output logic [2:0]     dn_state,
  output logic           dn_ack,
  output logic [127:0]   dn_data,
  output logic           dn_last,
  input  logic           dn_credit,

  // memory writes
  input  logic           memory_credit_ready,
  output logic           memory_spend,
  output logic           memory_valid,
  output logic [31:8]    memory_line,
  output logic [127:0]   memory_data,
  output logic           memory_last,

  // errors and injection
  output logic           error_valid,
  output logic [2:0]     error_kind,
  output logic           error_no_requester,
  output logic [31:8]    error_line,
  input  logic [1:0]     inject_mode,
  output logic           inject_used
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------
  // Operation queue
  // ---------------------------------------------------------------

  data_op_t   queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  // ---------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------

  logic       active;
  data_op_t   current;
  logic [2:0] beat;

  data_op_t   candidate;
  logic       candidate_valid;
  logic [2:0] credits_needed;
  logic [3:0] response_credits;
  logic       dn_credit_in;
  logic       start;

  // An empty queue passes a new line read straight to the arrays. Writes and
  // buffer or request sources always wait one cycle in the queue, which keeps
  // the decision stage off the source multiplexers.
  data_op_t queue_head;
  logic     bypass;

  assign queue_head      = queue[queue_read];
  assign bypass          = op_push && (op.source == SRC_WAY) && !op.write_way;
  assign candidate       = (queue_count != 3'd0) ? queue_head : op;
  assign candidate_valid = (queue_count != 3'd0) || bypass;

  always_comb begin
    case (candidate.response)
      RSP_DATA   : credits_needed = 3'd4;
      RSP_SINGLE : credits_needed = 3'd1;
      default    : credits_needed = 3'd0;
    endcase
  end

  // A credit returned in this cycle already counts toward the next line.
  logic [3:0] credits_available;

  assign credits_available = response_credits + {3'b0, dn_credit_in};

  // A line read from a way starts on three credits and takes its four in its
  // second cycle, two cycles ahead of its first beat on dn. Without them the
  // line is dropped and read again, which shortens the credit loop by a cycle.
  logic candidate_speculative;
  logic speculative;
  logic confirm;
  logic abort;

  assign candidate_speculative = (candidate.source == SRC_WAY) && !candidate.write_way && (candidate.response == RSP_DATA);

  assign start = !active && candidate_valid && (!candidate.to_memory || memory_credit_ready)
                 && (candidate_speculative ? (credits_available >= 4'd3) : ({1'b0, credits_needed} <= credits_available));

  assign confirm = active && speculative && (beat == 3'd1) && (credits_available >= 4'd4);
  assign abort   = active && speculative && (beat == 3'd1) && (credits_available < 4'd4);

  assign queue_pop  = (start && (queue_count != 3'd0) && !candidate_speculative) || confirm;
  assign queue_push = op_push && !(start && (queue_count == 3'd0) && !candidate_speculative);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  assign queue_free = 3'(QUEUE_DEPTH) - queue_count;

  // current beat
  logic       issue_valid;
  data_op_t   issue_op;
  logic [2:0] issue_beat;
  logic [2:0] final_beat;
  logic       data_beat;
  logic [5:0] set;

  assign issue_valid = (active && !abort) || start;
  assign issue_op    = active ? current : candidate;
  assign issue_beat  = active ? beat : 3'd0;
  assign data_beat   = issue_valid && !issue_beat[2];
  assign set         = issue_op.line[13:8];

  // A line write takes a fifth cycle for its check-bit row.
  always_comb begin
    if (issue_op.source == SRC_NONE) begin
      final_beat = 3'd0;
    end else if (issue_op.write_way) begin
      final_beat = 3'd4;
    end else begin
      final_beat = 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      speculative <= 1'b0;
      beat        <= '0;
      current     <= '0;
    end else if (abort) begin
      active      <= 1'b0;
      speculative <= 1'b0;
    end else if (issue_valid) begin
      if (start) begin
        speculative <= candidate_speculative;
      end else if (confirm) begin
        speculative <= 1'b0;
      end
      if (issue_beat == final_beat) begin
        active <= 1'b0;
      end else begin
        active  <= 1'b1;
        beat    <= issue_beat + 3'd1;
        current <= issue_op;
      end
    end
  end

  // response credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_credit_in     <= 1'b0;
      response_credits <= 4'd8;
    end else begin
      dn_credit_in     <= dn_credit;
      response_credits <= response_credits - ((start && !candidate_speculative) ? {1'b0, credits_needed} : 4'd0)
                          - (confirm ? 4'd4 : 4'd0) + {3'b0, dn_credit_in};
    end
  end

  assign memory_spend = start && candidate.to_memory;

  assign done_valid     = issue_valid && (issue_beat == final_beat) && (issue_op.notify != NOTE_NONE);
  assign done_entry     = issue_op.entry;
  assign done_notify    = issue_op.notify;
  assign done_to_memory = issue_op.to_memory;

  // ---------------------------------------------------------------
  // Sources and array access
  // ---------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  data_op_t     stored_op;
  // verilator lint_on UNUSEDSIGNAL
  logic [127:0] source_data;

  assign stored_op    = active ? current : queue_head;
  assign buffer_entry = stored_op.entry;
  assign buffer_beat  = issue_beat[1:0];

  always_comb begin
    source_data = buffer_data;
    if (stored_op.source == SRC_REQUEST) begin
      source_data = request_data[stored_op.core];
    end
  end

  always_comb begin
    request_pop = '0;
    if (data_beat && ((issue_op.source == SRC_REQUEST) || issue_op.drain_request)) begin
      request_pop[issue_op.core] = 1'b1;
    end
  end

  // Check bits are formed a cycle behind the data, from the registered beat,
  // and the last beat's pair goes straight into the check row.
  logic         read_bypass_write;
  logic [1:0]   read_bypass_beat;
  logic [127:0] read_bypass;
  logic [7:0]   word_check [2];
  logic [15:0]  check_collect [3];

  for (genvar word = 0; word < 2; word++) begin : g_encode
    l2c_secded_encode #(
      .DATA_BITS  (64),
      .CHECK_BITS (8)
    ) u_encode (
      .data  (read_bypass[64*word +: 64]),
      .check (word_check[word])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bypass_write <= 1'b0;
      read_bypass_beat  <= '0;
    end else begin
      read_bypass_write <= data_beat && issue_op.write_way;
      read_bypass_beat  <= issue_beat[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_bypass_write && (read_bypass_beat != 2'd3)) begin
      check_collect[read_bypass_beat] <= {word_check[1], word_check[0]};
    end
  end

  // Injected bits flip the stored data of word 0 after its check bits are formed.
  logic [127:0] write_data;
  logic         inject_now;

  assign inject_now  = data_beat && issue_op.write_way && (issue_beat == 3'd0) && ((inject_mode == 2'd1) || (inject_mode == 2'd2));
  assign inject_used = inject_now;

  always_comb begin
    write_data = source_data;
    if (inject_now) begin
      write_data[0] = !source_data[0];
      if (inject_mode == 2'd2) begin
        write_data[1] = !source_data[1];
      end
    end
  end

  // A poisoned line gets two flipped check bits in word 0, which reads as uncorrectable.
  logic [63:0] check_row;

  always_comb begin
    check_row = {word_check[1], word_check[0], check_collect[2], check_collect[1], check_collect[0]};
    if (issue_op.poison) begin
      check_row[1:0] = ~check_row[1:0];
    end
  end

  // data arrays, row {set, beat}
  logic [127:0] way_read_data [8];

  for (genvar way = 0; way < 8; way++) begin : g_data
    logic enable;
    logic write;

    assign enable = data_beat && (issue_op.way == 3'(way)) && ((issue_op.source == SRC_WAY) || issue_op.write_way);
    assign write  = issue_op.write_way;

    l2c_sram_256x128 u_data (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    ({set, issue_beat[1:0]}),
      .write_data (write_data),
      .read_data  (way_read_data[way])
    );
  end

  // check arrays, macro way[2], row {way[1:0], set}
  logic [63:0] check_read_data [2];
  logic        check_read;
  logic        check_write;

  assign check_read  = data_beat && (issue_beat == 3'd0) && (issue_op.source == SRC_WAY);
  assign check_write = issue_valid && issue_op.write_way && (issue_beat == 3'd4);

  for (genvar macro = 0; macro < 2; macro++) begin : g_check
    logic enable;

    assign enable = (check_read || check_write) && (issue_op.way[2] == 1'(macro));

    l2c_sram_256x64 u_check (
      .clk        (clk),
      .enable     (enable),
      .write      (check_write),
      .address    ({issue_op.way[1:0], set}),
      .write_data (check_row),
      .read_data  (check_read_data[macro])
    );
  end

  // ---------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        from_way;
    logic        first;
    logic        emit_response;
    logic        emit_memory;
    logic        last;
    logic [1:0]  beat;
    logic [2:0]  way;
    logic        response_data;
    logic        no_requester;
    logic [1:0]  core;
    logic [3:0]  id;
    logic [2:0]  state;
    logic        ack;
    logic        poison;
    logic        response_error;
    logic [31:8] line;
  } beat_control_t;

  beat_control_t issue_control;
  beat_control_t read_control;
  // verilator lint_off UNUSEDSIGNAL
  beat_control_t correct_control;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    logic final_data;
    final_data = (issue_op.source == SRC_NONE) || (issue_beat == 3'd3);

    issue_control.valid          = data_beat;
    issue_control.from_way       = (issue_op.source == SRC_WAY);
    issue_control.first          = (issue_beat == 3'd0);
    issue_control.emit_response  = (issue_op.response == RSP_DATA) || ((issue_op.response == RSP_SINGLE) && final_data);
    issue_control.emit_memory    = issue_op.to_memory;
    issue_control.last           = final_data;
    issue_control.beat           = issue_beat[1:0];
    issue_control.way            = issue_op.way;
    issue_control.response_data  = (issue_op.response == RSP_DATA);
    issue_control.no_requester   = (issue_op.response != RSP_DATA);
    issue_control.core           = issue_op.core;
    issue_control.id             = issue_op.id;
    issue_control.state          = issue_op.state;
    issue_control.ack            = issue_op.ack;
    issue_control.poison         = issue_op.poison;
    issue_control.response_error = issue_op.response_error;
    issue_control.line           = issue_op.line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_control    <= '0;
      correct_control <= '0;
    end else begin
      read_control          <= issue_control;
      correct_control       <= read_control;
      correct_control.valid <= read_control.valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      read_bypass <= source_data;
    end
  end

  // way merge
  logic [127:0] merged;
  logic [127:0] read_word;
  logic [63:0]  check_word;

  always_comb begin
    merged = '0;
    for (int way = 0; way < 8; way++) begin
      if (read_control.way == 3'(way)) begin
        merged = merged | way_read_data[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_control.valid) begin
      read_word <= read_control.from_way ? merged : read_bypass;
    end
    if (read_control.valid && read_control.first && read_control.from_way) begin
      check_word <= check_read_data[read_control.way[2]];
    end
  end

  // ---------------------------------------------------------------
  // Correction stage
  // ---------------------------------------------------------------

  logic [127:0] corrected;
  logic [1:0]   single_error;
  logic [1:0]   double_error;

  for (genvar word = 0; word < 2; word++) begin : g_decode
    l2c_secded_decode #(
      .DATA_BITS  (64),
      .CHECK_BITS (8)
    ) u_decode (
      .data         (read_word[64*word +: 64]),
      .check        (check_word[16*correct_control.beat + 8*word +: 8]),
      .corrected    (corrected[64*word +: 64]),
      .single_error (single_error[word]),
      .double_error (double_error[word])
    );
  end

  logic         beat_corrected;
  logic         beat_uncorrectable;
  logic         line_corrected;
  logic         line_uncorrectable;
  logic [127:0] beat_data;

  assign beat_corrected     = correct_control.from_way && (|single_error);
  assign beat_uncorrectable = correct_control.from_way && (|double_error);
  assign beat_data          = correct_control.from_way ? corrected : read_word;

  // errors seen in earlier beats of the same line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_corrected     <= 1'b0;
      line_uncorrectable <= 1'b0;
    end else if (correct_control.valid) begin
      line_corrected     <= !correct_control.last && (beat_corrected || (line_corrected && !correct_control.first));
      line_uncorrectable <= !correct_control.last && (beat_uncorrectable || (line_uncorrectable && !correct_control.first));
    end
  end

  logic any_corrected;
  logic any_uncorrectable;

  assign any_corrected     = beat_corrected || (line_corrected && !correct_control.first);
  assign any_uncorrectable = beat_uncorrectable || (line_uncorrectable && !correct_control.first);

  // response link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_core  <= '0;
      dn_id    <= '0;
      dn_err   <= 1'b0;
      dn_state <= '0;
      dn_ack   <= 1'b0;
      dn_last  <= 1'b0;
    end else begin
      dn_valid <= correct_control.valid && correct_control.emit_response;
      dn_core  <= correct_control.core;
      dn_id    <= correct_control.id;
      dn_err   <= correct_control.valid && (correct_control.poison || correct_control.response_error || any_uncorrectable);
      dn_state <= correct_control.state;
      dn_ack   <= correct_control.ack;
      dn_last  <= correct_control.last;
    end
  end

  always_ff @(posedge clk) begin
    dn_data <= correct_control.response_data ? beat_data : '0;
  end

  // memory write beats, registered by the hub interface
  assign memory_valid = correct_control.valid && correct_control.emit_memory;
  assign memory_line  = correct_control.line;
  assign memory_data  = beat_data;
  assign memory_last  = correct_control.last;

  // one report a line, on its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid        <= 1'b0;
      error_kind         <= ERR_DATA_CORR;
      error_no_requester <= 1'b0;
      error_line         <= '0;
    end else begin
      error_valid        <= correct_control.valid && correct_control.last && (any_corrected || any_uncorrectable || correct_control.poison);
      error_kind         <= (any_uncorrectable || correct_control.poison) ? ERR_DATA_UNCORR : ERR_DATA_CORR;
      error_no_requester <= correct_control.no_requester;
      error_line         <= correct_control.line;
    end
  end

endmodule
