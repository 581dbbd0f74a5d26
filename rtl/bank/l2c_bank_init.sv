// ---------------------------------------------------------------
// l2c_bank_init.sv  Tag array initialization after reset
// ---------------------------------------------------------------

module l2c_bank_init (
  input  logic           clk,
  input  logic           rst_n,
  output logic           init_write,
  output logic [5:0]     init_set,
  output logic           init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_set   <= '0;
      init_done  <= 1'b0;
    end else if (init_write) begin
      init_set <= init_set + 6'd1;
      if (init_set == 6'd63) begin
        init_write <= 1'b0;
        init_done  <= 1'b1;
      end
    end
  end

endmodule
