// ---------------------------------------------------------------
// l2c_rsp_arbiter.sv  Per-core response arbiter of the switch
// ---------------------------------------------------------------

module l2c_rsp_arbiter #(
  parameter int CORE = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // bank buffer heads {last, data, ack, state, err, id, core}
  input  logic [3:0]         bank_valid,
  input  logic [3:0][139:0]  bank_head,
  output logic [3:0]         bank_grant,

  // port output stage {last, data, ack, state, err, id}
  input  logic               out_ready,
  output logic               out_valid,
  output logic [137:0]       out_data
);

  logic [3:0]   candidate;
  logic [3:0]   pick;
  logic         locked;
  logic [1:0]   lock_bank;
  logic [1:0]   grant_bank;
  logic [139:0] selected;

  // heads addressed to this core
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      candidate[bank] = bank_valid[bank] && (bank_head[bank][1:0] == 2'(CORE));
      if (locked && (lock_bank != 2'(bank))) begin
        candidate[bank] = 1'b0;
      end
    end
  end

  l2c_rr_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (out_ready),
    .grant   (pick)
  );

  assign bank_grant = out_ready ? pick : 4'd0;
  assign out_valid  = (bank_grant != 4'd0);

  always_comb begin
    selected   = '0;
    grant_bank = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (pick[bank]) begin
        selected   = selected | bank_head[bank];
        grant_bank = grant_bank | 2'(bank);
      end
    end
  end

  assign out_data = selected[139:2];

  // Hold the port on one bank until the last beat, so responses never interleave.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      lock_bank <= 2'd0;
    end else if (out_valid) begin
      locked    <= !selected[139];
      lock_bank <= grant_bank;
    end
  end

endmodule
