// ---------------------------------------------------------------
// l2c_bank_inject.sv  One-shot ECC error injection control
// ---------------------------------------------------------------

module l2c_bank_inject (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     cfg_inject_data,
  input  logic [1:0]     cfg_inject_tag,
  input  logic           data_used,
  input  logic           tag_used,
  output logic [1:0]     data_mode,
  output logic [1:0]     tag_mode,
  output logic           inject_data_done,
  output logic           inject_tag_done
);

  // The armed field stays set until the hub sees the done pulse, so a used
  // field is ignored until it reads zero again.
  logic data_spent;
  logic tag_spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_spent       <= 1'b0;
      tag_spent        <= 1'b0;
      inject_data_done <= 1'b0;
      inject_tag_done  <= 1'b0;
    end else begin
      data_spent       <= (data_spent || data_used) && (cfg_inject_data != 2'd0);
      tag_spent        <= (tag_spent || tag_used) && (cfg_inject_tag != 2'd0);
      inject_data_done <= data_used;
      inject_tag_done  <= tag_used;
    end
  end

  assign data_mode = data_spent ? 2'd0 : cfg_inject_data;
  assign tag_mode  = tag_spent ? 2'd0 : cfg_inject_tag;

endmodule
