// ---------------------------------------------------------------
// l2c_axi_read.sv  AXI read channels and fill routing
// ---------------------------------------------------------------

module l2c_axi_read (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // bank memory reads
  input  logic [3:0]         mem_rd_valid,
  input  logic [3:0][31:6]   mem_rd_addr,
  input  logic [3:0][3:0]    mem_rd_entry,
  output logic [3:0]         credit,

  // lines held in the writeback buffer
  input  logic [15:0]        hold_valid,
  input  logic [15:0][31:6]  hold_addr,

  // AXI read address
  output logic               ar_valid,
  input  logic               ar_ready,
  output logic [5:0]         ar_id,
  output logic [31:0]        ar_addr,

  // AXI read data, pins registered here
  input  logic               axi_rvalid,
  input  logic [5:0]         axi_rid,
  input  logic [127:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  output logic               r_ready,

  // fill beats toward the banks
  output logic [3:0]         fill_valid,
  output logic [3:0]         fill_entry,
  output logic [127:0]       fill_data,
  output logic               fill_err
);

  // ---------------------------------------------------------------
  // Read queues, two a bank
  // ---------------------------------------------------------------

  logic [3:0]        queue_valid;
  logic [3:0][29:0]  queue_head;
  logic [3:0]        queue_full;
  logic              held;
  logic [3:0]        pick;
  logic              ar_stage_ready;
  logic              ar_start;
  logic [29:0]       selected;
  logic [1:0]        selected_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic [1:0] unused_count;

    l2c_fifo #(
      .WIDTH (30),
      .DEPTH (2),
      .GATED (1'b0)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (mem_rd_valid[bank]),
      .push_data ({mem_rd_entry[bank], mem_rd_addr[bank]}),
      .pop       (pick[bank] && ar_start),
      .head      (queue_head[bank]),
      .not_empty (queue_valid[bank]),
      .full      (queue_full[bank]),
      .count     (unused_count)
    );

    assert property (@(posedge clk) disable iff (!rst_n) !(mem_rd_valid[bank] && queue_full[bank]));
    assert property (@(posedge clk) disable iff (!rst_n) !mem_rd_valid[bank] || (mem_rd_addr[bank][7:6] == 2'(bank)));
  end

  l2c_rr_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (1'b1),
    .grant   (pick)
  );

  always_comb begin
    selected      = '0;
    selected_bank = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (pick[bank]) begin
        selected      = selected | queue_head[bank];
        selected_bank = selected_bank | 2'(bank);
      end
    end
  end

  // Reads and writes of a line come from its home bank, so each bank's head
  // is compared with that bank's share of the writeback buffer, beside the
  // arbiter rather than behind it. A held read still moves the arbiter on,
  // so it blocks no other bank.
  logic [3:0] bank_held;

  always_comb begin
    bank_held = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (hold_valid[4*bank + slot] && (hold_addr[4*bank + slot][31:8] == queue_head[bank][25:2])) begin
          bank_held[bank] = 1'b1;
        end
      end
    end
  end

  assign held = ((pick & bank_held) != 4'd0);

  assign ar_start = ar_stage_ready && (pick != 4'd0) && !held;

  // ARID = {bank, tracker entry}
  l2c_skid_buffer #(
    .WIDTH (32)
  ) u_ar_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_start),
    .in_ready  (ar_stage_ready),
    .in_data   ({selected_bank, selected}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_addr[31:6]})
  );

  assign ar_addr[5:0] = 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'd0;
    end else begin
      credit <= ar_start ? (4'b0001 << selected_bank) : 4'd0;
    end
  end

  // ---------------------------------------------------------------
  // Read data, routed by RID
  // ---------------------------------------------------------------

  // The pin registers drive the strip directly, with the bank decoded on the
  // way in, so a beat needs no second register before the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready    <= 1'b0;
      fill_valid <= 4'd0;
    end else begin
      r_ready    <= 1'b1;
      fill_valid <= (axi_rvalid && r_ready) ? (4'b0001 << axi_rid[5:4]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= axi_rid[3:0];
    fill_data  <= axi_rdata;
    fill_err   <= (axi_rresp != 2'b00);
  end

endmodule
