// ---------------------------------------------------------------
// l2c_tb_model.sv  Reference model of lines, registers and errors
// ---------------------------------------------------------------

package l2c_tb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  class l2c_tb_model;

    typedef logic [511:0] line_t;

    // encodings
    localparam logic [2:0] OP_READ_SHARED  = 3'd0;
    localparam logic [2:0] OP_READ_UNIQUE  = 3'd1;
    localparam logic [2:0] OP_CLEAN_UNIQUE = 3'd2;
    localparam logic [2:0] OP_WRITE_BACK   = 3'd3;
    localparam logic [2:0] OP_EVICT        = 3'd4;

    localparam logic [2:0] ST_I = 3'd0;
    localparam logic [2:0] ST_S = 3'd1;
    localparam logic [2:0] ST_E = 3'd2;
    localparam logic [2:0] ST_M = 3'd4;

    localparam logic [31:0] ID_VALUE       = 32'h4C32_0001;
    localparam logic [31:0] WAY_MASK_RESET = 32'hC030_0C03;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_WAY_MASK    = 12'h010;
    localparam logic [11:0] REG_RANGE_FIRST = 12'h020;
    localparam logic [11:0] REG_RANGE_LAST  = 12'h03C;
    localparam logic [11:0] REG_WALK_STATUS = 12'h040;
    localparam logic [11:0] REG_ERR_STATUS  = 12'h050;
    localparam logic [11:0] REG_ERR_COUNT   = 12'h054;
    localparam logic [11:0] REG_ERR_INFO    = 12'h058;
    localparam logic [11:0] REG_ERR_ADDR    = 12'h05C;
    localparam logic [11:0] REG_ERR_INJECT  = 12'h060;

    localparam int MAX_REPORTS = 20;

    // ===========================================================
    // Verdict
    // ===========================================================

    static int          errors = '0;
    static longint      cycle = '0;
    static string       test_name = "";

    static function void fail(string message);
      errors++;
      $display("[%0t] MISMATCH cycle %0d: %s", $time, cycle, message);
      if (errors >= MAX_REPORTS) begin
        finish();
      end
    endfunction

    static function void finish();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("test %s ended at cycle %0d", test_name, cycle);
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL test=%s mismatches=%0d", test_name, errors);
        $error("test %s failed with %0d mismatches", test_name, errors);
        $finish;
      end
    endfunction

    // ===========================================================
    // Line values
    // ===========================================================

    // Lines never written to memory hold a pattern made from their address.
    static function line_t initial_line(logic [25:0] line);
      line_t value;
      for (int beat = 0; beat < 4; beat++) begin
        value[beat*128 +: 128] = {6'h2A, line, 32'(beat) ^ 32'h5A00_0000,
                                  32'(line) * 32'h9E37_79B1, 32'h0BAD_0000 | 32'(beat)};
      end
      return value;
    endfunction

    static line_t golden [logic [25:0]];
    static bit    unknown [logic [25:0]];

    static function line_t line_value(logic [25:0] line);
      if (golden.exists(line)) return golden[line];
      return initial_line(line);
    endfunction

    static function void set_unknown(logic [25:0] line, bit value);
      if (value) begin
        unknown[line] = 1'b1;
      end else if (unknown.exists(line)) begin
        unknown.delete(line);
      end
    endfunction

    // A core stores a whole line that it holds in E or M.
    static function void core_write(int core, logic [25:0] line, line_t value);
      logic [2:0] state;
      state = l1_state(core, line);
      if (state != ST_E && state != ST_M) begin
        fail($sformatf("core %0d writes line %h in state %0d", core, line, state));
      end
      golden[line] = value;
      set_unknown(line, 1'b0);
      l1_update(core, line, ST_M);
    endfunction

    // Memory keeps its contents over rst_n, and the cache loses dirty data.
    static function void forget_lines();
      golden.delete();
      l1.delete();
    endfunction

    static function void memory_line(logic [25:0] line, line_t value);
      golden[line] = value;
    endfunction

    static function bit check_line(int core, logic [25:0] line, line_t value);
      line_t expected;
      if (unknown.exists(line)) begin
        return 1'b1;
      end
      expected = line_value(line);
      if (value !== expected) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (value[beat*128 +: 128] !== expected[beat*128 +: 128]) begin
            fail($sformatf("core %0d line %h beat %0d data %h expected %h", core, line, beat,
                           value[beat*128 +: 128], expected[beat*128 +: 128]));
          end
        end
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // ===========================================================
    // Core states and the single-writer rule
    // ===========================================================

    static logic [2:0] l1 [logic [27:0]];

    static function logic [2:0] l1_state(int core, logic [25:0] line);
      logic [27:0] key;
      key = {2'(core), line};
      if (l1.exists(key)) return l1[key];
      return ST_I;
    endfunction

    static function void l1_update(int core, logic [25:0] line, logic [2:0] state);
      logic [27:0] key;
      key = {2'(core), line};
      if (state == ST_I) begin
        if (l1.exists(key)) begin
          l1.delete(key);
        end
        return;
      end
      l1[key] = state;
      for (int other = 0; other < 4; other++) begin
        logic [2:0] other_state;
        if (other == core) begin
          continue;
        end
        other_state = l1_state(other, line);
        if ((state == ST_E || state == ST_M) && other_state != ST_I) begin
          fail($sformatf("core %0d takes line %h in %0d while core %0d holds it in %0d",
                         core, line, state, other, other_state));
        end
        if (state == ST_S && (other_state == ST_E || other_state == ST_M)) begin
          fail($sformatf("core %0d takes line %h in S while core %0d holds it in %0d",
                         core, line, other, other_state));
        end
      end
    endfunction

    static function void l1_reset(int core);
      logic [27:0] keys [$];
      foreach (l1[key]) begin
        if (key[27:26] == 2'(core)) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        l1.delete(keys[i]);
      end
    endfunction

    // ===========================================================
    // Configuration registers
    // ===========================================================

    static logic [31:0] way_mask = WAY_MASK_RESET;
    static logic [31:0] range_base [4] = '{default: '0};
    static logic [31:0] range_limit [4] = '{default: '0};
    static logic [7:0]  err_inject = '0;

    // Cleared while a line stored as shared may be private by the ranges, so
    // that its back-invalidation is not taken for a snoop of a private line.
    static bit class_exact = 1'b1;

    static function void reset_registers();
      way_mask = WAY_MASK_RESET;
      for (int n = 0; n < 4; n++) begin
        range_base[n]  = 32'h0;
        range_limit[n] = 32'h0;
      end
      err_inject = 8'h0;
      class_exact = 1'b1;
      reset_errors();
    endfunction

    static function logic [7:0] shared_ways(logic [31:0] mask);
      return ~(mask[7:0] | mask[15:8] | mask[23:16] | mask[31:24]);
    endfunction

    static function bit legal(logic [31:0] mask, logic [31:0] base [4]);
      bit any_enabled;
      any_enabled = base[0][0] | base[1][0] | base[2][0] | base[3][0];
      if (mask[7:0] == 0 || mask[15:8] == 0 || mask[23:16] == 0 || mask[31:24] == 0) begin
        return 1'b0;
      end
      return !any_enabled || shared_ways(mask) != 0;
    endfunction

    static function bit in_ranges(logic [25:0] line);
      for (int n = 0; n < 4; n++) begin
        if (range_base[n][0] && range_base[n][31:12] <= line[25:6] &&
            line[25:6] <= range_limit[n][31:12]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Expected PSLVERR of a write, and its effect when it is accepted.
    static function bit register_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] base [4];
      logic [31:0] mask;
      int          n;
      base = range_base;
      mask = way_mask;
      if (address == REG_WAY_MASK) begin
        mask = data;
      end else if (address >= REG_RANGE_FIRST && address <= REG_RANGE_LAST && address[2] == 1'b0) begin
        n = (address - REG_RANGE_FIRST) >> 3;
        base[n] = data & 32'hFFFF_F001;
      end
      if (!legal(mask, base)) begin
        return 1'b1;
      end
      if (address == REG_WAY_MASK) begin
        way_mask = mask;
      end else if (address >= REG_RANGE_FIRST && address <= REG_RANGE_LAST) begin
        n = (address - REG_RANGE_FIRST) >> 3;
        if (address[2]) begin
          range_limit[n] = data & 32'hFFFF_F000;
        end else begin
          range_base[n] = data & 32'hFFFF_F001;
        end
      end else if (address == REG_ERR_STATUS) begin
        if (data[0]) begin
          status_uncorrectable = 1'b0;
          irq = 1'b0;
        end
        if (data[1]) begin
          status_corrected = 1'b0;
        end
      end else if (address == REG_ERR_INJECT) begin
        err_inject = data[7:0];
        inject_mask = '1;
      end
      return 1'b0;
    endfunction

    static function bit is_walk_write(logic [11:0] address);
      return address == REG_WAY_MASK || (address >= REG_RANGE_FIRST && address <= REG_RANGE_LAST);
    endfunction

    // Expected read value; known is low for registers that move on their own.
    static function logic [31:0] register_read(logic [11:0] address, output bit known);
      known = 1'b1;
      if (address[1:0] != 2'b00) begin
        return 32'h0;
      end
      case (address)
        REG_ID:          return ID_VALUE;
        REG_WAY_MASK:    return way_mask;
        REG_WALK_STATUS: begin
          known = 1'b0;
          return 32'h0;
        end
        REG_ERR_STATUS:  return {30'h0, status_corrected, status_uncorrectable};
        REG_ERR_COUNT:   return {uncorrectable_count, corrected_count};
        REG_ERR_INFO:    return err_info;
        REG_ERR_ADDR:    return err_address;
        REG_ERR_INJECT:  return {24'h0, err_inject};
        default: begin
          if (address >= REG_RANGE_FIRST && address <= REG_RANGE_LAST) begin
            return address[2] ? range_limit[(address - REG_RANGE_FIRST) >> 3]
                               : range_base[(address - REG_RANGE_FIRST) >> 3];
          end
          return 32'h0;
        end
      endcase
    endfunction

    // ===========================================================
    // Error log
    // ===========================================================

    static bit          status_uncorrectable = '0;
    static bit          status_corrected = '0;
    static logic [15:0] corrected_count = '0;
    static logic [15:0] uncorrectable_count = '0;
    static logic [31:0] err_info = '0;
    static logic [31:0] err_address = '0;
    // bits of ERR_INFO and ERR_ADDR that the last logged error defines
    static logic [31:0] info_mask = '1;
    static logic [31:0] address_mask = '1;
    static bit          irq = '0;
    // Set while the bench has caused an error that may raise err_irq.
    static bit          irq_allowed = '0;

    static function void reset_errors();
      status_uncorrectable = 1'b0;
      status_corrected = 1'b0;
      corrected_count = 16'h0;
      uncorrectable_count = 16'h0;
      err_info = 32'h0;
      err_address = 32'h0;
      info_mask = '1;
      address_mask = '1;
      inject_mask = '1;
      irq = 1'b0;
      irq_allowed = 1'b0;
      corrected_known = 1'b1;
    endfunction

    static function void expect_corrected();
      if (corrected_count != 16'hFFFF) begin
        corrected_count++;
      end
      status_corrected = 1'b1;
    endfunction

    // Repeated reads of a corrupted word leave the corrected count to the design.
    static bit corrected_known = 1'b1;

    static function void corrected_unknown();
      corrected_known = 1'b0;
      status_corrected = 1'b1;
    endfunction

    // source 1 data, 3 tag entry, 5 filter entry
    static function void expect_uncorrectable(logic [2:0] source, logic [1:0] bank,
                                              logic [25:0] line, bit no_requester,
                                              bit requester_known, bit address_known);
      if (uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count++;
      end
      status_uncorrectable = 1'b1;
      irq = 1'b1;
      irq_allowed = 1'b1;
      err_info = {23'h0, no_requester, 2'b00, bank, 1'b0, source};
      err_address = {line, 6'h0};
      info_mask = requester_known ? 32'hFFFF_FFFF : 32'hFFFF_FEFF;
      address_mask = address_known ? 32'hFFFF_FFFF : 32'h0;
    endfunction

    // An uncorrectable tag entry is logged with the bank and set of its row.
    static function void expect_tag_uncorrectable(logic [1:0] bank, logic [5:0] set);
      expect_uncorrectable(3'd3, bank, {18'h0, set, bank}, 1'b0, 1'b0, 1'b1);
      address_mask = 32'h0000_3FC0;
    endfunction

    // A write that memory answers with SLVERR or DECERR is a data error with
    // no requester and bit 9 set. Memory keeps the line that it held.
    static function void expect_write_error(logic [25:0] line, line_t kept);
      expect_uncorrectable(3'd1, line[1:0], line, 1'b1, 1'b1, 1'b1);
      err_info[9] = 1'b1;
      golden[line] = kept;
      set_unknown(line, 1'b0);
    endfunction

    // The kind fields return to zero once used. Whether the bank field is kept
    // is not stated, so it is not compared after use.
    static logic [31:0] inject_mask = '1;

    static function void inject_used();
      err_inject[5:0] = 6'h0;
      inject_mask = 32'hFFFF_FF3F;
    endfunction

    static function logic [31:0] read_mask(logic [11:0] address);
      if (address == REG_ERR_INJECT) return inject_mask;
      if (address == REG_ERR_INFO) return info_mask;
      if (address == REG_ERR_ADDR) return address_mask;
      if (address == REG_ERR_COUNT && !corrected_known) return 32'hFFFF_0000;
      return 32'hFFFF_FFFF;
    endfunction

    // ===========================================================
    // Granted states
    // ===========================================================

    // Checks a whole response against section 2.3. held_shared tells whether
    // the core still held the line in S when a CleanUnique returned. A hit
    // whose stored shared bit differs from the ranges is evicted and replayed
    // as a miss, so every grant follows the ranges. A test that changes a
    // range while a request to a line that it moves is outstanding holds
    // that request back from its lookup until the change.
    static function void check_grant(int core, logic [2:0] op, logic [25:0] line,
                                     logic [2:0] state, bit ack, int beats,
                                     bit held_shared);
      bit shared;
      string where;
      shared = in_ranges(line);
      where = $sformatf("core %0d op %0d line %h", core, op, line);
      case (op)
        OP_READ_SHARED: begin
          if (beats != 4) fail($sformatf("%s: %0d beats, expected 4", where, beats));
          if (shared && !(state == ST_S && ack)) fail($sformatf("%s: shared ReadShared granted %0d ack %0d, expected S ack 1", where, state, ack));
          if (!shared && !(state == ST_E && !ack)) fail($sformatf("%s: private ReadShared granted %0d ack %0d, expected E ack 0", where, state, ack));
        end
        OP_READ_UNIQUE: begin
          if (beats != 4) fail($sformatf("%s: %0d beats, expected 4", where, beats));
          if (state != ST_E) fail($sformatf("%s: ReadUnique granted %0d, expected E", where, state));
          if (ack != shared) fail($sformatf("%s: ReadUnique ack %0d, expected %0d", where, ack, shared));
        end
        OP_CLEAN_UNIQUE: begin
          if (beats != 1) fail($sformatf("%s: %0d beats, expected 1", where, beats));
          if (held_shared) begin
            if (state != ST_E) fail($sformatf("%s: CleanUnique from a listed holder granted %0d, expected E", where, state));
            if (ack != shared) fail($sformatf("%s: CleanUnique ack %0d, expected %0d", where, ack, shared));
          end else if (state != ST_I) begin
            fail($sformatf("%s: CleanUnique after losing the line granted %0d, expected I", where, state));
          end
        end
        default: begin
          if (beats != 1) fail($sformatf("%s: %0d beats, expected 1", where, beats));
          if (state != ST_I) fail($sformatf("%s: granted %0d, expected I", where, state));
          if (ack) fail($sformatf("%s: rsp_ack set on a response that grants no line", where));
        end
      endcase
    endfunction

  endclass

endpackage
