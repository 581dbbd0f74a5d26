// ---------------------------------------------------------------
// l2c_scan_tb.sv  Scan shift of the top netlist with its partitions
// ---------------------------------------------------------------

`timescale 1ns/1ps

module l2c_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Shift mode runs both clocks at 100 MHz with both resets released.
  // The chains of clk and pclk never meet, so the clocks share one wave.
  l2c dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (clk),
    .presetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  l2c_scan_shift #(.CHAINS(20)) shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
