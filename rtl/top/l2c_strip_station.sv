// ---------------------------------------------------------------
// l2c_strip_station.sv  South-strip chain station under one bank
// ---------------------------------------------------------------

module l2c_strip_station #(
  parameter logic [1:0] SLOT         = 2'd3,
  parameter int         LINE_CREDITS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ---------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------

  input  logic               bank_mem_wr_valid,
  input  logic [31:6]        bank_mem_wr_addr,
  input  logic [127:0]       bank_mem_wr_data,
  input  logic               bank_mem_wr_last,
  output logic               bank_mem_wr_credit,
  input  logic               bank_flt_valid,
  input  logic [43:0]        bank_flt_payload,
  input  logic               bank_mem_rd_valid,
  input  logic [29:0]        bank_mem_rd_payload,
  input  logic               bank_err_valid,
  input  logic [29:0]        bank_err_payload,

  // one pulse a writeback line of this bank freed
  input  logic               line_credit,

  // ---------------------------------------------------------------
  // Chain inserts, zero when idle
  // ---------------------------------------------------------------

  output logic               wr_insert,
  output logic [153:0]       wr_payload,
  output logic               flt_insert,
  output logic [43:0]        flt_payload,
  output logic               rd_insert,
  output logic [29:0]        rd_payload,
  output logic               err_insert,
  output logic [29:0]        err_payload
);

  // ---------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------

  // Every station and the hub count from the same reset. SLOT is chosen by
  // the strip so that this bank's flits reach the hub in its own phase.
  logic [1:0] phase;
  logic       slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign slot = (phase == SLOT);

  // ---------------------------------------------------------------
  // Write beats
  // ---------------------------------------------------------------

  // This queue is the only staging of a bank's write beats, and the bank
  // holds one credit a beat. A line's first beat leaves only with a line
  // credit, which stands for a free writeback line of this bank's share.
  localparam int CREDIT_BITS = $clog2(LINE_CREDITS + 1);

  logic                   wr_queue_valid;
  logic [127:0]           wr_queue_head;
  logic                   wr_queue_full;
  logic [2:0]             unused_wr_count;
  logic [1:0]             wr_in_beat;
  logic [1:0]             wr_out_beat;
  logic                   wr_first_in;
  logic                   wr_first_out;
  logic                   start_pending;
  logic [31:6]            start_addr;
  logic [CREDIT_BITS-1:0] line_credits;
  logic                   has_line;

  assign has_line     = (line_credits != '0);
  assign wr_insert    = slot && wr_queue_valid && ((wr_out_beat != 2'd0) || has_line);
  assign wr_first_in  = bank_mem_wr_valid && (wr_in_beat == 2'd0);
  assign wr_first_out = wr_insert && (wr_out_beat == 2'd0);

  l2c_fifo #(
    .WIDTH (128),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_wr_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (bank_mem_wr_valid),
    .push_data (bank_mem_wr_data),
    .pop       (wr_insert),
    .head      (wr_queue_head),
    .not_empty (wr_queue_valid),
    .full      (wr_queue_full),
    .count     (unused_wr_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_in_beat         <= 2'd0;
      wr_out_beat        <= 2'd0;
      start_pending      <= 1'b0;
      line_credits       <= CREDIT_BITS'(LINE_CREDITS);
      bank_mem_wr_credit <= 1'b0;
    end else begin
      if (bank_mem_wr_valid) begin
        wr_in_beat <= wr_in_beat + 2'd1;
      end
      if (wr_insert) begin
        wr_out_beat <= wr_out_beat + 2'd1;
      end
      if (wr_first_in) begin
        start_pending <= 1'b1;
      end else if (wr_first_out) begin
        start_pending <= 1'b0;
      end
      line_credits       <= line_credits + CREDIT_BITS'(line_credit) - CREDIT_BITS'(wr_first_out);
      bank_mem_wr_credit <= wr_insert;
    end
  end

  // Four queued beats hold at most one first beat, so one address register
  // a station covers every line that has not started.
  logic start_clk;

  l2c_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (wr_first_in),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_addr <= bank_mem_wr_addr;
  end

  // The hub takes the address with the first beat alone.
  assign wr_payload = wr_insert ? {start_addr, wr_queue_head} : '0;

  assert property (@(posedge clk) disable iff (!rst_n) !(bank_mem_wr_valid && wr_queue_full));
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_first_in && start_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !bank_mem_wr_valid || (bank_mem_wr_last == (wr_in_beat == 2'd3)));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_mem_wr_valid && !wr_first_in && (bank_mem_wr_addr != start_addr)));
  assert property (@(posedge clk) disable iff (!rst_n) line_credits <= CREDIT_BITS'(LINE_CREDITS));

  // ---------------------------------------------------------------
  // Filter requests and memory reads
  // ---------------------------------------------------------------

  l2c_strip_slot #(
    .WIDTH (44),
    .DEPTH (2)
  ) u_flt_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .allow          (1'b1),
    .bank_valid     (bank_flt_valid),
    .bank_payload   (bank_flt_payload),
    .insert         (flt_insert),
    .insert_payload (flt_payload)
  );

  // A read must not reach the hub ahead of the first beat of an earlier
  // writeback, because the hub's read hold sees a line only from its first
  // beat on. The read waits while such a beat is queued or arriving, unless
  // that beat leaves in the same slot, and both chains have the same stages.
  logic rd_allow;

  assign rd_allow = !(start_pending || wr_first_in) || wr_first_out;

  l2c_strip_slot #(
    .WIDTH (30),
    .DEPTH (2)
  ) u_rd_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .allow          (rd_allow),
    .bank_valid     (bank_mem_rd_valid),
    .bank_payload   (bank_mem_rd_payload),
    .insert         (rd_insert),
    .insert_payload (rd_payload)
  );

  // ---------------------------------------------------------------
  // Error reports
  // ---------------------------------------------------------------

  // The err link has no credit, so a full queue drops a corrected report,
  // or overwrites a queued corrected report with an uncorrectable one.
  // Uncorrectable reports never fill it: a data report comes at most once
  // a line read, whose four beats take four cycles, which is the chain's
  // rate, and a tag report once a faulty entry, which is then rewritten
  // invalid. So at most one data report and one tag burst of three wait.
  localparam int ERR_DEPTH = 4;

  logic [ERR_DEPTH-1:0][29:0] err_entry;
  logic [1:0]                 err_write_pointer;
  logic [1:0]                 err_read_pointer;
  logic [2:0]                 err_count;
  logic                       err_queue_valid;
  logic                       err_full;
  logic                       err_pop;
  logic                       err_push;
  logic                       err_replace;
  logic [1:0]                 err_replace_index;
  logic                       err_replace_found;
  logic                       err_drop;
  logic                       err_uncorrectable;

  // payload {addr, no_requester, kind}, kind[0] marks uncorrectable
  assign err_uncorrectable = bank_err_payload[0];
  assign err_queue_valid   = (err_count != 3'd0);
  assign err_full          = (err_count == 3'(ERR_DEPTH));
  assign err_pop           = slot && err_queue_valid;
  assign err_push          = bank_err_valid && (!err_full || err_pop);

  always_comb begin
    err_replace_index = 2'd0;
    err_replace_found = 1'b0;
    for (int index = ERR_DEPTH - 1; index >= 0; index--) begin
      if (!err_entry[index][0]) begin
        err_replace_index = 2'(index);
        err_replace_found = 1'b1;
      end
    end
  end

  assign err_replace = bank_err_valid && err_full && !err_pop && err_uncorrectable && err_replace_found;
  assign err_drop    = bank_err_valid && !err_push && !err_replace;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_write_pointer <= 2'd0;
      err_read_pointer  <= 2'd0;
      err_count         <= 3'd0;
    end else begin
      if (err_push) begin
        err_write_pointer <= err_write_pointer + 2'd1;
      end
      if (err_pop) begin
        err_read_pointer <= err_read_pointer + 2'd1;
      end
      err_count <= err_count + 3'(err_push) - 3'(err_pop);
    end
  end

  for (genvar index = 0; index < ERR_DEPTH; index++) begin : g_err_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (err_push && (err_write_pointer == 2'(index))) || (err_replace && (err_replace_index == 2'(index)));

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [29:0] value;

    always_ff @(posedge entry_clk) begin
      value <= bank_err_payload;
    end

    assign err_entry[index] = value;
  end

  assign err_insert  = err_pop;
  assign err_payload = err_pop ? err_entry[err_read_pointer] : '0;

  assert property (@(posedge clk) disable iff (!rst_n) !(err_drop && err_uncorrectable));

endmodule
