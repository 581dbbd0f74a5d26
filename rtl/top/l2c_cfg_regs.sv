// ---------------------------------------------------------------
// l2c_cfg_regs.sv  Configuration and error registers, clk side
// ---------------------------------------------------------------

module l2c_cfg_regs
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                system_ready,

  // bridge request from the pclk side
  input  logic                request,
  input  logic                request_write,
  input  logic [11:2]         request_addr,
  input  logic [31:0]         request_wdata,
  output logic                acknowledge,
  output logic [31:0]         response_rdata,
  output logic                response_error,

  // configuration toward the banks
  output logic [31:0]         cfg_way_mask,
  output logic [79:0]         cfg_range_base,
  output logic [79:0]         cfg_range_limit,
  output logic [3:0]          cfg_range_en,
  output logic                cfg_walk_start,
  input  logic [3:0]          walk_busy,

  // error injection
  output logic [1:0]          inject_data,
  output logic [1:0]          inject_tag,
  output logic [1:0]          inject_filter,
  output logic [1:0]          inject_bank,
  input  logic [3:0]          inject_data_done,
  input  logic [3:0]          inject_tag_done,
  input  logic                inject_filter_done,

  // error reports of the banks, the filter and the write responses
  input  logic [3:0]          bank_err_valid,
  input  logic [3:0][2:0]     bank_err_kind,
  input  logic [3:0]          bank_err_no_requester,
  input  logic [3:0][31:6]    bank_err_addr,
  input  logic                filter_err_valid,
  input  logic                filter_err_uncorrectable,
  input  logic [1:0]          filter_err_bank,
  input  logic [31:6]         filter_err_addr,
  input  logic                write_err_valid,
  input  logic [31:6]         write_err_addr,

  output logic                err_irq
);

  localparam logic [31:0] DESIGN_ID      = 32'h4C32_0001;
  localparam logic [31:0] WAY_MASK_RESET = 32'hC030_0C03;

  // word offsets
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_WAY_MASK    = 10'h004;
  localparam logic [9:0] ADDR_RANGE_FIRST = 10'h008;
  localparam logic [9:0] ADDR_RANGE_LAST  = 10'h00F;
  localparam logic [9:0] ADDR_WALK_STATUS = 10'h010;
  localparam logic [9:0] ADDR_ERR_STATUS  = 10'h014;
  localparam logic [9:0] ADDR_ERR_COUNT   = 10'h015;
  localparam logic [9:0] ADDR_ERR_INFO    = 10'h016;
  localparam logic [9:0] ADDR_ERR_ADDR    = 10'h017;
  localparam logic [9:0] ADDR_ERR_INJECT  = 10'h018;

  // Walk status is held busy this long after a start, until the banks' own
  // busy flags have come back through the strip.
  localparam logic [4:0] WALK_SETTLE = 5'd16;

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  logic [31:0]      way_mask;
  logic [3:0][19:0] range_base;
  logic [3:0][19:0] range_limit;
  logic [3:0]       range_en;
  logic [1:0]       err_status;
  logic [15:0]      err_count_corrected;
  logic [15:0]      err_count_uncorrectable;
  logic [2:0]       err_info_source;
  logic [1:0]       err_info_bank;
  logic             err_info_no_requester;
  logic             err_info_write;
  logic [31:6]      err_addr;
  logic [7:0]       err_inject;
  logic [4:0]       walk_settle;

  // ---------------------------------------------------------------
  // Bridge request
  // ---------------------------------------------------------------

  logic        request_sync;
  logic        capture;
  logic        captured;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        take;
  logic        take_write;
  logic        take_read;

  l2c_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The held request is copied into this clock domain when first seen and
  // decoded a cycle later, so no decode path starts at the pclk side.
  assign capture = request_sync && !acknowledge && !captured;

  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= request_write;
      held_addr  <= request_addr;
      held_wdata <= request_wdata;
    end
  end

  // Take a request only when it completes at once. One that falls before is dropped.
  assign take       = captured && request_sync && system_ready;
  assign take_write = take && held_write;
  assign take_read  = take && !held_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (take || !request_sync) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Configuration rules
  // ---------------------------------------------------------------

  logic [9:0] word;
  logic [1:0] range_index;
  logic       range_limit_select;
  logic       write_mask;
  logic       write_range;
  logic       write_status;
  logic       write_inject;
  logic [7:0] shared_now;
  logic [7:0] shared_new;
  logic       masks_nonzero;
  logic       legal;
  logic       accept_config;

  assign word               = held_addr;
  assign range_index        = word[2:1];
  assign range_limit_select = word[0];
  assign write_mask         = take_write && (word == ADDR_WAY_MASK);
  assign write_range        = take_write && (word >= ADDR_RANGE_FIRST) && (word <= ADDR_RANGE_LAST);
  assign write_status       = take_write && (word == ADDR_ERR_STATUS);
  assign write_inject       = take_write && (word == ADDR_ERR_INJECT);

  assign shared_now    = ~(way_mask[7:0] | way_mask[15:8] | way_mask[23:16] | way_mask[31:24]);
  assign shared_new    = ~(held_wdata[7:0] | held_wdata[15:8] | held_wdata[23:16] | held_wdata[31:24]);
  assign masks_nonzero = (held_wdata[7:0] != 8'd0) && (held_wdata[15:8] != 8'd0) && (held_wdata[23:16] != 8'd0) && (held_wdata[31:24] != 8'd0);

  always_comb begin
    legal = 1'b1;
    if (write_mask) begin
      legal = masks_nonzero && ((range_en == 4'd0) || (shared_new != 8'd0));
    end
    if (write_range && !range_limit_select && held_wdata[0]) begin
      legal = (shared_now != 8'd0);
    end
  end

  assign accept_config = (write_mask || write_range) && legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_mask <= WAY_MASK_RESET;
      range_en <= 4'd0;
      for (int range = 0; range < 4; range++) begin
        range_base[range]  <= 20'd0;
        range_limit[range] <= 20'd0;
      end
    end else if (accept_config) begin
      if (write_mask) begin
        way_mask <= held_wdata;
      end else if (range_limit_select) begin
        range_limit[range_index] <= held_wdata[31:12];
      end else begin
        range_base[range_index] <= held_wdata[31:12];
        range_en[range_index]   <= held_wdata[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_walk_start <= 1'b0;
      walk_settle    <= 5'd0;
    end else begin
      cfg_walk_start <= accept_config;
      if (accept_config) begin
        walk_settle <= WALK_SETTLE;
      end else if (walk_settle != 5'd0) begin
        walk_settle <= walk_settle - 5'd1;
      end
    end
  end

  assign cfg_way_mask    = way_mask;
  assign cfg_range_base  = range_base;
  assign cfg_range_limit = range_limit;
  assign cfg_range_en    = range_en;

  // ---------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------

  logic [3:0]  walk_status_bank;
  logic [31:0] read_value;

  assign walk_status_bank = walk_busy | {4{walk_settle != 5'd0}};

  always_comb begin
    read_value = 32'd0;
    if ((word >= ADDR_RANGE_FIRST) && (word <= ADDR_RANGE_LAST)) begin
      if (range_limit_select) begin
        read_value = {range_limit[range_index], 12'd0};
      end else begin
        read_value = {range_base[range_index], 11'd0, range_en[range_index]};
      end
    end
    case (word)
      ADDR_ID:          read_value = DESIGN_ID;
      ADDR_WAY_MASK:    read_value = way_mask;
      ADDR_WALK_STATUS: read_value = {24'd0, walk_status_bank, 3'd0, (walk_status_bank != 4'd0)};
      ADDR_ERR_STATUS:  read_value = {30'd0, err_status};
      ADDR_ERR_COUNT:   read_value = {err_count_uncorrectable, err_count_corrected};
      ADDR_ERR_INFO:    read_value = {22'd0, err_info_write, err_info_no_requester, 2'd0, err_info_bank, 1'b0, err_info_source};
      ADDR_ERR_ADDR:    read_value = {err_addr, 6'd0};
      ADDR_ERR_INJECT:  read_value = {24'd0, (arm_wait != 3'd0) ? inject_next : err_inject};
      default:          read_value = read_value;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The response changes only as acknowledge rises and is kept through
  // rst_n, so it is stable whenever the pclk side takes it.
  always_ff @(posedge clk) begin
    if (take) begin
      response_error <= take_write && !legal;
      response_rdata <= take_read ? read_value : 32'd0;
    end
  end

  // ---------------------------------------------------------------
  // Error injection, each field cleared once used
  // ---------------------------------------------------------------

  // A write clears the error fields and loads them ARM_DELAY cycles later.
  // Every use of the previous value has then reported done, which is
  // ignored meanwhile, and each bank's and the filter's lock has seen the
  // fields at zero, so the new value always arms. The value is loaded
  // before the write's APB transfer completes.
  localparam int ARM_DELAY = 7;

  logic [7:0] inject_next;
  logic [2:0] arm_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_inject <= 8'd0;
      arm_wait   <= 3'd0;
    end else if (write_inject) begin
      err_inject[5:0] <= 6'd0;
      arm_wait        <= 3'(ARM_DELAY);
    end else if (arm_wait != 3'd0) begin
      arm_wait <= arm_wait - 3'd1;
      if (arm_wait == 3'd1) begin
        err_inject <= inject_next;
      end
    end else begin
      if (inject_data_done != 4'd0) begin
        err_inject[1:0] <= 2'd0;
      end
      if (inject_tag_done != 4'd0) begin
        err_inject[3:2] <= 2'd0;
      end
      if (inject_filter_done) begin
        err_inject[5:4] <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_inject) begin
      inject_next <= held_wdata[7:0];
    end
  end

  assign inject_data   = err_inject[1:0];
  assign inject_tag    = err_inject[3:2];
  assign inject_filter = err_inject[5:4];
  assign inject_bank   = err_inject[7:6];

  // ---------------------------------------------------------------
  // Error log: reports counted and selected, then logged
  // ---------------------------------------------------------------

  logic [4:0]  source_corrected;
  logic [5:0]  source_uncorrectable;
  logic [2:0]  count_corrected;
  logic [2:0]  count_uncorrectable;
  logic [2:0]  pick_source;
  logic [1:0]  pick_bank;
  logic        pick_no_requester;
  logic        pick_write;
  logic [31:6] pick_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      source_corrected[bank]     = bank_err_valid[bank] && !bank_err_kind[bank][0];
      source_uncorrectable[bank] = bank_err_valid[bank] && bank_err_kind[bank][0];
    end
    source_corrected[4]     = filter_err_valid && !filter_err_uncorrectable;
    source_uncorrectable[4] = filter_err_valid && filter_err_uncorrectable;
    source_uncorrectable[5] = write_err_valid;
  end

  always_comb begin
    count_corrected     = 3'd0;
    count_uncorrectable = 3'd0;
    for (int source = 0; source < 5; source++) begin
      count_corrected = count_corrected + 3'(source_corrected[source]);
    end
    for (int source = 0; source < 6; source++) begin
      count_uncorrectable = count_uncorrectable + 3'(source_uncorrectable[source]);
    end
  end

  // When several uncorrectable errors come in one cycle, the lowest bank
  // wins, then the write response, then the filter.
  always_comb begin
    pick_source       = ERR_FLT_UNCORR;
    pick_bank         = filter_err_bank;
    pick_no_requester = 1'b0;
    pick_write        = 1'b0;
    pick_addr         = filter_err_addr;
    if (write_err_valid) begin
      pick_source       = ERR_DATA_UNCORR;
      pick_bank         = write_err_addr[7:6];
      pick_no_requester = 1'b1;
      pick_write        = 1'b1;
      pick_addr         = write_err_addr;
    end
    for (int bank = 3; bank >= 0; bank--) begin
      if (source_uncorrectable[bank]) begin
        pick_source       = bank_err_kind[bank];
        pick_bank         = 2'(bank);
        pick_no_requester = bank_err_no_requester[bank];
        pick_write        = 1'b0;
        pick_addr         = bank_err_addr[bank];
      end
    end
  end

  logic [2:0]  log_corrected;
  logic [2:0]  log_uncorrectable;
  logic [2:0]  log_source;
  logic [1:0]  log_bank;
  logic        log_no_requester;
  logic        log_write;
  logic [31:6] log_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_corrected     <= 3'd0;
      log_uncorrectable <= 3'd0;
    end else begin
      log_corrected     <= count_corrected;
      log_uncorrectable <= count_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    log_source       <= pick_source;
    log_bank         <= pick_bank;
    log_no_requester <= pick_no_requester;
    log_write        <= pick_write;
    log_addr         <= pick_addr;
  end

  logic [16:0] sum_corrected;
  logic [16:0] sum_uncorrectable;

  assign sum_corrected     = {1'b0, err_count_corrected} + 17'(log_corrected);
  assign sum_uncorrectable = {1'b0, err_count_uncorrectable} + 17'(log_uncorrectable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_corrected     <= 16'd0;
      err_count_uncorrectable <= 16'd0;
      err_status              <= 2'd0;
      err_info_source         <= 3'd0;
      err_info_bank           <= 2'd0;
      err_info_no_requester   <= 1'b0;
      err_info_write          <= 1'b0;
      err_addr                <= '0;
      err_irq                 <= 1'b0;
    end else begin
      err_count_corrected     <= sum_corrected[16] ? 16'hFFFF : sum_corrected[15:0];
      err_count_uncorrectable <= sum_uncorrectable[16] ? 16'hFFFF : sum_uncorrectable[15:0];
      err_status[0]           <= (log_uncorrectable != 3'd0) || (err_status[0] && !(write_status && held_wdata[0]));
      err_status[1]           <= (log_corrected != 3'd0) || (err_status[1] && !(write_status && held_wdata[1]));
      err_irq                 <= err_status[0];
      if (log_uncorrectable != 3'd0) begin
        err_info_source       <= log_source;
        err_info_bank         <= log_bank;
        err_info_no_requester <= log_no_requester;
        err_info_write        <= log_write;
        err_addr              <= log_addr;
      end
    end
  end

endmodule
