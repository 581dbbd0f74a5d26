// ---------------------------------------------------------------
// l2c_south_strip.sv  Shared pipelined buses between hub and banks
// ---------------------------------------------------------------

module l2c_south_strip (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ---------------------------------------------------------------
  // Bank side
  // ---------------------------------------------------------------

  input  logic [3:0]          bank_mem_rd_valid,
  input  logic [3:0][31:6]    bank_mem_rd_addr,
  input  logic [3:0][3:0]     bank_mem_rd_entry,
  output logic [3:0]          bank_mem_rd_credit,
  input  logic [3:0]          bank_mem_wr_valid,
  input  logic [3:0][31:6]    bank_mem_wr_addr,
  input  logic [3:0][127:0]   bank_mem_wr_data,
  input  logic [3:0]          bank_mem_wr_last,
  output logic [3:0]          bank_mem_wr_credit,
  output logic [3:0]          bank_fill_valid,
  output logic [3:0][3:0]     bank_fill_entry,
  output logic [3:0][127:0]   bank_fill_data,
  output logic [3:0]          bank_fill_err,
  input  logic [3:0]          bank_flt_valid,
  input  logic [3:0][43:0]    bank_flt_request,
  output logic [3:0]          bank_flt_credit,
  output logic [3:0]          bank_fltr_valid,
  output logic [3:0][3:0]     bank_fltr_entry,
  output logic [3:0][3:0]     bank_fltr_presence,
  output logic [3:0][1:0]     bank_fltr_owner,
  output logic [3:0]          bank_fltr_owner_valid,
  output logic [3:0][3:0]     bank_fltr_snooped,
  output logic [3:0]          bank_fltr_err,
  output logic [3:0][31:0]    bank_cfg_way_mask,
  output logic [3:0][79:0]    bank_cfg_range_base,
  output logic [3:0][79:0]    bank_cfg_range_limit,
  output logic [3:0][3:0]     bank_cfg_range_en,
  output logic [3:0]          bank_cfg_walk_start,
  input  logic [3:0]          bank_walk_busy,
  output logic [3:0][1:0]     bank_cfg_inject_data,
  output logic [3:0][1:0]     bank_cfg_inject_tag,
  input  logic [3:0]          bank_inject_data_done,
  input  logic [3:0]          bank_inject_tag_done,
  input  logic [3:0]          bank_err_valid,
  input  logic [3:0][2:0]     bank_err_kind,
  input  logic [3:0]          bank_err_no_requester,
  input  logic [3:0][31:6]    bank_err_addr,
  input  logic [3:0]          bank_init_done,

  // ---------------------------------------------------------------
  // Hub side
  // ---------------------------------------------------------------

  output logic [3:0]          hub_mem_rd_valid,
  output logic [3:0][31:6]    hub_mem_rd_addr,
  output logic [3:0][3:0]     hub_mem_rd_entry,
  input  logic [3:0]          hub_mem_rd_credit,
  output logic                hub_wr_valid,
  output logic [1:0]          hub_wr_bank,
  output logic [31:6]         hub_wr_addr,
  output logic [127:0]        hub_wr_data,
  input  logic [3:0]          hub_line_credit,
  input  logic [3:0]          hub_fill_valid,
  input  logic [3:0]          hub_fill_entry,
  input  logic [127:0]        hub_fill_data,
  input  logic                hub_fill_err,
  output logic [3:0]          hub_flt_valid,
  output logic [3:0][43:0]    hub_flt_request,
  input  logic [3:0]          hub_flt_credit,
  input  logic [3:0]          hub_fltr_valid,
  input  logic [3:0]          hub_fltr_entry,
  input  logic [3:0]          hub_fltr_presence,
  input  logic [1:0]          hub_fltr_owner,
  input  logic                hub_fltr_owner_valid,
  input  logic [3:0]          hub_fltr_snooped,
  input  logic                hub_fltr_err,
  input  logic [31:0]         hub_cfg_way_mask,
  input  logic [79:0]         hub_cfg_range_base,
  input  logic [79:0]         hub_cfg_range_limit,
  input  logic [3:0]          hub_cfg_range_en,
  input  logic                hub_cfg_walk_start,
  output logic [3:0]          hub_walk_busy,
  input  logic [1:0]          hub_inject_data,
  input  logic [1:0]          hub_inject_tag,
  input  logic [1:0]          hub_inject_bank,
  output logic [3:0]          hub_inject_data_done,
  output logic [3:0]          hub_inject_tag_done,
  output logic [3:0]          hub_err_valid,
  output logic [3:0][2:0]     hub_err_kind,
  output logic [3:0]          hub_err_no_requester,
  output logic [3:0][31:6]    hub_err_addr,
  output logic [3:0]          hub_init_done
);

  // ---------------------------------------------------------------
  // Placement
  // ---------------------------------------------------------------

  // The hub's east edge is at x = 78 um and the banks' south-edge centres
  // are near x = 230, 545, 860 and 1,180 um. A repeated wire covers about
  // 600 um a cycle, so banks 0 and 1 are wired straight to the hub and
  // banks 2 and 3 go through one relay placed near x = 620 um. The relay
  // holds one register stage of every bus in both directions.
  localparam int RELAYED [4] = '{0, 0, 1, 1};

  // ---------------------------------------------------------------
  // Broadcast buses, hub to banks
  // ---------------------------------------------------------------

  // The hub drives all of these from registers. Fill and filter-result
  // valids are one-hot by bank, at most one beat and one result a cycle.
  logic        relay_walk_start;
  logic [1:0]  relay_inject_data;
  logic [1:0]  relay_inject_tag;
  logic [1:0]  relay_inject_bank;
  logic [31:0] relay_way_mask;
  logic [79:0] relay_range_base;
  logic [79:0] relay_range_limit;
  logic [3:0]  relay_range_en;
  logic [3:2]  relay_fill_valid;
  logic [3:0]  relay_fill_entry;
  logic [127:0] relay_fill_data;
  logic        relay_fill_err;
  logic [3:2]  relay_fltr_valid;
  logic [15:0] relay_fltr_result;
  logic [15:0] hub_fltr_result;

  assign hub_fltr_result = {hub_fltr_err, hub_fltr_snooped, hub_fltr_owner_valid, hub_fltr_owner, hub_fltr_presence, hub_fltr_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_walk_start  <= 1'b0;
      relay_inject_data <= 2'd0;
      relay_inject_tag  <= 2'd0;
      relay_fill_valid  <= 2'd0;
      relay_fltr_valid  <= 2'd0;
    end else begin
      relay_walk_start  <= hub_cfg_walk_start;
      relay_inject_data <= hub_inject_data;
      relay_inject_tag  <= hub_inject_tag;
      relay_fill_valid  <= hub_fill_valid[3:2];
      relay_fltr_valid  <= hub_fltr_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    relay_inject_bank <= hub_inject_bank;
    relay_way_mask    <= hub_cfg_way_mask;
    relay_range_base  <= hub_cfg_range_base;
    relay_range_limit <= hub_cfg_range_limit;
    relay_range_en    <= hub_cfg_range_en;
    relay_fill_entry  <= hub_fill_entry;
    relay_fill_data   <= hub_fill_data;
    relay_fill_err    <= hub_fill_err;
    relay_fltr_result <= hub_fltr_result;
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hub_fill_valid));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hub_fltr_valid));

  for (genvar bank = 0; bank < 4; bank++) begin : g_broadcast
    logic [1:0]  inject_bank;
    logic [1:0]  inject_data;
    logic [1:0]  inject_tag;
    logic [15:0] fltr_result;

    if (RELAYED[bank] != 0) begin : g_relayed
      assign bank_cfg_way_mask[bank]    = relay_way_mask;
      assign bank_cfg_range_base[bank]  = relay_range_base;
      assign bank_cfg_range_limit[bank] = relay_range_limit;
      assign bank_cfg_range_en[bank]    = relay_range_en;
      assign bank_cfg_walk_start[bank]  = relay_walk_start;
      assign inject_bank                = relay_inject_bank;
      assign inject_data                = relay_inject_data;
      assign inject_tag                 = relay_inject_tag;
      assign bank_fill_valid[bank]      = relay_fill_valid[bank];
      assign bank_fill_entry[bank]      = relay_fill_entry;
      assign bank_fill_data[bank]       = relay_fill_data;
      assign bank_fill_err[bank]        = relay_fill_err;
      assign bank_fltr_valid[bank]      = relay_fltr_valid[bank];
      assign fltr_result                = relay_fltr_result;
    end else begin : g_wired
      assign bank_cfg_way_mask[bank]    = hub_cfg_way_mask;
      assign bank_cfg_range_base[bank]  = hub_cfg_range_base;
      assign bank_cfg_range_limit[bank] = hub_cfg_range_limit;
      assign bank_cfg_range_en[bank]    = hub_cfg_range_en;
      assign bank_cfg_walk_start[bank]  = hub_cfg_walk_start;
      assign inject_bank                = hub_inject_bank;
      assign inject_data                = hub_inject_data;
      assign inject_tag                 = hub_inject_tag;
      assign bank_fill_valid[bank]      = hub_fill_valid[bank];
      assign bank_fill_entry[bank]      = hub_fill_entry;
      assign bank_fill_data[bank]       = hub_fill_data;
      assign bank_fill_err[bank]        = hub_fill_err;
      assign bank_fltr_valid[bank]      = hub_fltr_valid[bank];
      assign fltr_result                = hub_fltr_result;
    end

    // Armed injection is static until the bank reports it used, so the
    // decode ahead of the bank's input register is not a timing path.
    assign bank_cfg_inject_data[bank] = (inject_bank == 2'(bank)) ? inject_data : 2'd0;
    assign bank_cfg_inject_tag[bank]  = (inject_bank == 2'(bank)) ? inject_tag : 2'd0;

    assign {
      bank_fltr_err[bank],
      bank_fltr_snooped[bank],
      bank_fltr_owner_valid[bank],
      bank_fltr_owner[bank],
      bank_fltr_presence[bank],
      bank_fltr_entry[bank]
    } = fltr_result;
  end

  // ---------------------------------------------------------------
  // Chains, banks to hub
  // ---------------------------------------------------------------

  // Each chain is an OR bus with two register stages: the relay, which
  // banks 2 and 3 feed, and the hub end, which the relay and banks 0 and 1
  // feed. A station drives zero outside its slot. Bank b's flit passes
  // DEPTH[b] stages, and the station inserts in phase b - DEPTH[b], so it
  // reaches the hub end in phase b and never meets another bank's flit.
  localparam int DEPTH [4] = '{1, 1, 2, 2};

  logic [3:0]          wr_insert;
  logic [3:0][153:0]   wr_payload;
  logic [3:0]          flt_insert;
  logic [3:0][43:0]    flt_payload;
  logic [3:0]          rd_insert;
  logic [3:0][29:0]    rd_payload;
  logic [3:0]          err_insert;
  logic [3:0][29:0]    err_payload;

  // one pulse a freed writeback line, from the point-to-point credits below
  logic [3:0]          line_credit;

  for (genvar bank = 0; bank < 4; bank++) begin : g_station
    l2c_strip_station #(
      .SLOT (2'(bank - DEPTH[bank]))
    ) u_station (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .bank_mem_wr_valid   (bank_mem_wr_valid[bank]),
      .bank_mem_wr_addr    (bank_mem_wr_addr[bank]),
      .bank_mem_wr_data    (bank_mem_wr_data[bank]),
      .bank_mem_wr_last    (bank_mem_wr_last[bank]),
      .bank_mem_wr_credit  (bank_mem_wr_credit[bank]),
      .bank_flt_valid      (bank_flt_valid[bank]),
      .bank_flt_payload    (bank_flt_request[bank]),
      .bank_mem_rd_valid   (bank_mem_rd_valid[bank]),
      .bank_mem_rd_payload ({bank_mem_rd_entry[bank], bank_mem_rd_addr[bank]}),
      .bank_err_valid      (bank_err_valid[bank]),
      .bank_err_payload    ({bank_err_addr[bank], bank_err_no_requester[bank], bank_err_kind[bank]}),
      .line_credit         (line_credit[bank]),
      .wr_insert           (wr_insert[bank]),
      .wr_payload          (wr_payload[bank]),
      .flt_insert          (flt_insert[bank]),
      .flt_payload         (flt_payload[bank]),
      .rd_insert           (rd_insert[bank]),
      .rd_payload          (rd_payload[bank]),
      .err_insert          (err_insert[bank]),
      .err_payload         (err_payload[bank])
    );
  end

  // relay stage, fed by banks 2 and 3
  logic         relay_wr_valid;
  logic [153:0] relay_wr_payload;
  logic         relay_flt_valid;
  logic [43:0]  relay_flt_payload;
  logic         relay_rd_valid;
  logic [29:0]  relay_rd_payload;
  logic         relay_err_valid;
  logic [29:0]  relay_err_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_wr_valid  <= 1'b0;
      relay_flt_valid <= 1'b0;
      relay_rd_valid  <= 1'b0;
      relay_err_valid <= 1'b0;
    end else begin
      relay_wr_valid  <= wr_insert[2] || wr_insert[3];
      relay_flt_valid <= flt_insert[2] || flt_insert[3];
      relay_rd_valid  <= rd_insert[2] || rd_insert[3];
      relay_err_valid <= err_insert[2] || err_insert[3];
    end
  end

  // The payload stages load every cycle, so an idle cycle leaves zero in
  // them, and they need no reset: the reset holds every station idle.
  always_ff @(posedge clk) begin
    relay_wr_payload  <= wr_payload[2] | wr_payload[3];
    relay_flt_payload <= flt_payload[2] | flt_payload[3];
    relay_rd_payload  <= rd_payload[2] | rd_payload[3];
    relay_err_payload <= err_payload[2] | err_payload[3];
  end

  // hub end stage, fed by the relay and banks 0 and 1
  logic         end_wr_valid;
  logic [153:0] end_wr_payload;
  logic         end_flt_valid;
  logic [43:0]  end_flt_payload;
  logic         end_rd_valid;
  logic [29:0]  end_rd_payload;
  logic         end_err_valid;
  logic [29:0]  end_err_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_wr_valid  <= 1'b0;
      end_flt_valid <= 1'b0;
      end_rd_valid  <= 1'b0;
      end_err_valid <= 1'b0;
    end else begin
      end_wr_valid  <= relay_wr_valid || wr_insert[0] || wr_insert[1];
      end_flt_valid <= relay_flt_valid || flt_insert[0] || flt_insert[1];
      end_rd_valid  <= relay_rd_valid || rd_insert[0] || rd_insert[1];
      end_err_valid <= relay_err_valid || err_insert[0] || err_insert[1];
    end
  end

  always_ff @(posedge clk) begin
    end_wr_payload  <= relay_wr_payload | wr_payload[0] | wr_payload[1];
    end_flt_payload <= relay_flt_payload | flt_payload[0] | flt_payload[1];
    end_rd_payload  <= relay_rd_payload | rd_payload[0] | rd_payload[1];
    end_err_payload <= relay_err_payload | err_payload[0] | err_payload[1];
  end

  // collisions on each bus segment
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({wr_insert[3], wr_insert[2]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({flt_insert[3], flt_insert[2]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({rd_insert[3], rd_insert[2]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({err_insert[3], err_insert[2]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({relay_wr_valid, wr_insert[1], wr_insert[0]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({relay_flt_valid, flt_insert[1], flt_insert[0]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({relay_rd_valid, rd_insert[1], rd_insert[0]}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({relay_err_valid, err_insert[1], err_insert[0]}));

  // ---------------------------------------------------------------
  // Hub end of the chains
  // ---------------------------------------------------------------

  // The hub counts in step with the stations and reads bank b in phase b.
  logic [1:0] hub_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_phase <= 2'd0;
    end else begin
      hub_phase <= hub_phase + 2'd1;
    end
  end

  assign hub_wr_valid = end_wr_valid;
  assign hub_wr_bank  = hub_phase;
  assign {hub_wr_addr, hub_wr_data} = end_wr_payload;

  for (genvar bank = 0; bank < 4; bank++) begin : g_hub_end
    logic from_bank;

    assign from_bank = (hub_phase == 2'(bank));

    assign hub_flt_valid[bank]    = end_flt_valid && from_bank;
    assign hub_flt_request[bank]  = end_flt_payload;
    assign hub_mem_rd_valid[bank] = end_rd_valid && from_bank;
    assign {hub_mem_rd_entry[bank], hub_mem_rd_addr[bank]} = end_rd_payload;
    assign hub_err_valid[bank]    = end_err_valid && from_bank;
    assign {hub_err_addr[bank], hub_err_no_requester[bank], hub_err_kind[bank]} = end_err_payload;
  end

  // ---------------------------------------------------------------
  // Point-to-point signals
  // ---------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_direct
    logic [3:0] status_out;
    logic [2:0] credit_out;
    logic       unused_status_data;

    l2c_pipe #(
      .CONTROL_WIDTH (4),
      .DATA_WIDTH    (1),
      .STAGES        (1 + RELAYED[bank])
    ) u_status_pipe (
      .clk         (clk),
      .rst_n       (rst_n),
      .control_in  ({bank_walk_busy[bank], bank_inject_data_done[bank], bank_inject_tag_done[bank], bank_init_done[bank]}),
      .data_in     (1'b0),
      .control_out (status_out),
      .data_out    (unused_status_data)
    );

    assign {hub_walk_busy[bank], hub_inject_data_done[bank], hub_inject_tag_done[bank], hub_init_done[bank]} = status_out;

    // Credits leave the hub's registers, so only banks 2 and 3 need a relay.
    if (RELAYED[bank] != 0) begin : g_relayed
      logic unused_credit_data;

      l2c_pipe #(
        .CONTROL_WIDTH (3),
        .DATA_WIDTH    (1),
        .STAGES        (1)
      ) u_credit_pipe (
        .clk         (clk),
        .rst_n       (rst_n),
        .control_in  ({hub_mem_rd_credit[bank], hub_line_credit[bank], hub_flt_credit[bank]}),
        .data_in     (1'b0),
        .control_out (credit_out),
        .data_out    (unused_credit_data)
      );
    end else begin : g_wired
      assign credit_out = {hub_mem_rd_credit[bank], hub_line_credit[bank], hub_flt_credit[bank]};
    end

    assign {bank_mem_rd_credit[bank], line_credit[bank], bank_flt_credit[bank]} = credit_out;
  end

endmodule
