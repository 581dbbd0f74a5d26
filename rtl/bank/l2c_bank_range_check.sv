// ---------------------------------------------------------------
// l2c_bank_range_check.sv  Shared address range match
// ---------------------------------------------------------------

module l2c_bank_range_check (
  input  logic [31:12]   address,
  input  logic [79:0]    range_base,
  input  logic [79:0]    range_limit,
  input  logic [3:0]     range_enable,
  output logic           in_range
);

  always_comb begin
    in_range = 1'b0;
    for (int range = 0; range < 4; range++) begin
      logic [19:0] base;
      logic [19:0] limit;
      base  = range_base[20*range +: 20];
      limit = range_limit[20*range +: 20];
      if (range_enable[range] && (address >= base) && (address <= limit)) begin
        in_range = 1'b1;
      end
    end
  end

endmodule
