// ---------------------------------------------------------------
// l2c.sv  Sousse-L2C top level
// ---------------------------------------------------------------

module l2c (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           scan_en,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out,
  output logic           err_irq,
  input  logic           core0_req_valid,
  output logic           core0_req_ready,
  input  logic [2:0]     core0_req_op,
  input  logic [3:0]     core0_req_id,
  input  logic [31:6]    core0_req_addr,
  input  logic [127:0]   core0_req_data,
  input  logic           core0_req_last,
  output logic           core0_rsp_valid,
  input  logic           core0_rsp_ready,
  output logic [3:0]     core0_rsp_id,
  output logic           core0_rsp_err,
  output logic [2:0]     core0_rsp_state,
  output logic           core0_rsp_ack,
  output logic [127:0]   core0_rsp_data,
  output logic           core0_rsp_last,
  output logic           core0_snp_valid,
  input  logic           core0_snp_ready,
  output logic [1:0]     core0_snp_op,
  output logic [31:6]    core0_snp_addr,
  input  logic           core0_snprsp_valid,
  output logic           core0_snprsp_ready,
  input  logic [1:0]     core0_snprsp_kind,
  input  logic [31:6]    core0_snprsp_addr,
  input  logic [127:0]   core0_snprsp_data,
  input  logic           core0_snprsp_last,
  input  logic           core1_req_valid,
  output logic           core1_req_ready,
  input  logic [2:0]     core1_req_op,
  input  logic [3:0]     core1_req_id,
  input  logic [31:6]    core1_req_addr,
  input  logic [127:0]   core1_req_data,
  input  logic           core1_req_last,
  output logic           core1_rsp_valid,
  input  logic           core1_rsp_ready,
  output logic [3:0]     core1_rsp_id,
  output logic           core1_rsp_err,
  output logic [2:0]     core1_rsp_state,
  output logic           core1_rsp_ack,
  output logic [127:0]   core1_rsp_data,
  output logic           core1_rsp_last,
  output logic           core1_snp_valid,
  input  logic           core1_snp_ready,
  output logic [1:0]     core1_snp_op,
  output logic [31:6]    core1_snp_addr,
  input  logic           core1_snprsp_valid,
  output logic           core1_snprsp_ready,
  input  logic [1:0]     core1_snprsp_kind,
  input  logic [31:6]    core1_snprsp_addr,
  input  logic [127:0]   core1_snprsp_data,
  input  logic           core1_snprsp_last,
  input  logic           core2_req_valid,
  output logic           core2_req_ready,
  input  logic [2:0]     core2_req_op,
  input  logic [3:0]     core2_req_id,
  input  logic [31:6]    core2_req_addr,
  input  logic [127:0]   core2_req_data,
  input  logic           core2_req_last,
  output logic           core2_rsp_valid,
  input  logic           core2_rsp_ready,
  output logic [3:0]     core2_rsp_id,
  output logic           core2_rsp_err,
  output logic [2:0]     core2_rsp_state,
  output logic           core2_rsp_ack,
  output logic [127:0]   core2_rsp_data,
  output logic           core2_rsp_last,
  output logic           core2_snp_valid,
  input  logic           core2_snp_ready,
  output logic [1:0]     core2_snp_op,
  output logic [31:6]    core2_snp_addr,
  input  logic           core2_snprsp_valid,
  output logic           core2_snprsp_ready,
  input  logic [1:0]     core2_snprsp_kind,
  input  logic [31:6]    core2_snprsp_addr,
  input  logic [127:0]   core2_snprsp_data,
  input  logic           core2_snprsp_last,
  input  logic           core3_req_valid,
  output logic           core3_req_ready,
  input  logic [2:0]     core3_req_op,
  input  logic [3:0]     core3_req_id,
  input  logic [31:6]    core3_req_addr,
  input  logic [127:0]   core3_req_data,
  input  logic           core3_req_last,
  output logic           core3_rsp_valid,
  input  logic           core3_rsp_ready,
  output logic [3:0]     core3_rsp_id,
  output logic           core3_rsp_err,
  output logic [2:0]     core3_rsp_state,
  output logic           core3_rsp_ack,
  output logic [127:0]   core3_rsp_data,
  output logic           core3_rsp_last,
  output logic           core3_snp_valid,
  input  logic           core3_snp_ready,
  output logic [1:0]     core3_snp_op,
  output logic [31:6]    core3_snp_addr,
  input  logic           core3_snprsp_valid,
  output logic           core3_snprsp_ready,
  input  logic [1:0]     core3_snprsp_kind,
  input  logic [31:6]    core3_snprsp_addr,
  input  logic [127:0]   core3_snprsp_data,
  input  logic           core3_snprsp_last,
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [5:0]     axi_awid,
  output logic [31:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [127:0]   axi_wdata,
  output logic [15:0]    axi_wstrb,
  output logic           axi_wlast,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [5:0]     axi_bid,
  input  logic [1:0]     axi_bresp,
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [5:0]     axi_arid,
  output logic [31:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [5:0]     axi_rid,
  input  logic [127:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr
);


  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic rst_sync_n;
  logic prst_sync_n;
  logic rst_pclk_sync_n;

  l2c_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  l2c_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (prst_sync_n)
  );

  // rst_n on the pclk side of the bridge
  l2c_reset_sync u_reset_pclk_sync (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_pclk_sync_n)
  );

  // Ports open once every bank and the filter have initialized.
  logic [3:0] hub_init_done;
  logic       filter_init_done;
  logic       system_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      system_ready <= 1'b0;
    end else begin
      system_ready <= (hub_init_done == 4'hF) && filter_init_done;
    end
  end

  // ---------------------------------------------------------------
  // Core ports
  // ---------------------------------------------------------------

  logic [3:0]          core_req_valid;
  logic [3:0]          core_req_ready;
  logic [3:0][161:0]   core_req_flit;
  logic [3:0]          core_snprsp_valid;
  logic [3:0]          core_snprsp_ready;
  logic [3:0][156:0]   core_snprsp_flit;
  logic [3:0]          core_rsp_valid;
  logic [3:0]          core_rsp_ready;
  logic [3:0][137:0]   core_rsp_data;
  logic [3:0]          core_snp_valid;
  logic [3:0]          core_snp_ready;
  logic [3:0][27:0]    core_snp_data;

  assign core_req_valid    = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
  assign core_snprsp_valid = {core3_snprsp_valid, core2_snprsp_valid, core1_snprsp_valid, core0_snprsp_valid};
  assign core_rsp_ready    = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};
  assign core_snp_ready    = {core3_snp_ready, core2_snp_ready, core1_snp_ready, core0_snp_ready};

  // request {last, data, addr, id, op}, snoop response {last, data, addr, kind}
  assign core_req_flit[0] = {core0_req_last, core0_req_data, core0_req_addr, core0_req_id, core0_req_op};
  assign core_req_flit[1] = {core1_req_last, core1_req_data, core1_req_addr, core1_req_id, core1_req_op};
  assign core_req_flit[2] = {core2_req_last, core2_req_data, core2_req_addr, core2_req_id, core2_req_op};
  assign core_req_flit[3] = {core3_req_last, core3_req_data, core3_req_addr, core3_req_id, core3_req_op};

  assign core_snprsp_flit[0] = {core0_snprsp_last, core0_snprsp_data, core0_snprsp_addr, core0_snprsp_kind};
  assign core_snprsp_flit[1] = {core1_snprsp_last, core1_snprsp_data, core1_snprsp_addr, core1_snprsp_kind};
  assign core_snprsp_flit[2] = {core2_snprsp_last, core2_snprsp_data, core2_snprsp_addr, core2_snprsp_kind};
  assign core_snprsp_flit[3] = {core3_snprsp_last, core3_snprsp_data, core3_snprsp_addr, core3_snprsp_kind};

  // Ready and valid outputs fall with the reset at once, ahead of the next edge.
  assign core0_req_ready    = core_req_ready[0] && rst_sync_n;
  assign core1_req_ready    = core_req_ready[1] && rst_sync_n;
  assign core2_req_ready    = core_req_ready[2] && rst_sync_n;
  assign core3_req_ready    = core_req_ready[3] && rst_sync_n;
  assign core0_snprsp_ready = core_snprsp_ready[0] && rst_sync_n;
  assign core1_snprsp_ready = core_snprsp_ready[1] && rst_sync_n;
  assign core2_snprsp_ready = core_snprsp_ready[2] && rst_sync_n;
  assign core3_snprsp_ready = core_snprsp_ready[3] && rst_sync_n;
  assign core0_rsp_valid    = core_rsp_valid[0] && rst_sync_n;
  assign core1_rsp_valid    = core_rsp_valid[1] && rst_sync_n;
  assign core2_rsp_valid    = core_rsp_valid[2] && rst_sync_n;
  assign core3_rsp_valid    = core_rsp_valid[3] && rst_sync_n;
  assign core0_snp_valid    = core_snp_valid[0] && rst_sync_n;
  assign core1_snp_valid    = core_snp_valid[1] && rst_sync_n;
  assign core2_snp_valid    = core_snp_valid[2] && rst_sync_n;
  assign core3_snp_valid    = core_snp_valid[3] && rst_sync_n;

  // response {last, data, ack, state, err, id}, snoop {addr, op}
  assign {core0_rsp_last, core0_rsp_data, core0_rsp_ack, core0_rsp_state, core0_rsp_err, core0_rsp_id} = core_rsp_data[0];
  assign {core1_rsp_last, core1_rsp_data, core1_rsp_ack, core1_rsp_state, core1_rsp_err, core1_rsp_id} = core_rsp_data[1];
  assign {core2_rsp_last, core2_rsp_data, core2_rsp_ack, core2_rsp_state, core2_rsp_err, core2_rsp_id} = core_rsp_data[2];
  assign {core3_rsp_last, core3_rsp_data, core3_rsp_ack, core3_rsp_state, core3_rsp_err, core3_rsp_id} = core_rsp_data[3];

  assign {core0_snp_addr, core0_snp_op} = core_snp_data[0];
  assign {core1_snp_addr, core1_snp_op} = core_snp_data[1];
  assign {core2_snp_addr, core2_snp_op} = core_snp_data[2];
  assign {core3_snp_addr, core3_snp_op} = core_snp_data[3];

  // ---------------------------------------------------------------
  // Core-side switch
  // ---------------------------------------------------------------

  logic [3:0]          up_valid;
  logic [3:0]          up_class;
  logic [3:0][1:0]     up_core;
  logic [3:0][2:0]     up_op;
  logic [3:0][3:0]     up_id;
  logic [3:0][31:8]    up_addr;
  logic [3:0][127:0]   up_data;
  logic [3:0]          up_last;
  logic [3:0][3:0]     up_req_credit;
  logic [3:0]          up_snprsp_credit;
  logic [3:0]          dn_valid;
  logic [3:0][139:0]   dn_flit;
  logic [3:0]          dn_credit;
  logic [3:0]          switch_snoop_valid;
  logic [1:0]          switch_snoop_op;
  logic [31:6]         switch_snoop_addr;
  logic [3:0]          switch_snoop_credit;

  l2c_switch u_switch (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .system_ready      (system_ready),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_flit     (core_req_flit),
    .core_snprsp_valid (core_snprsp_valid),
    .core_snprsp_ready (core_snprsp_ready),
    .core_snprsp_flit  (core_snprsp_flit),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_ready    (core_rsp_ready),
    .core_rsp_data     (core_rsp_data),
    .core_snp_valid    (core_snp_valid),
    .core_snp_ready    (core_snp_ready),
    .core_snp_data     (core_snp_data),
    .snoop_valid       (switch_snoop_valid),
    .snoop_op          (switch_snoop_op),
    .snoop_addr        (switch_snoop_addr),
    .snoop_credit      (switch_snoop_credit),
    .up_valid          (up_valid),
    .up_class          (up_class),
    .up_core           (up_core),
    .up_op             (up_op),
    .up_id             (up_id),
    .up_addr           (up_addr),
    .up_data           (up_data),
    .up_last           (up_last),
    .up_req_credit     (up_req_credit),
    .up_snprsp_credit  (up_snprsp_credit),
    .dn_valid          (dn_valid),
    .dn_flit           (dn_flit),
    .dn_credit         (dn_credit)
  );

  // ---------------------------------------------------------------
  // Snoop path between the hub and the switch, about 560 um
  // ---------------------------------------------------------------

  logic [3:0]  filter_snoop_valid;
  logic [1:0]  filter_snoop_op;
  logic [31:6] filter_snoop_addr;
  logic [3:0]  filter_snoop_credit;
  logic        unused_snoop_credit_data;

  l2c_pipe #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (28),
    .STAGES        (1)
  ) u_snoop_pipe (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .control_in  (filter_snoop_valid),
    .data_in     ({filter_snoop_addr, filter_snoop_op}),
    .control_out (switch_snoop_valid),
    .data_out    ({switch_snoop_addr, switch_snoop_op})
  );

  l2c_pipe #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (1),
    .STAGES        (1)
  ) u_snoop_credit_pipe (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .control_in  (switch_snoop_credit),
    .data_in     (1'b0),
    .control_out (filter_snoop_credit),
    .data_out    (unused_snoop_credit_data)
  );

  // ---------------------------------------------------------------
  // South strip
  // ---------------------------------------------------------------

  // bank side
  logic [3:0]          bank_mem_rd_valid;
  logic [3:0][31:6]    bank_mem_rd_addr;
  logic [3:0][3:0]     bank_mem_rd_entry;
  logic [3:0]          bank_mem_rd_credit;
  logic [3:0]          bank_mem_wr_valid;
  logic [3:0][31:6]    bank_mem_wr_addr;
  logic [3:0][127:0]   bank_mem_wr_data;
  logic [3:0]          bank_mem_wr_last;
  logic [3:0]          bank_mem_wr_credit;
  logic [3:0]          bank_fill_valid;
  logic [3:0][3:0]     bank_fill_entry;
  logic [3:0][127:0]   bank_fill_data;
  logic [3:0]          bank_fill_err;
  logic [3:0]          bank_flt_valid;
  logic [3:0][1:0]     bank_flt_op;
  logic [3:0][1:0]     bank_flt_kind;
  logic [3:0][5:0]     bank_flt_set;
  logic [3:0][2:0]     bank_flt_way;
  logic [3:0][17:0]    bank_flt_tag;
  logic [3:0][1:0]     bank_flt_core;
  logic [3:0][3:0]     bank_flt_entry;
  logic [3:0][3:0]     bank_flt_presence;
  logic [3:0][1:0]     bank_flt_owner;
  logic [3:0]          bank_flt_owner_valid;
  logic [3:0][43:0]    bank_flt_request;
  logic [3:0]          bank_flt_credit;
  logic [3:0]          bank_fltr_valid;
  logic [3:0][3:0]     bank_fltr_entry;
  logic [3:0][3:0]     bank_fltr_presence;
  logic [3:0][1:0]     bank_fltr_owner;
  logic [3:0]          bank_fltr_owner_valid;
  logic [3:0][3:0]     bank_fltr_snooped;
  logic [3:0]          bank_fltr_err;
  logic [3:0][31:0]    bank_cfg_way_mask;
  logic [3:0][79:0]    bank_cfg_range_base;
  logic [3:0][79:0]    bank_cfg_range_limit;
  logic [3:0][3:0]     bank_cfg_range_en;
  logic [3:0]          bank_cfg_walk_start;
  logic [3:0]          bank_walk_busy;
  logic [3:0][1:0]     bank_cfg_inject_data;
  logic [3:0][1:0]     bank_cfg_inject_tag;
  logic [3:0]          bank_inject_data_done;
  logic [3:0]          bank_inject_tag_done;
  logic [3:0]          bank_err_valid;
  logic [3:0][2:0]     bank_err_kind;
  logic [3:0]          bank_err_no_requester;
  logic [3:0][31:6]    bank_err_addr;
  logic [3:0]          bank_init_done;

  // hub side
  logic [3:0]          hub_mem_rd_valid;
  logic [3:0][31:6]    hub_mem_rd_addr;
  logic [3:0][3:0]     hub_mem_rd_entry;
  logic [3:0]          hub_mem_rd_credit;
  logic                hub_wr_valid;
  logic [1:0]          hub_wr_bank;
  logic [31:6]         hub_wr_addr;
  logic [127:0]        hub_wr_data;
  logic [3:0]          hub_line_credit;
  logic [3:0]          hub_fill_valid;
  logic [3:0]          hub_fill_entry;
  logic [127:0]        hub_fill_data;
  logic                hub_fill_err;
  logic [3:0]          hub_flt_valid;
  logic [3:0][43:0]    hub_flt_request;
  logic [3:0]          hub_flt_credit;
  logic [3:0]          hub_fltr_valid;
  logic [3:0]          hub_fltr_entry;
  logic [3:0]          hub_fltr_presence;
  logic [1:0]          hub_fltr_owner;
  logic                hub_fltr_owner_valid;
  logic [3:0]          hub_fltr_snooped;
  logic                hub_fltr_err;
  logic [31:0]         hub_cfg_way_mask;
  logic [79:0]         hub_cfg_range_base;
  logic [79:0]         hub_cfg_range_limit;
  logic [3:0]          hub_cfg_range_en;
  logic                hub_cfg_walk_start;
  logic [3:0]          hub_walk_busy;
  logic [1:0]          hub_inject_data;
  logic [1:0]          hub_inject_tag;
  logic [1:0]          hub_inject_bank;
  logic [3:0]          hub_inject_data_done;
  logic [3:0]          hub_inject_tag_done;
  logic [3:0]          hub_err_valid;
  logic [3:0][2:0]     hub_err_kind;
  logic [3:0]          hub_err_no_requester;
  logic [3:0][31:6]    hub_err_addr;

  // {owner_valid, owner, presence, entry, core, tag, way, set, kind, op}
  for (genvar bank = 0; bank < 4; bank++) begin : g_flt_pack
    assign bank_flt_request[bank] = {
      bank_flt_owner_valid[bank],
      bank_flt_owner[bank],
      bank_flt_presence[bank],
      bank_flt_entry[bank],
      bank_flt_core[bank],
      bank_flt_tag[bank],
      bank_flt_way[bank],
      bank_flt_set[bank],
      bank_flt_kind[bank],
      bank_flt_op[bank]
    };
  end

  l2c_south_strip u_south_strip (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .scan_en                 (scan_en),
    .bank_mem_rd_valid       (bank_mem_rd_valid),
    .bank_mem_rd_addr        (bank_mem_rd_addr),
    .bank_mem_rd_entry       (bank_mem_rd_entry),
    .bank_mem_rd_credit      (bank_mem_rd_credit),
    .bank_mem_wr_valid       (bank_mem_wr_valid),
    .bank_mem_wr_addr        (bank_mem_wr_addr),
    .bank_mem_wr_data        (bank_mem_wr_data),
    .bank_mem_wr_last        (bank_mem_wr_last),
    .bank_mem_wr_credit      (bank_mem_wr_credit),
    .bank_fill_valid         (bank_fill_valid),
    .bank_fill_entry         (bank_fill_entry),
    .bank_fill_data          (bank_fill_data),
    .bank_fill_err           (bank_fill_err),
    .bank_flt_valid          (bank_flt_valid),
    .bank_flt_request        (bank_flt_request),
    .bank_flt_credit         (bank_flt_credit),
    .bank_fltr_valid         (bank_fltr_valid),
    .bank_fltr_entry         (bank_fltr_entry),
    .bank_fltr_presence      (bank_fltr_presence),
    .bank_fltr_owner         (bank_fltr_owner),
    .bank_fltr_owner_valid   (bank_fltr_owner_valid),
    .bank_fltr_snooped       (bank_fltr_snooped),
    .bank_fltr_err           (bank_fltr_err),
    .bank_cfg_way_mask       (bank_cfg_way_mask),
    .bank_cfg_range_base     (bank_cfg_range_base),
    .bank_cfg_range_limit    (bank_cfg_range_limit),
    .bank_cfg_range_en       (bank_cfg_range_en),
    .bank_cfg_walk_start     (bank_cfg_walk_start),
    .bank_walk_busy          (bank_walk_busy),
    .bank_cfg_inject_data    (bank_cfg_inject_data),
    .bank_cfg_inject_tag     (bank_cfg_inject_tag),
    .bank_inject_data_done   (bank_inject_data_done),
    .bank_inject_tag_done    (bank_inject_tag_done),
    .bank_err_valid          (bank_err_valid),
    .bank_err_kind           (bank_err_kind),
    .bank_err_no_requester   (bank_err_no_requester),
    .bank_err_addr           (bank_err_addr),
    .bank_init_done          (bank_init_done),
    .hub_mem_rd_valid        (hub_mem_rd_valid),
    .hub_mem_rd_addr         (hub_mem_rd_addr),
    .hub_mem_rd_entry        (hub_mem_rd_entry),
    .hub_mem_rd_credit       (hub_mem_rd_credit),
    .hub_wr_valid            (hub_wr_valid),
    .hub_wr_bank             (hub_wr_bank),
    .hub_wr_addr             (hub_wr_addr),
    .hub_wr_data             (hub_wr_data),
    .hub_line_credit         (hub_line_credit),
    .hub_fill_valid          (hub_fill_valid),
    .hub_fill_entry          (hub_fill_entry),
    .hub_fill_data           (hub_fill_data),
    .hub_fill_err            (hub_fill_err),
    .hub_flt_valid           (hub_flt_valid),
    .hub_flt_request         (hub_flt_request),
    .hub_flt_credit          (hub_flt_credit),
    .hub_fltr_valid          (hub_fltr_valid),
    .hub_fltr_entry          (hub_fltr_entry),
    .hub_fltr_presence       (hub_fltr_presence),
    .hub_fltr_owner          (hub_fltr_owner),
    .hub_fltr_owner_valid    (hub_fltr_owner_valid),
    .hub_fltr_snooped        (hub_fltr_snooped),
    .hub_fltr_err            (hub_fltr_err),
    .hub_cfg_way_mask        (hub_cfg_way_mask),
    .hub_cfg_range_base      (hub_cfg_range_base),
    .hub_cfg_range_limit     (hub_cfg_range_limit),
    .hub_cfg_range_en        (hub_cfg_range_en),
    .hub_cfg_walk_start      (hub_cfg_walk_start),
    .hub_walk_busy           (hub_walk_busy),
    .hub_inject_data         (hub_inject_data),
    .hub_inject_tag          (hub_inject_tag),
    .hub_inject_bank         (hub_inject_bank),
    .hub_inject_data_done    (hub_inject_data_done),
    .hub_inject_tag_done     (hub_inject_tag_done),
    .hub_err_valid           (hub_err_valid),
    .hub_err_kind            (hub_err_kind),
    .hub_err_no_requester    (hub_err_no_requester),
    .hub_err_addr            (hub_err_addr),
    .hub_init_done           (hub_init_done)
  );

  // ---------------------------------------------------------------
  // Hub: snoop filter
  // ---------------------------------------------------------------

  logic        filter_err_valid;
  logic        filter_err_uncorrectable;
  logic [1:0]  filter_err_bank;
  logic [31:6] filter_err_addr;
  logic [1:0]  inject_filter;
  logic        inject_filter_done;

  l2c_snoop_filter u_snoop_filter (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .flt_valid         (hub_flt_valid),
    .flt_request       (hub_flt_request),
    .flt_credit        (hub_flt_credit),
    .fltr_valid        (hub_fltr_valid),
    .fltr_entry        (hub_fltr_entry),
    .fltr_presence     (hub_fltr_presence),
    .fltr_owner        (hub_fltr_owner),
    .fltr_owner_valid  (hub_fltr_owner_valid),
    .fltr_snooped      (hub_fltr_snooped),
    .fltr_err          (hub_fltr_err),
    .snoop_valid       (filter_snoop_valid),
    .snoop_op          (filter_snoop_op),
    .snoop_addr        (filter_snoop_addr),
    .snoop_credit      (filter_snoop_credit),
    .err_valid         (filter_err_valid),
    .err_uncorrectable (filter_err_uncorrectable),
    .err_bank          (filter_err_bank),
    .err_addr          (filter_err_addr),
    .inject            (inject_filter),
    .inject_done       (inject_filter_done),
    .init_done         (filter_init_done)
  );

  // ---------------------------------------------------------------
  // Hub: writeback buffer and AXI master
  // ---------------------------------------------------------------

  logic [15:0]       hold_valid;
  logic [15:0][31:6] hold_addr;
  logic              aw_valid;
  logic              w_valid;
  logic              b_ready;
  logic              ar_valid;
  logic              r_ready;
  logic              write_err_valid;
  logic [31:6]       write_err_addr;
  logic              unused_rlast;

  l2c_wb_buffer u_wb_buffer (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .wr_valid     (hub_wr_valid),
    .wr_bank      (hub_wr_bank),
    .wr_addr      (hub_wr_addr),
    .wr_data      (hub_wr_data),
    .line_credit  (hub_line_credit),
    .hold_valid   (hold_valid),
    .hold_addr    (hold_addr),
    .aw_valid     (aw_valid),
    .aw_ready     (axi_awready),
    .aw_id        (axi_awid),
    .aw_addr      (axi_awaddr),
    .w_valid      (w_valid),
    .w_ready      (axi_wready),
    .w_data       (axi_wdata),
    .w_last       (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .b_ready      (b_ready),
    .error_valid  (write_err_valid),
    .error_addr   (write_err_addr)
  );

  l2c_axi_read u_axi_read (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .mem_rd_valid (hub_mem_rd_valid),
    .mem_rd_addr  (hub_mem_rd_addr),
    .mem_rd_entry (hub_mem_rd_entry),
    .credit       (hub_mem_rd_credit),
    .hold_valid   (hold_valid),
    .hold_addr    (hold_addr),
    .ar_valid     (ar_valid),
    .ar_ready     (axi_arready),
    .ar_id        (axi_arid),
    .ar_addr      (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .r_ready      (r_ready),
    .fill_valid   (hub_fill_valid),
    .fill_entry   (hub_fill_entry),
    .fill_data    (hub_fill_data),
    .fill_err     (hub_fill_err)
  );

  // The bank counts fill beats itself.
  assign unused_rlast = axi_rlast;

  // every burst is INCR, four beats of 16 bytes, all strobes
  assign axi_awvalid = aw_valid && rst_sync_n;
  assign axi_awlen   = 8'd3;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wvalid  = w_valid && rst_sync_n;
  assign axi_wstrb   = 16'hFFFF;
  assign axi_bready  = b_ready && rst_sync_n;
  assign axi_arvalid = ar_valid && rst_sync_n;
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_rready  = r_ready && rst_sync_n;

  // ---------------------------------------------------------------
  // Hub: APB bridge and configuration registers
  // ---------------------------------------------------------------

  logic        bridge_request;
  logic        bridge_write;
  logic [11:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  l2c_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .prst_n         (prst_sync_n),
    .clk_rst_n      (rst_pclk_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (bridge_request),
    .request_write  (bridge_write),
    .request_addr   (bridge_addr),
    .request_wdata  (bridge_wdata),
    .acknowledge    (bridge_acknowledge),
    .response_rdata (bridge_rdata),
    .response_error (bridge_error)
  );

  l2c_cfg_regs u_cfg_regs (
    .clk                      (clk),
    .rst_n                    (rst_sync_n),
    .system_ready             (system_ready),
    .request                  (bridge_request),
    .request_write            (bridge_write),
    .request_addr             (bridge_addr),
    .request_wdata            (bridge_wdata),
    .acknowledge              (bridge_acknowledge),
    .response_rdata           (bridge_rdata),
    .response_error           (bridge_error),
    .cfg_way_mask             (hub_cfg_way_mask),
    .cfg_range_base           (hub_cfg_range_base),
    .cfg_range_limit          (hub_cfg_range_limit),
    .cfg_range_en             (hub_cfg_range_en),
    .cfg_walk_start           (hub_cfg_walk_start),
    .walk_busy                (hub_walk_busy),
    .inject_data              (hub_inject_data),
    .inject_tag               (hub_inject_tag),
    .inject_filter            (inject_filter),
    .inject_bank              (hub_inject_bank),
    .inject_data_done         (hub_inject_data_done),
    .inject_tag_done          (hub_inject_tag_done),
    .inject_filter_done       (inject_filter_done),
    .bank_err_valid           (hub_err_valid),
    .bank_err_kind            (hub_err_kind),
    .bank_err_no_requester    (hub_err_no_requester),
    .bank_err_addr            (hub_err_addr),
    .filter_err_valid         (filter_err_valid),
    .filter_err_uncorrectable (filter_err_uncorrectable),
    .filter_err_bank          (filter_err_bank),
    .filter_err_addr          (filter_err_addr),
    .write_err_valid          (write_err_valid),
    .write_err_addr           (write_err_addr),
    .err_irq                  (err_irq)
  );

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------

  logic [3:0][3:0]   bank_scan_out;
  logic [3:0][1:0]   bank_dn_core;
  logic [3:0][3:0]   bank_dn_id;
  logic [3:0]        bank_dn_err;
  logic [3:0][2:0]   bank_dn_state;
  logic [3:0]        bank_dn_ack;
  logic [3:0][127:0] bank_dn_data;
  logic [3:0]        bank_dn_last;

  for (genvar bank = 0; bank < 4; bank++) begin : g_dn_pack
    assign dn_flit[bank] = {bank_dn_last[bank], bank_dn_data[bank], bank_dn_ack[bank], bank_dn_state[bank], bank_dn_err[bank], bank_dn_id[bank], bank_dn_core[bank]};
  end

  l2c_bank u_bank0 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .bank_index       (2'd0),
    .up_valid         (up_valid[0]),
    .up_class         (up_class[0]),
    .up_core          (up_core[0]),
    .up_op            (up_op[0]),
    .up_id            (up_id[0]),
    .up_addr          (up_addr[0]),
    .up_data          (up_data[0]),
    .up_last          (up_last[0]),
    .up_req_credit    (up_req_credit[0]),
    .up_snprsp_credit (up_snprsp_credit[0]),
    .dn_valid         (dn_valid[0]),
    .dn_core          (bank_dn_core[0]),
    .dn_id            (bank_dn_id[0]),
    .dn_err           (bank_dn_err[0]),
    .dn_state         (bank_dn_state[0]),
    .dn_ack           (bank_dn_ack[0]),
    .dn_data          (bank_dn_data[0]),
    .dn_last          (bank_dn_last[0]),
    .dn_credit        (dn_credit[0]),
    .mem_rd_valid     (bank_mem_rd_valid[0]),
    .mem_rd_addr      (bank_mem_rd_addr[0]),
    .mem_rd_entry     (bank_mem_rd_entry[0]),
    .mem_rd_credit    (bank_mem_rd_credit[0]),
    .mem_wr_valid     (bank_mem_wr_valid[0]),
    .mem_wr_addr      (bank_mem_wr_addr[0]),
    .mem_wr_data      (bank_mem_wr_data[0]),
    .mem_wr_last      (bank_mem_wr_last[0]),
    .mem_wr_credit    (bank_mem_wr_credit[0]),
    .fill_valid       (bank_fill_valid[0]),
    .fill_entry       (bank_fill_entry[0]),
    .fill_data        (bank_fill_data[0]),
    .fill_err         (bank_fill_err[0]),
    .flt_valid        (bank_flt_valid[0]),
    .flt_op           (bank_flt_op[0]),
    .flt_kind         (bank_flt_kind[0]),
    .flt_set          (bank_flt_set[0]),
    .flt_way          (bank_flt_way[0]),
    .flt_tag          (bank_flt_tag[0]),
    .flt_core         (bank_flt_core[0]),
    .flt_entry        (bank_flt_entry[0]),
    .flt_presence     (bank_flt_presence[0]),
    .flt_owner        (bank_flt_owner[0]),
    .flt_owner_valid  (bank_flt_owner_valid[0]),
    .flt_credit       (bank_flt_credit[0]),
    .fltr_valid       (bank_fltr_valid[0]),
    .fltr_entry       (bank_fltr_entry[0]),
    .fltr_presence    (bank_fltr_presence[0]),
    .fltr_owner       (bank_fltr_owner[0]),
    .fltr_owner_valid (bank_fltr_owner_valid[0]),
    .fltr_snooped     (bank_fltr_snooped[0]),
    .fltr_err         (bank_fltr_err[0]),
    .cfg_way_mask     (bank_cfg_way_mask[0]),
    .cfg_range_base   (bank_cfg_range_base[0]),
    .cfg_range_limit  (bank_cfg_range_limit[0]),
    .cfg_range_en     (bank_cfg_range_en[0]),
    .cfg_walk_start   (bank_cfg_walk_start[0]),
    .walk_busy        (bank_walk_busy[0]),
    .cfg_inject_data  (bank_cfg_inject_data[0]),
    .cfg_inject_tag   (bank_cfg_inject_tag[0]),
    .inject_data_done (bank_inject_data_done[0]),
    .inject_tag_done  (bank_inject_tag_done[0]),
    .err_valid        (bank_err_valid[0]),
    .err_kind         (bank_err_kind[0]),
    .err_no_requester (bank_err_no_requester[0]),
    .err_addr         (bank_err_addr[0]),
    .init_done        (bank_init_done[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (bank_scan_out[0])
  );

  l2c_bank u_bank1 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .bank_index       (2'd1),
    .up_valid         (up_valid[1]),
    .up_class         (up_class[1]),
    .up_core          (up_core[1]),
    .up_op            (up_op[1]),
    .up_id            (up_id[1]),
    .up_addr          (up_addr[1]),
    .up_data          (up_data[1]),
    .up_last          (up_last[1]),
    .up_req_credit    (up_req_credit[1]),
    .up_snprsp_credit (up_snprsp_credit[1]),
    .dn_valid         (dn_valid[1]),
    .dn_core          (bank_dn_core[1]),
    .dn_id            (bank_dn_id[1]),
    .dn_err           (bank_dn_err[1]),
    .dn_state         (bank_dn_state[1]),
    .dn_ack           (bank_dn_ack[1]),
    .dn_data          (bank_dn_data[1]),
    .dn_last          (bank_dn_last[1]),
    .dn_credit        (dn_credit[1]),
    .mem_rd_valid     (bank_mem_rd_valid[1]),
    .mem_rd_addr      (bank_mem_rd_addr[1]),
    .mem_rd_entry     (bank_mem_rd_entry[1]),
    .mem_rd_credit    (bank_mem_rd_credit[1]),
    .mem_wr_valid     (bank_mem_wr_valid[1]),
    .mem_wr_addr      (bank_mem_wr_addr[1]),
    .mem_wr_data      (bank_mem_wr_data[1]),
    .mem_wr_last      (bank_mem_wr_last[1]),
    .mem_wr_credit    (bank_mem_wr_credit[1]),
    .fill_valid       (bank_fill_valid[1]),
    .fill_entry       (bank_fill_entry[1]),
    .fill_data        (bank_fill_data[1]),
    .fill_err         (bank_fill_err[1]),
    .flt_valid        (bank_flt_valid[1]),
    .flt_op           (bank_flt_op[1]),
    .flt_kind         (bank_flt_kind[1]),
    .flt_set          (bank_flt_set[1]),
    .flt_way          (bank_flt_way[1]),
    .flt_tag          (bank_flt_tag[1]),
    .flt_core         (bank_flt_core[1]),
    .flt_entry        (bank_flt_entry[1]),
    .flt_presence     (bank_flt_presence[1]),
    .flt_owner        (bank_flt_owner[1]),
    .flt_owner_valid  (bank_flt_owner_valid[1]),
    .flt_credit       (bank_flt_credit[1]),
    .fltr_valid       (bank_fltr_valid[1]),
    .fltr_entry       (bank_fltr_entry[1]),
    .fltr_presence    (bank_fltr_presence[1]),
    .fltr_owner       (bank_fltr_owner[1]),
    .fltr_owner_valid (bank_fltr_owner_valid[1]),
    .fltr_snooped     (bank_fltr_snooped[1]),
    .fltr_err         (bank_fltr_err[1]),
    .cfg_way_mask     (bank_cfg_way_mask[1]),
    .cfg_range_base   (bank_cfg_range_base[1]),
    .cfg_range_limit  (bank_cfg_range_limit[1]),
    .cfg_range_en     (bank_cfg_range_en[1]),
    .cfg_walk_start   (bank_cfg_walk_start[1]),
    .walk_busy        (bank_walk_busy[1]),
    .cfg_inject_data  (bank_cfg_inject_data[1]),
    .cfg_inject_tag   (bank_cfg_inject_tag[1]),
    .inject_data_done (bank_inject_data_done[1]),
    .inject_tag_done  (bank_inject_tag_done[1]),
    .err_valid        (bank_err_valid[1]),
    .err_kind         (bank_err_kind[1]),
    .err_no_requester (bank_err_no_requester[1]),
    .err_addr         (bank_err_addr[1]),
    .init_done        (bank_init_done[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (bank_scan_out[1])
  );

  l2c_bank u_bank2 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .bank_index       (2'd2),
    .up_valid         (up_valid[2]),
    .up_class         (up_class[2]),
    .up_core          (up_core[2]),
    .up_op            (up_op[2]),
    .up_id            (up_id[2]),
    .up_addr          (up_addr[2]),
    .up_data          (up_data[2]),
    .up_last          (up_last[2]),
    .up_req_credit    (up_req_credit[2]),
    .up_snprsp_credit (up_snprsp_credit[2]),
    .dn_valid         (dn_valid[2]),
    .dn_core          (bank_dn_core[2]),
    .dn_id            (bank_dn_id[2]),
    .dn_err           (bank_dn_err[2]),
    .dn_state         (bank_dn_state[2]),
    .dn_ack           (bank_dn_ack[2]),
    .dn_data          (bank_dn_data[2]),
    .dn_last          (bank_dn_last[2]),
    .dn_credit        (dn_credit[2]),
    .mem_rd_valid     (bank_mem_rd_valid[2]),
    .mem_rd_addr      (bank_mem_rd_addr[2]),
    .mem_rd_entry     (bank_mem_rd_entry[2]),
    .mem_rd_credit    (bank_mem_rd_credit[2]),
    .mem_wr_valid     (bank_mem_wr_valid[2]),
    .mem_wr_addr      (bank_mem_wr_addr[2]),
    .mem_wr_data      (bank_mem_wr_data[2]),
    .mem_wr_last      (bank_mem_wr_last[2]),
    .mem_wr_credit    (bank_mem_wr_credit[2]),
    .fill_valid       (bank_fill_valid[2]),
    .fill_entry       (bank_fill_entry[2]),
    .fill_data        (bank_fill_data[2]),
    .fill_err         (bank_fill_err[2]),
    .flt_valid        (bank_flt_valid[2]),
    .flt_op           (bank_flt_op[2]),
    .flt_kind         (bank_flt_kind[2]),
    .flt_set          (bank_flt_set[2]),
    .flt_way          (bank_flt_way[2]),
    .flt_tag          (bank_flt_tag[2]),
    .flt_core         (bank_flt_core[2]),
    .flt_entry        (bank_flt_entry[2]),
    .flt_presence     (bank_flt_presence[2]),
    .flt_owner        (bank_flt_owner[2]),
    .flt_owner_valid  (bank_flt_owner_valid[2]),
    .flt_credit       (bank_flt_credit[2]),
    .fltr_valid       (bank_fltr_valid[2]),
    .fltr_entry       (bank_fltr_entry[2]),
    .fltr_presence    (bank_fltr_presence[2]),
    .fltr_owner       (bank_fltr_owner[2]),
    .fltr_owner_valid (bank_fltr_owner_valid[2]),
    .fltr_snooped     (bank_fltr_snooped[2]),
    .fltr_err         (bank_fltr_err[2]),
    .cfg_way_mask     (bank_cfg_way_mask[2]),
    .cfg_range_base   (bank_cfg_range_base[2]),
    .cfg_range_limit  (bank_cfg_range_limit[2]),
    .cfg_range_en     (bank_cfg_range_en[2]),
    .cfg_walk_start   (bank_cfg_walk_start[2]),
    .walk_busy        (bank_walk_busy[2]),
    .cfg_inject_data  (bank_cfg_inject_data[2]),
    .cfg_inject_tag   (bank_cfg_inject_tag[2]),
    .inject_data_done (bank_inject_data_done[2]),
    .inject_tag_done  (bank_inject_tag_done[2]),
    .err_valid        (bank_err_valid[2]),
    .err_kind         (bank_err_kind[2]),
    .err_no_requester (bank_err_no_requester[2]),
    .err_addr         (bank_err_addr[2]),
    .init_done        (bank_init_done[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (bank_scan_out[2])
  );

  l2c_bank u_bank3 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .bank_index       (2'd3),
    .up_valid         (up_valid[3]),
    .up_class         (up_class[3]),
    .up_core          (up_core[3]),
    .up_op            (up_op[3]),
    .up_id            (up_id[3]),
    .up_addr          (up_addr[3]),
    .up_data          (up_data[3]),
    .up_last          (up_last[3]),
    .up_req_credit    (up_req_credit[3]),
    .up_snprsp_credit (up_snprsp_credit[3]),
    .dn_valid         (dn_valid[3]),
    .dn_core          (bank_dn_core[3]),
    .dn_id            (bank_dn_id[3]),
    .dn_err           (bank_dn_err[3]),
    .dn_state         (bank_dn_state[3]),
    .dn_ack           (bank_dn_ack[3]),
    .dn_data          (bank_dn_data[3]),
    .dn_last          (bank_dn_last[3]),
    .dn_credit        (dn_credit[3]),
    .mem_rd_valid     (bank_mem_rd_valid[3]),
    .mem_rd_addr      (bank_mem_rd_addr[3]),
    .mem_rd_entry     (bank_mem_rd_entry[3]),
    .mem_rd_credit    (bank_mem_rd_credit[3]),
    .mem_wr_valid     (bank_mem_wr_valid[3]),
    .mem_wr_addr      (bank_mem_wr_addr[3]),
    .mem_wr_data      (bank_mem_wr_data[3]),
    .mem_wr_last      (bank_mem_wr_last[3]),
    .mem_wr_credit    (bank_mem_wr_credit[3]),
    .fill_valid       (bank_fill_valid[3]),
    .fill_entry       (bank_fill_entry[3]),
    .fill_data        (bank_fill_data[3]),
    .fill_err         (bank_fill_err[3]),
    .flt_valid        (bank_flt_valid[3]),
    .flt_op           (bank_flt_op[3]),
    .flt_kind         (bank_flt_kind[3]),
    .flt_set          (bank_flt_set[3]),
    .flt_way          (bank_flt_way[3]),
    .flt_tag          (bank_flt_tag[3]),
    .flt_core         (bank_flt_core[3]),
    .flt_entry        (bank_flt_entry[3]),
    .flt_presence     (bank_flt_presence[3]),
    .flt_owner        (bank_flt_owner[3]),
    .flt_owner_valid  (bank_flt_owner_valid[3]),
    .flt_credit       (bank_flt_credit[3]),
    .fltr_valid       (bank_fltr_valid[3]),
    .fltr_entry       (bank_fltr_entry[3]),
    .fltr_presence    (bank_fltr_presence[3]),
    .fltr_owner       (bank_fltr_owner[3]),
    .fltr_owner_valid (bank_fltr_owner_valid[3]),
    .fltr_snooped     (bank_fltr_snooped[3]),
    .fltr_err         (bank_fltr_err[3]),
    .cfg_way_mask     (bank_cfg_way_mask[3]),
    .cfg_range_base   (bank_cfg_range_base[3]),
    .cfg_range_limit  (bank_cfg_range_limit[3]),
    .cfg_range_en     (bank_cfg_range_en[3]),
    .cfg_walk_start   (bank_cfg_walk_start[3]),
    .walk_busy        (bank_walk_busy[3]),
    .cfg_inject_data  (bank_cfg_inject_data[3]),
    .cfg_inject_tag   (bank_cfg_inject_tag[3]),
    .inject_data_done (bank_inject_data_done[3]),
    .inject_tag_done  (bank_inject_tag_done[3]),
    .err_valid        (bank_err_valid[3]),
    .err_kind         (bank_err_kind[3]),
    .err_no_requester (bank_err_no_requester[3]),
    .err_addr         (bank_err_addr[3]),
    .init_done        (bank_init_done[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (bank_scan_out[3])
  );

  // top chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[19:16];
  assign scan_out = {4'b0000, bank_scan_out[3], bank_scan_out[2], bank_scan_out[1], bank_scan_out[0]};

endmodule
