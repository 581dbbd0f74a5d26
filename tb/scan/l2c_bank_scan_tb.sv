// ---------------------------------------------------------------
// l2c_bank_scan_tb.sv  Scan shift of the bank partition netlist
// ---------------------------------------------------------------

`timescale 1ns/1ps

module l2c_bank_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes
  // its scan input, and clock gates pass the clock.
  l2c_bank dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  l2c_scan_shift #(.CHAINS(4)) shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
