// ---------------------------------------------------------------
// l2c_wb_buffer.sv  Writeback buffer and AXI write channels
// ---------------------------------------------------------------

module l2c_wb_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // write beats from the south strip, one a cycle, address on first beats
  input  logic               wr_valid,
  input  logic [1:0]         wr_bank,
  input  logic [31:6]        wr_addr,
  input  logic [127:0]       wr_data,
  output logic [3:0]         line_credit,

  // lines held for the read ordering check
  output logic [15:0]        hold_valid,
  output logic [15:0][31:6]  hold_addr,

  // AXI write address and data
  output logic               aw_valid,
  input  logic               aw_ready,
  output logic [5:0]         aw_id,
  output logic [31:0]        aw_addr,
  output logic               w_valid,
  input  logic               w_ready,
  output logic [127:0]       w_data,
  output logic               w_last,

  // AXI write response, pins registered here
  input  logic               axi_bvalid,
  input  logic [5:0]         axi_bid,
  input  logic [1:0]         axi_bresp,
  output logic               b_ready,

  // line of a write that memory answered with an error
  output logic               error_valid,
  output logic [31:6]        error_addr
);

  // ---------------------------------------------------------------
  // Line allocation and buffer writes
  // ---------------------------------------------------------------

  // Lines 4b to 4b+3 are bank b's share. The bank's station holds one line
  // credit a line of the share and starts a line only with a credit, so a
  // first beat always finds a free line here. Beats of one bank arrive in
  // line order and are never interleaved with another line of that bank.
  logic [15:0]       line_valid;
  logic [15:0][31:6] line_addr;
  logic [15:0]       line_set;
  logic [15:0]       line_clear;
  logic              b_valid_pin;
  logic [3:0]        b_line_pin;
  logic              b_error_pin;
  logic [3:0][1:0]   bank_beat;
  logic [3:0][1:0]   bank_line;
  logic [3:0]        share_valid;
  logic [1:0]        free_line;
  logic              has_free;
  logic [1:0]        write_beat;
  logic              write_first;
  logic [3:0]        write_line;
  logic [5:0]        write_row;

  assign share_valid = line_valid[4*wr_bank +: 4];

  // lowest free line of the share
  always_comb begin
    free_line = 2'd0;
    has_free  = 1'b0;
    for (int line = 3; line >= 0; line--) begin
      if (!share_valid[line]) begin
        free_line = 2'(line);
        has_free  = 1'b1;
      end
    end
  end

  assign write_beat  = bank_beat[wr_bank];
  assign write_first = wr_valid && (write_beat == 2'd0);
  assign write_line  = {wr_bank, (write_beat == 2'd0) ? free_line : bank_line[wr_bank]};
  assign write_row   = {write_line, write_beat};

  always_comb begin
    line_set = 16'd0;
    if (write_first) begin
      line_set[write_line] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_beat  <= '0;
      line_valid <= 16'd0;
    end else begin
      if (wr_valid) begin
        bank_beat[wr_bank] <= write_beat + 2'd1;
      end
      line_valid <= (line_valid & ~line_clear) | line_set;
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      bank_line[wr_bank] <= free_line;
    end
  end

  // line addresses, written once a line
  for (genvar line = 0; line < 16; line++) begin : g_line
    logic line_clk;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_set[line]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    logic [31:6] value;

    always_ff @(posedge line_clk) begin
      value <= wr_addr;
    end

    assign line_addr[line] = value;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(write_first && !has_free));

  assign hold_valid = line_valid;
  assign hold_addr  = line_addr;

  // ---------------------------------------------------------------
  // Buffer macros
  // ---------------------------------------------------------------

  logic       read_valid;
  logic [5:0] read_row;
  logic [63:0] read_low;
  logic [63:0] read_high;

  l2c_regfile_64x64 u_ram_low (
    .clk           (clk),
    .write         (wr_valid),
    .write_address (write_row),
    .write_data    (wr_data[63:0]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (read_low)
  );

  l2c_regfile_64x64 u_ram_high (
    .clk           (clk),
    .write         (wr_valid),
    .write_address (write_row),
    .write_data    (wr_data[127:64]),
    .read          (read_valid),
    .read_address  (read_row),
    .read_data     (read_high)
  );

  // ---------------------------------------------------------------
  // Write order on one line
  // ---------------------------------------------------------------

  // AXI does not order writes with different IDs, so a line that meets an
  // earlier write of its address is held out of AW until that write's B
  // response. It waits only for the latest earlier write, which waited in
  // turn for the one before it. Writes of one line come from its home bank,
  // so the first beat is compared with that bank's share alone.
  logic [15:0]      line_latest;
  logic [15:0]      line_waits;
  logic [15:0][1:0] line_predecessor;
  logic [15:0]      line_parked;
  logic [15:0]      same_line;
  logic             has_predecessor;
  logic [1:0]       predecessor;
  logic [3:0]       bank_waits;
  logic [3:0][1:0]  bank_predecessor;
  logic [3:0]       bank_released;
  logic [3:0]       bank_held;

  always_comb begin
    same_line = 16'd0;
    for (int line = 0; line < 16; line++) begin
      if (line_valid[line] && !line_clear[line] && line_latest[line] && (2'(line / 4) == wr_bank) &&
          (line_addr[line][31:8] == wr_addr[31:8])) begin
        same_line[line] = 1'b1;
      end
    end
  end

  always_comb begin
    predecessor = 2'd0;
    for (int line = 0; line < 16; line++) begin
      if (same_line[line]) begin
        predecessor = predecessor | 2'(line);
      end
    end
  end

  assign has_predecessor = (same_line != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_waits <= 16'd0;
    end else begin
      for (int line = 0; line < 16; line++) begin
        if (line_set[line]) begin
          line_waits[line] <= has_predecessor;
        end else if (b_valid_pin && (b_line_pin == {2'(line / 4), line_predecessor[line]})) begin
          line_waits[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 16; line++) begin
      if (line_set[line]) begin
        line_latest[line]      <= 1'b1;
        line_predecessor[line] <= predecessor;
      end else if (write_first && same_line[line]) begin
        line_latest[line] <= 1'b0;
      end
    end
  end

  // Each bank's open line keeps a copy of its wait, so the last beat
  // decides from registers of its own bank and not through the line index.
  // A B response in the cycle of the last beat counts as already arrived.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_wait
    assign bank_released[bank] = b_valid_pin && (b_line_pin == {2'(bank), bank_predecessor[bank]});
  end

  assign bank_held = bank_waits & ~bank_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_waits <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_first && (wr_bank == 2'(bank))) begin
          bank_waits[bank] <= has_predecessor;
        end else if (bank_released[bank]) begin
          bank_waits[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      bank_predecessor[wr_bank] <= predecessor;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !wr_valid || (wr_addr[7:6] == wr_bank));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(wr_valid && (write_beat != 2'd0)) || (bank_waits[wr_bank] == line_waits[write_line]));
  assert property (@(posedge clk) disable iff (!rst_n) !write_first || $onehot0(same_line));

  // ---------------------------------------------------------------
  // Complete lines to AW, then W
  // ---------------------------------------------------------------

  // A line that completes with no wait enters the queue in that cycle. A
  // held line is parked and enters in a later cycle in which no line
  // completes, lowest line first.
  logic        line_done;
  logic        direct_push;
  logic [15:0] release_ready;
  logic        release_push;
  logic [3:0]  release_line;
  logic        aw_queue_push;
  logic [3:0]  aw_queue_line;
  logic        aw_queue_valid;
  logic [3:0]  aw_queue_head;
  logic        aw_queue_pop;
  logic        w_queue_valid;
  logic [3:0]  w_queue_head;
  logic        w_queue_pop;
  logic        w_queue_full;
  logic        aw_stage_ready;
  logic        unused_aw_full;
  logic [4:0]  unused_aw_count;
  logic [4:0]  unused_w_count;

  assign line_done     = wr_valid && (write_beat == 2'd3);
  assign direct_push   = line_done && !bank_held[wr_bank];
  assign release_ready = line_parked & ~line_waits;
  assign release_push  = (release_ready != 16'd0) && !direct_push;

  // lowest parked line whose wait has ended
  always_comb begin
    release_line = 4'd0;
    for (int line = 15; line >= 0; line--) begin
      if (release_ready[line]) begin
        release_line = 4'(line);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_parked <= 16'd0;
    end else begin
      if (line_done && bank_held[wr_bank]) begin
        line_parked[write_line] <= 1'b1;
      end
      if (release_push) begin
        line_parked[release_line] <= 1'b0;
      end
    end
  end

  assign aw_queue_push = direct_push || release_push;
  assign aw_queue_line = direct_push ? write_line : release_line;

  l2c_fifo #(
    .WIDTH (4),
    .DEPTH (16),
    .GATED (1'b0)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (aw_queue_push),
    .push_data (aw_queue_line),
    .pop       (aw_queue_pop),
    .head      (aw_queue_head),
    .not_empty (aw_queue_valid),
    .full      (unused_aw_full),
    .count     (unused_aw_count)
  );

  assign aw_queue_pop = aw_queue_valid && aw_stage_ready && !w_queue_full;

  l2c_skid_buffer #(
    .WIDTH (32)
  ) u_aw_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_queue_pop),
    .in_ready  (aw_stage_ready),
    .in_data   ({2'b00, aw_queue_head, line_addr[aw_queue_head]}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_addr[31:6]})
  );

  assign aw_addr[5:0] = 6'd0;

  // Write data leaves in address order, so lines enter W as they enter AW.
  l2c_fifo #(
    .WIDTH (4),
    .DEPTH (16),
    .GATED (1'b0)
  ) u_w_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (aw_queue_pop),
    .push_data (aw_queue_head),
    .pop       (w_queue_pop),
    .head      (w_queue_head),
    .not_empty (w_queue_valid),
    .full      (w_queue_full),
    .count     (unused_w_count)
  );

  // buffer reads, one cycle of macro latency
  logic [1:0]   w_beat;
  logic         read_pending;
  logic         read_pending_last;
  logic         w_load;
  logic         spill_valid;
  logic [128:0] spill_head;
  logic         spill_push;
  logic         spill_pop;
  logic         unused_spill_full;
  logic [1:0]   spill_count;

  // The output register and two spill entries cover the read in flight
  // and a stalled W channel, counted from registers alone.
  assign read_valid  = w_queue_valid && ((3'(w_valid) + 3'(spill_count) + 3'(read_pending)) < 3'd3);
  assign read_row    = {w_queue_head, w_beat};
  assign w_queue_pop = read_valid && (w_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat            <= 2'd0;
      read_pending      <= 1'b0;
      read_pending_last <= 1'b0;
    end else begin
      if (read_valid) begin
        w_beat <= w_beat + 2'd1;
      end
      read_pending      <= read_valid;
      read_pending_last <= (w_beat == 2'd3);
    end
  end

  // A beat read from the macro goes straight to the output register when
  // that is free and nothing older waits.
  assign w_load     = !w_valid || w_ready;
  assign spill_pop  = w_load && spill_valid;
  assign spill_push = read_pending && !(w_load && !spill_valid);

  l2c_fifo #(
    .WIDTH (129),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_spill (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (spill_push),
    .push_data ({read_pending_last, read_high, read_low}),
    .pop       (spill_pop),
    .head      (spill_head),
    .not_empty (spill_valid),
    .full      (unused_spill_full),
    .count     (spill_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (w_load) begin
      w_valid <= spill_valid || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      {w_last, w_data} <= spill_valid ? spill_head : {read_pending_last, read_high, read_low};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(spill_push && unused_spill_full && !spill_pop));

  // ---------------------------------------------------------------
  // Write responses free the line
  // ---------------------------------------------------------------

  logic [1:0] unused_bid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_pin <= 1'b0;
      b_ready     <= 1'b0;
    end else begin
      b_valid_pin <= axi_bvalid && b_ready;
      b_ready     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b_line_pin  <= axi_bid[3:0];
    b_error_pin <= (axi_bresp != 2'b00);
  end

  assign unused_bid = axi_bid[5:4];

  // SLVERR or DECERR, logged with the line's address and not retried
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= b_valid_pin && b_error_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_pin && b_error_pin) begin
      error_addr <= line_addr[b_line_pin];
    end
  end

  always_comb begin
    line_clear = 16'd0;
    if (b_valid_pin) begin
      line_clear[b_line_pin] = 1'b1;
    end
  end

  // The freed line's credit goes back to the station of its bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit <= 4'd0;
    end else begin
      line_credit <= b_valid_pin ? (4'b0001 << b_line_pin[3:2]) : 4'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(b_valid_pin && !line_valid[b_line_pin]));

endmodule
