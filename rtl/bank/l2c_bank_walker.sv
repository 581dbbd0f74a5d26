// ---------------------------------------------------------------
// l2c_bank_walker.sv  Set walker after mask and range changes
// ---------------------------------------------------------------

module l2c_bank_walker
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // configuration
  input  logic           cfg_walk_start,
  input  logic [31:0]    cfg_way_mask,
  input  logic [79:0]    cfg_range_base,
  input  logic [79:0]    cfg_range_limit,
  input  logic [3:0]     cfg_range_en,
  output logic           walk_busy,

  // issue loop
  output logic           walk_request,
  output logic           walk_evict,
  output logic [31:8]    walk_line,
  output logic [2:0]     walk_way,
  input  logic           granted,

  // decision stage
  input  logic           walk_result,
  input  logic           walk_retry,
  input  way_entry_t     row [8]
);

  localparam logic [2:0] WS_IDLE       = 3'd0;
  localparam logic [2:0] WS_SCAN       = 3'd1;
  localparam logic [2:0] WS_SCAN_WAIT  = 3'd2;
  localparam logic [2:0] WS_CHECK      = 3'd3;
  localparam logic [2:0] WS_EVICT      = 3'd4;
  localparam logic [2:0] WS_EVICT_WAIT = 3'd5;

  logic [2:0] state;
  logic [5:0] set;
  logic [2:0] way;
  logic       rescan;
  logic       in_flight;
  logic       restart;
  way_entry_t snapshot [8];

  // ---------------------------------------------------------------
  // Way check
  // ---------------------------------------------------------------

  way_entry_t checked;
  logic       checked_in_range;
  logic [7:0] shared_ways;
  logic [7:0] owner_ways;
  logic       misplaced;

  assign checked     = snapshot[way];
  assign shared_ways = ~(cfg_way_mask[7:0] | cfg_way_mask[15:8] | cfg_way_mask[23:16] | cfg_way_mask[31:24]);
  assign owner_ways  = cfg_way_mask[8*checked.owner +: 8];

  l2c_bank_range_check u_range (
    .address      ({checked.tag, set[5:4]}),
    .range_base   (cfg_range_base),
    .range_limit  (cfg_range_limit),
    .range_enable (cfg_range_en),
    .in_range     (checked_in_range)
  );

  always_comb begin
    if (checked.shared) begin
      misplaced = !shared_ways[way] || !checked_in_range;
    end else begin
      misplaced = !owner_ways[way] || checked_in_range;
    end
  end

  // ---------------------------------------------------------------
  // Walk sequence
  // ---------------------------------------------------------------

  logic last_way;
  logic result_due;
  logic retry;
  logic evict_now;
  logic wait_pending;
  logic advance;

  assign last_way     = (way == 3'd7);
  assign retry        = walk_result && walk_retry;
  assign result_due   = (in_flight && !walk_result) || granted;
  assign evict_now    = (state == WS_CHECK) && (checked.state != ST_I) && !checked.fill_pending && misplaced;
  assign wait_pending = (state == WS_CHECK) && checked.fill_pending && misplaced;
  assign advance      = ((state == WS_CHECK) && !evict_now)
                        || ((state == WS_EVICT_WAIT) && walk_result && !restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= WS_IDLE;
      set       <= '0;
      way       <= '0;
      rescan    <= 1'b0;
      in_flight <= 1'b0;
      restart   <= 1'b0;
      walk_busy <= 1'b0;
    end else begin
      if (granted) begin
        in_flight <= 1'b1;
      end else if (walk_result) begin
        in_flight <= 1'b0;
      end

      if (cfg_walk_start) begin
        // A lookup in flight is let finish and its result dropped.
        walk_busy <= 1'b1;
        set       <= '0;
        restart   <= result_due;
        state     <= result_due ? WS_SCAN_WAIT : WS_SCAN;
      end else if (advance) begin
        // A line that is filling or held elsewhere is seen again on a rescan of the set.
        if (!last_way) begin
          way    <= way + 3'd1;
          state  <= WS_CHECK;
          rescan <= rescan || wait_pending || retry;
        end else if (rescan || wait_pending || retry) begin
          state <= WS_SCAN;
        end else if (set == 6'd63) begin
          state     <= WS_IDLE;
          walk_busy <= 1'b0;
        end else begin
          set   <= set + 6'd1;
          state <= WS_SCAN;
        end
      end else begin
        case (state)
          WS_SCAN: begin
            if (granted) begin
              state <= WS_SCAN_WAIT;
            end
          end

          WS_SCAN_WAIT: begin
            if (walk_result) begin
              restart <= 1'b0;
              if (restart || retry) begin
                state <= WS_SCAN;
              end else begin
                way    <= '0;
                rescan <= 1'b0;
                state  <= WS_CHECK;
              end
            end
          end

          WS_CHECK: begin
            state <= WS_EVICT;
          end

          WS_EVICT: begin
            if (granted) begin
              state <= WS_EVICT_WAIT;
            end
          end

          WS_EVICT_WAIT: begin
            if (walk_result) begin
              restart <= 1'b0;
              state   <= WS_SCAN;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_result && (state == WS_SCAN_WAIT) && !walk_retry) begin
      snapshot <= row;
    end
  end

  // ---------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------

  assign walk_request = (state == WS_SCAN) || (state == WS_EVICT);
  assign walk_evict   = (state == WS_EVICT);
  assign walk_way     = way;

  always_comb begin
    walk_line       = '0;
    walk_line[13:8] = set;
    if (state == WS_EVICT) begin
      walk_line[31:14] = checked.tag;
    end
  end

endmodule
