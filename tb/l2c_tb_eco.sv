// ---------------------------------------------------------------
// l2c_tb_eco.sv  Walker issue limit cases of the ECO revision
// ---------------------------------------------------------------

// The slot rules themselves (review rows R10 and R15) are assertions in the
// patched issue loop, so they hold in every run on that RTL. These cases
// drive the bank into them and judge the outcome at the ports.
module l2c_tb_eco_cases (
  input logic clk,
  input logic pclk,
  input logic apb_psel
);

  import l2c_tb_model_pkg::*;
  import l2c_tb_control_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef l2c_tb_model   model;
  typedef l2c_tb_control control;

  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_WRITE_BACK  = 3'd3;

  localparam logic [11:0] REG_WAY_MASK    = 12'h010;
  localparam logic [11:0] REG_RANGE0_BASE = 12'h020;
  localparam logic [11:0] REG_WALK_STATUS = 12'h040;

  // way masks, core 3 in the top byte
  localparam logic [31:0] MASKS_WAY1 = 32'hC030_0C02;
  localparam logic [31:0] MASKS_WAY0 = 32'hC030_0C01;

  // tags that no other case uses
  localparam int ECO_TAG = 'h3A0;

  localparam int HOLD_SET      = 5;
  localparam int HOLD_ATTEMPTS = 5;

  // Cycles from the first clk edge after the bridge takes the way-mask
  // write to the push of core 1's miss in the first attempt, which brings
  // the miss to its queue head in the slot of the walker's eviction of set
  // 5. Each later attempt pushes one cycle later. The value was measured on
  // the patched RTL with the bank idle, and moves if the path from the
  // bridge to the walker or from a core port to the queue head changes.
  // The walk's start still moves by a cycle between attempts, so five
  // attempts are made for the four slots from the eviction to the held
  // row write.
  localparam int HOLD_PUSH_DELAY = 61;

  // ===========================================================
  // Run
  // ===========================================================

  string test_name;

  initial begin
    control::walker_limit_checks = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($test$plusargs("walker_limit") && (test_name inside {"walker", "blocking"})) begin
      control::extra_cases++;
      while (!control::extra_cases_due) begin
        @(posedge clk);
      end
      if (test_name == "walker") begin
        walker_under_load();
      end else begin
        walker_set_hold();
      end
      control::extra_cases--;
    end
  end

  // ===========================================================
  // Common tasks
  // ===========================================================

  function automatic logic [25:0] line_at(int tag, int set, int bank);
    return {18'(tag), 6'(set), 2'(bank)};
  endfunction

  function automatic longint writes_of(logic [25:0] line);
    if (control::writes_of.exists(line)) return control::writes_of[line];
    return 0;
  endfunction

  function automatic longint reads_of(logic [25:0] line);
    if (control::reads_of.exists(line)) return control::reads_of[line];
    return 0;
  endfunction

  // Writes the way masks and returns the cycles until WALK_STATUS reads idle.
  task automatic timed_walk(logic [31:0] masks, output longint cycles);
    logic [31:0] status;
    longint      start;
    start = model::cycle;
    l2c_tb.reg_write(REG_WAY_MASK, masks);
    for (int poll = 0; poll < 2000; poll++) begin
      l2c_tb.reg_read(REG_WALK_STATUS, status);
      if (status[0] == 1'b0) begin
        cycles = model::cycle - start;
        return;
      end
    end
    cycles = model::cycle - start;
    model::fail($sformatf("walker still busy %0d cycles after the way mask write", cycles));
  endtask

  task automatic ranges_off();
    bit written;
    written = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (model::range_base[n][0]) begin
        l2c_tb.reg_write(12'(REG_RANGE0_BASE + n * 8), 32'h0);
        written = 1'b1;
      end
    end
    if (written) begin
      l2c_tb.wait_walk();
    end
  endtask

  // Returns the cycle of the first clk edge after the bridge's pclk side
  // has taken an access that starts now. The master raises psel on one
  // pclk edge and the bridge takes it on the next, so counting from the clk
  // edge after that one removes the drift of pclk against clk.
  task automatic access_taken(output longint cycle);
    @(posedge pclk iff apb_psel);
    @(posedge clk);
    cycle = model::cycle;
  endtask

  // ===========================================================
  // R15: a core miss against the walker's held row write
  // ===========================================================

  // Core 0 owns way 1 alone and holds a dirty line there in set 5 of bank 0.
  // Its mask then moves to way 0, so the walker evicts that line, and core 1
  // misses in the same set while the walker's row write is held. The
  // attempts place the miss at its queue head in slots 0 to 4 after the
  // eviction, within a cycle, slot 2 among them. A miss granted before the
  // walker's row write would read the old row and write it back with the
  // evicted line still valid, so that line would hit again.
  task automatic walker_set_hold();
    logic [25:0] first;
    logic [25:0] miss;
    longint      cycles;
    longint      writes;
    longint      reads;
    longint      taken;
    longint      pushed;

    // Core 0 keeps no line, so that the line under test is the only one
    // out of place in the walks below.
    ranges_off();
    timed_walk(MASKS_WAY0, cycles);
    timed_walk(MASKS_WAY1, cycles);

    for (int attempt = 0; attempt < HOLD_ATTEMPTS; attempt++) begin
      first = line_at(ECO_TAG + attempt, HOLD_SET, 0);
      miss = line_at(ECO_TAG + 'h10 + attempt, HOLD_SET, 0);
      l2c_tb.request(0, OP_READ_UNIQUE, first);
      l2c_tb.core_store(0, first);
      l2c_tb.request(0, OP_WRITE_BACK, first);
      writes = writes_of(first);

      fork
        l2c_tb.reg_write(REG_WAY_MASK, MASKS_WAY0);
        begin
          access_taken(taken);
          while (model::cycle < taken + HOLD_PUSH_DELAY + attempt) begin
            @(posedge clk);
          end
          pushed = model::cycle;
          control::push(1, OP_READ_SHARED, miss);
        end
      join
      $display("walker hold attempt %0d: core 1's miss to set %0d pushed %0d cycles after the way mask write was taken",
               attempt, HOLD_SET, pushed - taken);

      // The walker wrote the dirty line back once and invalidated it.
      l2c_tb.wait_walk();
      l2c_tb.wait_idle();
      if (writes_of(first) != writes + 1) begin
        model::fail($sformatf("line %h written %0d times by the walk, expected once", first,
                              writes_of(first) - writes));
      end
      reads = reads_of(first);
      l2c_tb.request(0, OP_READ_SHARED, first);
      if (reads_of(first) != reads + 1) begin
        model::fail($sformatf("line %h read %0d times after the walker evicted it, expected once", first,
                              reads_of(first) - reads));
      end

      // The miss kept its way, so it now hits.
      l2c_tb.core_drop(1, miss);
      reads = reads_of(miss);
      l2c_tb.request(1, OP_READ_SHARED, miss);
      if (reads_of(miss) != reads) begin
        model::fail($sformatf("line %h missed again after its fill", miss));
      end
      l2c_tb.core_drop(0, first);
      l2c_tb.core_drop(1, miss);
      timed_walk(MASKS_WAY1, cycles);
    end

    $display("COVER R15 walker eviction of set %0d in bank 0 against core 1's miss in that set, %0d attempts",
             HOLD_SET, HOLD_ATTEMPTS);
  endtask

  // ===========================================================
  // R10: walker pass under sustained core load
  // ===========================================================

  // Core 0 holds eight private lines in way 0 of each bank, and its mask
  // then moves to way 1, so each bank's walker removes eight lines. The pass
  // is timed once in idle banks and once while every core streams reads from
  // every bank. The walker keeps one issue slot in four, so the loaded pass
  // must end within four times the idle one.
  task automatic walker_under_load();
    longint idle;
    longint loaded;
    longint cycles;
    longint beats;
    longint start;
    real    rate;

    ranges_off();
    timed_walk(MASKS_WAY0, cycles);
    fill_load_lines();
    timed_walk(MASKS_WAY1, idle);

    timed_walk(MASKS_WAY0, cycles);
    fill_load_lines();
    for (int c = 0; c < 4; c++) begin
      control::max_outstanding[c] = 8;
      control::stream[c] = 1'b1;
    end
    l2c_tb.tick(100);
    control::clear_counters();
    start = model::cycle;
    timed_walk(MASKS_WAY1, loaded);
    beats = control::read_beats[0] + control::read_beats[1] + control::read_beats[2] + control::read_beats[3];
    rate = real'(beats) / real'(model::cycle - start);
    for (int c = 0; c < 4; c++) begin
      if (control::read_beats[c] == 0) begin
        model::fail($sformatf("core %0d read nothing during the loaded walk", c));
      end
      control::stream[c] = 1'b0;
      control::max_outstanding[c] = 16;
    end
    l2c_tb.wait_idle();
    for (int c = 0; c < 4; c++) begin
      foreach (control::pool[c][i]) l2c_tb.core_drop(c, control::pool[c][i]);
      control::pool[c].delete();
    end

    $display("walker pass removing 32 lines: %0d cycles idle, %0d cycles with every core streaming at %0.2f beats a cycle",
             idle, loaded, rate);
    if (loaded > 4 * idle) begin
      model::fail($sformatf("loaded walker pass took %0d cycles, above four times the idle pass (%0d)", loaded, idle));
    end
    $display("COVER R10 walker pass under load from every core ended in %0d cycles, %0.1f times the idle pass",
             loaded, real'(loaded) / real'(idle));
  endtask

  // Eight lines of each core in sets 16 to 23 of every bank; core 0's go to
  // way 0, the only way that its mask allows. Each core's pool takes the
  // banks in turn, so every bank has every core's requests queued.
  task automatic fill_load_lines();
    for (int c = 0; c < 4; c++) begin
      control::pool[c].delete();
      for (int s = 0; s < 8; s++) begin
        for (int b = 0; b < 4; b++) begin
          control::pool[c].push_back(line_at(ECO_TAG + 'h20 + c, 16 + s, b));
          control::push(c, OP_READ_SHARED, control::pool[c][$]);
        end
      end
    end
    l2c_tb.wait_idle();
    for (int c = 0; c < 4; c++) begin
      foreach (control::pool[c][i]) l2c_tb.core_drop(c, control::pool[c][i]);
    end
  endtask

endmodule
