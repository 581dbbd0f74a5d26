// ---------------------------------------------------------------
// l2c_scan_shift.sv  Scan shift driver and checker for every chain
// ---------------------------------------------------------------

`timescale 1ns/1ps

module l2c_scan_shift #(
  parameter int CHAINS  = 4,
  parameter int PATTERN = 64
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 5.0;

  int   length  [CHAINS];
  logic pattern [CHAINS][PATTERN];
  logic settled [CHAINS];
  int   arrival [CHAINS];
  int   misses  [CHAINS];
  int   longest;
  int   passed;
  bit   inputs_missing;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // ----- chain lengths -----------------------------------------

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    inputs_missing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL chain %0d: no length given", chain);
        inputs_missing = 1'b1;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      arrival[chain] = -1;
      misses[chain] = 0;
    end
    if (inputs_missing) begin
      $display("SCAN FAIL: chain lengths missing");
      $error("scan shift failed");
      $finish;
    end

    // ----- flush with zeros ------------------------------------

    // Every stage inverts, so a flushed chain settles at its length's
    // parity. The flush runs longer than any chain.
    repeat (longest + 8) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      settled[chain] = scan_out[chain];
    end

    // ----- pattern ---------------------------------------------

    // A marker bit leads each chain's pattern, so the first change at
    // scan_out gives the chain's length in cycles.
    for (int cycle = 0; cycle < longest + PATTERN + 4; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int   offset;
        offset   = cycle - length[chain];
        expected = (offset >= 0 && offset < PATTERN) ? pattern[chain][offset] ^ settled[chain] : settled[chain];
        if (arrival[chain] < 0 && scan_out[chain] !== settled[chain]) begin
          arrival[chain] = cycle;
        end
        if (scan_out[chain] !== expected) begin
          misses[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // ----- verdict ---------------------------------------------

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (settled[chain] === 1'(length[chain] % 2) && arrival[chain] == length[chain] && misses[chain] == 0) begin
        passed++;
        $display("SCAN PASS chain %0d: %0d flops, %0d pattern bits after %0d cycles, %s",
                 chain, length[chain], PATTERN, length[chain], settled[chain] ? "inverting" : "not inverting");
      end else begin
        $display("SCAN FAIL chain %0d: %0d flops expected, settled at %b, first change after %0d cycles, %0d cycles wrong",
                 chain, length[chain], settled[chain], arrival[chain], misses[chain]);
      end
    end
    if (passed == CHAINS) begin
      $display("SCAN PASS: %0d of %0d chains", passed, CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", passed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
