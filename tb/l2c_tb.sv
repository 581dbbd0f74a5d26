// ---------------------------------------------------------------
// l2c_tb.sv  Self-checking top-level testbench of Sousse-L2C
// ---------------------------------------------------------------

// Review rows R10 and R15 are asserted in the ECO revision's RTL. Its bench defines WALKER_LIMIT and adds the
// cases of l2c_tb_eco.sv, which +walker_limit turns on.

module l2c_tb;

  import l2c_tb_model_pkg::*;
  import l2c_tb_control_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef l2c_tb_model   model;
  typedef l2c_tb_control control;

  localparam logic [2:0] OP_READ_SHARED  = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE  = 3'd1;
  localparam logic [2:0] OP_WRITE_BACK   = 3'd3;
  localparam logic [2:0] OP_EVICT        = 3'd4;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_WAY_MASK     = 12'h010;
  localparam logic [11:0] REG_RANGE0_BASE  = 12'h020;
  localparam logic [11:0] REG_RANGE0_LIMIT = 12'h024;
  localparam logic [11:0] REG_RANGE1_BASE  = 12'h028;
  localparam logic [11:0] REG_RANGE1_LIMIT = 12'h02C;
  localparam logic [11:0] REG_RANGE3_LIMIT = 12'h03C;
  localparam logic [11:0] REG_WALK_STATUS  = 12'h040;
  localparam logic [11:0] REG_ERR_STATUS   = 12'h050;
  localparam logic [11:0] REG_ERR_COUNT    = 12'h054;
  localparam logic [11:0] REG_ERR_INFO     = 12'h058;
  localparam logic [11:0] REG_ERR_ADDR     = 12'h05C;
  localparam logic [11:0] REG_ERR_INJECT   = 12'h060;

  // way masks, core 3 in the top byte
  localparam logic [31:0] MASKS_RESET  = 32'hC030_0C03;
  localparam logic [31:0] MASKS_SHARED = 32'h0804_0201;
  localparam logic [31:0] MASKS_WIDE   = 32'h3008_0403;
  localparam logic [31:0] MASKS_MIXED  = 32'h0201_2010;
  localparam logic [31:0] MASKS_LOW    = 32'h8040_2010;

  // address regions by tag
  localparam int PRIVATE_TAG = 'h100;
  localparam int SHARED_TAG  = 'h200;
  localparam int SHARED_LAST = 'h2FF;
  localparam int SPARE_TAG   = 'h300;

  localparam int HIT_LATENCY_LIMIT = 11;
  localparam real BEATS_GOAL = 3.8;

  // ===========================================================
  // Clocks and resets
  // ===========================================================

  logic clk;
  logic pclk;
  // Both resets start high and fall after time zero, so that the
  // asynchronous clears see an edge whatever state the flops start in.
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset, so its edges drift against clk
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // ===========================================================
  // Design under test
  // ===========================================================

  logic           req_valid [4];
  logic           req_ready [4];
  logic [2:0]     req_op [4];
  logic [3:0]     req_id [4];
  logic [25:0]    req_addr [4];
  logic [127:0]   req_data [4];
  logic           req_last [4];
  logic           rsp_valid [4];
  logic           rsp_ready [4];
  logic [3:0]     rsp_id [4];
  logic           rsp_err [4];
  logic [2:0]     rsp_state [4];
  logic           rsp_ack [4];
  logic [127:0]   rsp_data [4];
  logic           rsp_last [4];
  logic           snp_valid [4];
  logic           snp_ready [4];
  logic [1:0]     snp_op [4];
  logic [25:0]    snp_addr [4];
  logic           snprsp_valid [4];
  logic           snprsp_ready [4];
  logic [1:0]     snprsp_kind [4];
  logic [25:0]    snprsp_addr [4];
  logic [127:0]   snprsp_data [4];
  logic           snprsp_last [4];

  logic           axi_awvalid;
  logic           axi_awready;
  logic [5:0]     axi_awid;
  logic [31:0]    axi_awaddr;
  logic [7:0]     axi_awlen;
  logic [2:0]     axi_awsize;
  logic [1:0]     axi_awburst;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [127:0]   axi_wdata;
  logic [15:0]    axi_wstrb;
  logic           axi_wlast;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [5:0]     axi_bid;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [5:0]     axi_arid;
  logic [31:0]    axi_araddr;
  logic [7:0]     axi_arlen;
  logic [2:0]     axi_arsize;
  logic [1:0]     axi_arburst;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [5:0]     axi_rid;
  logic [127:0]   axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_rlast;

  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;

  logic           scan_en;
  logic [19:0]    scan_in;
  logic [19:0]    scan_out;
  logic           err_irq;

  assign scan_en = 1'b0;
  assign scan_in = 20'h0;

  l2c dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .err_irq            (err_irq),
    .core0_req_valid    (req_valid[0]),
    .core0_req_ready    (req_ready[0]),
    .core0_req_op       (req_op[0]),
    .core0_req_id       (req_id[0]),
    .core0_req_addr     (req_addr[0]),
    .core0_req_data     (req_data[0]),
    .core0_req_last     (req_last[0]),
    .core0_rsp_valid    (rsp_valid[0]),
    .core0_rsp_ready    (rsp_ready[0]),
    .core0_rsp_id       (rsp_id[0]),
    .core0_rsp_err      (rsp_err[0]),
    .core0_rsp_state    (rsp_state[0]),
    .core0_rsp_ack      (rsp_ack[0]),
    .core0_rsp_data     (rsp_data[0]),
    .core0_rsp_last     (rsp_last[0]),
    .core0_snp_valid    (snp_valid[0]),
    .core0_snp_ready    (snp_ready[0]),
    .core0_snp_op       (snp_op[0]),
    .core0_snp_addr     (snp_addr[0]),
    .core0_snprsp_valid (snprsp_valid[0]),
    .core0_snprsp_ready (snprsp_ready[0]),
    .core0_snprsp_kind  (snprsp_kind[0]),
    .core0_snprsp_addr  (snprsp_addr[0]),
    .core0_snprsp_data  (snprsp_data[0]),
    .core0_snprsp_last  (snprsp_last[0]),
    .core1_req_valid    (req_valid[1]),
    .core1_req_ready    (req_ready[1]),
    .core1_req_op       (req_op[1]),
    .core1_req_id       (req_id[1]),
    .core1_req_addr     (req_addr[1]),
    .core1_req_data     (req_data[1]),
    .core1_req_last     (req_last[1]),
    .core1_rsp_valid    (rsp_valid[1]),
    .core1_rsp_ready    (rsp_ready[1]),
    .core1_rsp_id       (rsp_id[1]),
    .core1_rsp_err      (rsp_err[1]),
    .core1_rsp_state    (rsp_state[1]),
    .core1_rsp_ack      (rsp_ack[1]),
    .core1_rsp_data     (rsp_data[1]),
    .core1_rsp_last     (rsp_last[1]),
    .core1_snp_valid    (snp_valid[1]),
    .core1_snp_ready    (snp_ready[1]),
    .core1_snp_op       (snp_op[1]),
    .core1_snp_addr     (snp_addr[1]),
    .core1_snprsp_valid (snprsp_valid[1]),
    .core1_snprsp_ready (snprsp_ready[1]),
    .core1_snprsp_kind  (snprsp_kind[1]),
    .core1_snprsp_addr  (snprsp_addr[1]),
    .core1_snprsp_data  (snprsp_data[1]),
    .core1_snprsp_last  (snprsp_last[1]),
    .core2_req_valid    (req_valid[2]),
    .core2_req_ready    (req_ready[2]),
    .core2_req_op       (req_op[2]),
    .core2_req_id       (req_id[2]),
    .core2_req_addr     (req_addr[2]),
    .core2_req_data     (req_data[2]),
    .core2_req_last     (req_last[2]),
    .core2_rsp_valid    (rsp_valid[2]),
    .core2_rsp_ready    (rsp_ready[2]),
    .core2_rsp_id       (rsp_id[2]),
    .core2_rsp_err      (rsp_err[2]),
    .core2_rsp_state    (rsp_state[2]),
    .core2_rsp_ack      (rsp_ack[2]),
    .core2_rsp_data     (rsp_data[2]),
    .core2_rsp_last     (rsp_last[2]),
    .core2_snp_valid    (snp_valid[2]),
    .core2_snp_ready    (snp_ready[2]),
    .core2_snp_op       (snp_op[2]),
    .core2_snp_addr     (snp_addr[2]),
    .core2_snprsp_valid (snprsp_valid[2]),
    .core2_snprsp_ready (snprsp_ready[2]),
    .core2_snprsp_kind  (snprsp_kind[2]),
    .core2_snprsp_addr  (snprsp_addr[2]),
    .core2_snprsp_data  (snprsp_data[2]),
    .core2_snprsp_last  (snprsp_last[2]),
    .core3_req_valid    (req_valid[3]),
    .core3_req_ready    (req_ready[3]),
    .core3_req_op       (req_op[3]),
    .core3_req_id       (req_id[3]),
    .core3_req_addr     (req_addr[3]),
    .core3_req_data     (req_data[3]),
    .core3_req_last     (req_last[3]),
    .core3_rsp_valid    (rsp_valid[3]),
    .core3_rsp_ready    (rsp_ready[3]),
    .core3_rsp_id       (rsp_id[3]),
    .core3_rsp_err      (rsp_err[3]),
    .core3_rsp_state    (rsp_state[3]),
    .core3_rsp_ack      (rsp_ack[3]),
    .core3_rsp_data     (rsp_data[3]),
    .core3_rsp_last     (rsp_last[3]),
    .core3_snp_valid    (snp_valid[3]),
    .core3_snp_ready    (snp_ready[3]),
    .core3_snp_op       (snp_op[3]),
    .core3_snp_addr     (snp_addr[3]),
    .core3_snprsp_valid (snprsp_valid[3]),
    .core3_snprsp_ready (snprsp_ready[3]),
    .core3_snprsp_kind  (snprsp_kind[3]),
    .core3_snprsp_addr  (snprsp_addr[3]),
    .core3_snprsp_data  (snprsp_data[3]),
    .core3_snprsp_last  (snprsp_last[3]),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // ===========================================================
  // Core models, memory and APB master
  // ===========================================================

  for (genvar c = 0; c < 4; c++) begin : g_core
    l2c_tb_core #(.INDEX(c)) core (
      .clk          (clk),
      .rst_n        (rst_n),
      .req_valid    (req_valid[c]),
      .req_ready    (req_ready[c]),
      .req_op       (req_op[c]),
      .req_id       (req_id[c]),
      .req_addr     (req_addr[c]),
      .req_data     (req_data[c]),
      .req_last     (req_last[c]),
      .rsp_valid    (rsp_valid[c]),
      .rsp_ready    (rsp_ready[c]),
      .rsp_id       (rsp_id[c]),
      .rsp_err      (rsp_err[c]),
      .rsp_state    (rsp_state[c]),
      .rsp_ack      (rsp_ack[c]),
      .rsp_data     (rsp_data[c]),
      .rsp_last     (rsp_last[c]),
      .snp_valid    (snp_valid[c]),
      .snp_ready    (snp_ready[c]),
      .snp_op       (snp_op[c]),
      .snp_addr     (snp_addr[c]),
      .snprsp_valid (snprsp_valid[c]),
      .snprsp_ready (snprsp_ready[c]),
      .snprsp_kind  (snprsp_kind[c]),
      .snprsp_addr  (snprsp_addr[c]),
      .snprsp_data  (snprsp_data[c]),
      .snprsp_last  (snprsp_last[c])
    );
  end

  l2c_tb_axi_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  l2c_tb_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

`ifdef WALKER_LIMIT
  l2c_tb_eco_cases eco_cases (
    .clk      (clk),
    .pclk     (pclk),
    .apb_psel (apb_psel)
  );
`endif

  // ===========================================================
  // Port monitors
  // ===========================================================

  bit     rst_n_seen = '0;
  bit     reset_applied = '0;
  int     release_edges = 8;
  bit     presetn_seen = '0;
  int     reset_edge_requests = '0;
  int     presetn_edge_accesses = '0;
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    model::cycle++;
    if (model::cycle > watchdog_cycles) begin
      model::fail($sformatf("watchdog: test %s still running after %0d cycles", model::test_name,
                            watchdog_cycles));
      model::finish();
    end

    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (req_ready[c] || snprsp_ready[c]) begin
          model::fail($sformatf("core %0d req_ready %0d snprsp_ready %0d while rst_n is asserted",
                                c, req_ready[c], snprsp_ready[c]));
        end
        if (rsp_valid[c] || snp_valid[c]) begin
          model::fail($sformatf("core %0d rsp_valid %0d snp_valid %0d while rst_n is asserted",
                                c, rsp_valid[c], snp_valid[c]));
        end
        if (rst_n_seen && (req_valid[c] || snprsp_valid[c])) begin
          reset_edge_requests++;
        end
      end
      if (axi_awvalid || axi_wvalid || axi_arvalid) begin
        model::fail("AXI valid output while rst_n is asserted");
      end
    end
    rst_n_seen = rst_n;

    // The synchronizer lifts the gate of the core outputs on the second
    // edge after rst_n rises, and the constraints give that rise a second
    // cycle to reach the ports. The outputs' own terms must therefore still
    // be low in the cycles around it.
    release_edges = !rst_n ? 0 : release_edges + (release_edges < 8);
    if (reset_applied && rst_n && release_edges <= 4) begin
      for (int c = 0; c < 4; c++) begin
        if (req_ready[c] || snprsp_ready[c] || rsp_valid[c] || snp_valid[c]) begin
          model::fail($sformatf("core %0d output high %0d edges after rst_n rose (req_ready %0d snprsp_ready %0d rsp_valid %0d snp_valid %0d)",
                                c, release_edges, req_ready[c], snprsp_ready[c], rsp_valid[c], snp_valid[c]));
        end
      end
    end

    // err_irq is registered with a synchronous reset, so its power-up value
    // stands until the first edge in reset has passed.
    if (err_irq && !model::irq_allowed && reset_applied) begin
      model::fail("err_irq raised with no uncorrectable error caused by the test");
    end
    if (!rst_n) begin
      reset_applied = 1'b1;
    end
  end

  always @(posedge pclk) begin
    if ((!presetn || !rst_n) && apb_pready) begin
      model::fail($sformatf("apb_pready high while a reset is asserted (presetn %0d rst_n %0d)",
                            presetn, rst_n));
    end
    if (!presetn && presetn_seen && apb_psel && apb_penable) begin
      presetn_edge_accesses++;
    end
    presetn_seen = presetn;
  end

  // ===========================================================
  // Common tasks
  // ===========================================================

  function automatic logic [25:0] line_at(int tag, int set, int bank);
    return {18'(tag), 6'(set), 2'(bank)};
  endfunction

  function automatic logic [31:0] page_base(int tag);
    return 32'(tag) << 14;
  endfunction

  function automatic logic [31:0] page_limit(int tag);
    return (32'(tag) << 14) | 32'h3000;
  endfunction

  task automatic tick(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit cores_busy();
    return control::busy[0] || control::busy[1] || control::busy[2] || control::busy[3];
  endfunction

  task automatic wait_idle(int limit = 20000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      quiet = cores_busy() ? 0 : quiet + 1;
      if (quiet >= 8) return;
    end
    g_core[0].core.report_pending();
    g_core[1].core.report_pending();
    g_core[2].core.report_pending();
    g_core[3].core.report_pending();
    model::fail($sformatf("cores still busy after %0d cycles (outstanding %0d %0d %0d %0d)", limit,
                          control::outstanding[0], control::outstanding[1],
                          control::outstanding[2], control::outstanding[3]));
    model::finish();
  endtask

  // Waits for one core while the others keep streaming.
  task automatic wait_core(int core, int limit = 20000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      quiet = control::busy[core] ? 0 : quiet + 1;
      if (quiet >= 8) return;
    end
    model::fail($sformatf("core %0d still busy after %0d cycles", core, limit));
    model::finish();
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 4; c++) begin
      control::random_on[c] = 1'b0;
      control::stream[c] = 1'b0;
    end
    wait_idle();
  endtask

  function automatic void core_store(int core, logic [25:0] line);
    case (core)
      0: g_core[0].core.store(line);
      1: g_core[1].core.store(line);
      2: g_core[2].core.store(line);
      default: g_core[3].core.store(line);
    endcase
  endfunction

  function automatic void core_drop(int core, logic [25:0] line);
    case (core)
      0: g_core[0].core.drop(line);
      1: g_core[1].core.drop(line);
      2: g_core[2].core.drop(line);
      default: g_core[3].core.drop(line);
    endcase
  endfunction

  function automatic logic [2:0] core_state(int core, logic [25:0] line);
    case (core)
      0: return g_core[0].core.state(line);
      1: return g_core[1].core.state(line);
      2: return g_core[2].core.state(line);
      default: return g_core[3].core.state(line);
    endcase
  endfunction

  function automatic bit core_shared_copy(int core, logic [25:0] line);
    case (core)
      0: return g_core[0].core.shared_copy(line);
      1: return g_core[1].core.shared_copy(line);
      2: return g_core[2].core.shared_copy(line);
      default: return g_core[3].core.shared_copy(line);
    endcase
  endfunction

  // Sends one request and waits until the core is idle again.
  task automatic request(int core, logic [2:0] op, logic [25:0] line);
    control::push(core, op, line);
    wait_idle();
  endtask

  // Leaves a line in the core's cache in I, by drop, Evict or WriteBack.
  task automatic release_line(int core, logic [25:0] line);
    logic [2:0] state;
    state = core_state(core, line);
    if (state == model::ST_M) begin
      request(core, OP_WRITE_BACK, line);
    end else if (state != model::ST_I) begin
      if (core_shared_copy(core, line)) begin
        request(core, OP_EVICT, line);
      end else begin
        core_drop(core, line);
      end
    end
  endtask

  // ===========================================================
  // Register access
  // ===========================================================

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    bit          expected;
    apb.access(1'b1, address, data, read_data, error, done);
    if (!done) begin
      model::fail($sformatf("APB write of %h to %h did not complete", data, address));
      return;
    end
    expected = model::register_write(address, data);
    if (error != expected) begin
      model::fail($sformatf("APB write of %h to %h: PSLVERR %0d, expected %0d", data, address,
                            error, expected));
    end
    if (apb.wait_states < 1) begin
      model::fail($sformatf("APB write to %h completed with no wait state", address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    bit          error;
    bit          done;
    bit          known;
    apb.access(1'b0, address, 32'h0, data, error, done);
    if (!done) begin
      model::fail($sformatf("APB read of %h did not complete", address));
      return;
    end
    if (error) begin
      model::fail($sformatf("APB read of %h: PSLVERR", address));
    end
    if (apb.wait_states < 1) begin
      model::fail($sformatf("APB read of %h completed with no wait state", address));
    end
    expected = model::register_read(address, known);
    mask = model::read_mask(address);
    if (known && (data & mask) !== (expected & mask)) begin
      model::fail($sformatf("APB read of %h returned %h, expected %h (mask %h)", address, data,
                            expected, mask));
    end
    if (address == REG_WALK_STATUS && (data[31:8] != 0 || data[3:1] != 0 || data[0] != |data[7:4])) begin
      model::fail($sformatf("WALK_STATUS %h: busy is not the OR of the bank bits", data));
    end
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [11:0] addresses [$] = '{12'h000, 12'h004, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C,
                                   12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h050,
                                   12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h100, 12'hFFC};
    foreach (addresses[i]) begin
      reg_read(addresses[i], data);
    end
  endtask

  task automatic check_error_registers();
    logic [31:0] data;
    for (logic [11:0] address = REG_ERR_STATUS; address <= REG_ERR_INJECT; address += 4) begin
      reg_read(address, data);
    end
  endtask

  task automatic wait_walk();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(REG_WALK_STATUS, status);
      if (status[0] == 1'b0) return;
    end
    model::fail("walker still busy after 400 status reads");
  endtask

  task automatic configure_shared();
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    wait_walk();
  endtask

  task automatic check_irq();
    tick(4);
    if (err_irq !== model::irq) begin
      model::fail($sformatf("err_irq %0d, expected %0d", err_irq, model::irq));
    end
  endtask

  // ===========================================================
  // Reset
  // ===========================================================

  // Asserts rst_n between edges, with the cores' requests still presented.
  task automatic assert_rst_n();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    model::reset_registers();
  endtask

  // Releases rst_n; the cache then loses its contents and memory keeps its own.
  task automatic release_rst_n();
    model::forget_lines();
    memory.export_lines();
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    tick(12);
    #(period_ns * 0.3);
    presetn = 1'b1;
    tick(4);
    release_rst_n();
    tick(300);
  endtask

  // ===========================================================
  // Pools of lines
  // ===========================================================

  function automatic void private_pool(int core, int lines, int first_set);
    control::pool[core].delete();
    for (int i = 0; i < lines; i++) begin
      control::pool[core].push_back(line_at(PRIVATE_TAG + core * 16 + i / 16, first_set + i % 16, i % 4));
    end
  endfunction

  function automatic void add_shared_pool(int core);
    // six lines in one set of bank 0 force shared victims with four shared ways
    for (int i = 0; i < 6; i++) begin
      control::pool[core].push_back(line_at(SHARED_TAG + i, 3, 0));
    end
    for (int i = 0; i < 3; i++) begin
      control::pool[core].push_back(line_at(SHARED_TAG + 8 + i, 7, 2));
    end
    control::pool[core].push_back(line_at(SHARED_TAG + 12, 1, 1));
    control::pool[core].push_back(line_at(SHARED_TAG + 13, 60, 3));
    control::pool[core].push_back(line_at(SHARED_TAG + 14, 33, 1));
  endfunction

  task automatic random_traffic(int cycles, bit with_private);
    for (int c = 0; c < 4; c++) begin
      control::pool[c].delete();
      if (with_private) private_pool(c, 16, 40);
      add_shared_pool(c);
      control::random_on[c] = 1'b1;
    end
    tick(cycles);
  endtask

  // ===========================================================
  // Tests
  // ===========================================================

  // Sustained private read hits, each core on its own bank, the pairing rotating.
  task automatic test_workload();
    longint beats;
    longint window;
    real    figure;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 16; s++) begin
          control::push(c, OP_READ_SHARED, line_at(PRIVATE_TAG + c, s, b));
        end
      end
    end
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      control::max_outstanding[c] = 8;
    end

    window = 0;
    beats = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int c = 0; c < 4; c++) begin
        control::pool[c].delete();
        for (int s = 0; s < 16; s++) begin
          control::pool[c].push_back(line_at(PRIVATE_TAG + c, s, (c + phase) % 4));
        end
        control::stream[c] = 1'b1;
      end
      tick(100);
      control::clear_counters();
      tick(200);
      window += 200;
      $display("workload phase %0d read beats by core %0d %0d %0d %0d", phase, control::read_beats[0], control::read_beats[1],
               control::read_beats[2], control::read_beats[3]);
      beats += control::read_beats[0] + control::read_beats[1] + control::read_beats[2] +
               control::read_beats[3];
    end
    figure = real'(beats) / real'(window);
    $display("FIGURE beats_per_cycle %0.3f", figure);
    stop_traffic();
    if (figure < BEATS_GOAL) begin
      model::fail($sformatf("read beats a cycle %0.3f below %0.1f", figure, BEATS_GOAL));
    end
  endtask

  // Largest first-beat latency of uncontended private read hits.
  task automatic test_latency();
    int     worst;
    longint reads_before;
    worst = 0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        logic [25:0] line;
        line = line_at(PRIVATE_TAG + c, 5 + b * 3, b);
        request(c, OP_READ_SHARED, line);
        core_drop(c, line);
      end
    end
    reads_before = control::memory_reads;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 4; b++) begin
          logic [25:0] line;
          line = line_at(PRIVATE_TAG + c, 5 + b * 3, b);
          tick(round * 3);
          request(c, OP_READ_SHARED, line);
          core_drop(c, line);
          if (control::last_latency[c] > worst) worst = control::last_latency[c];
        end
      end
    end
    if (control::memory_reads != reads_before) begin
      model::fail("a read that should hit went to memory");
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > HIT_LATENCY_LIMIT) begin
      model::fail($sformatf("hit latency %0d above %0d cycles", worst, HIT_LATENCY_LIMIT));
    end
  endtask

  // Two ways of one core, so tree pseudo-LRU is plain LRU: the way not touched last is the victim.
  // Every core works on its own ways of every bank at once.
  task automatic victim_order();
    logic [25:0] first [$];
    logic [25:0] second [$];
    logic [25:0] third [$];
    logic [25:0] kept [$];
    logic [25:0] evicted [$];
    int          owner [$];
    longint      reads [$];
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int touch = 0; touch < 2; touch++) begin
          owner.push_back(c);
          first.push_back(line_at(PRIVATE_TAG + 'h40 + c * 4, 60 + touch, b));
          second.push_back(line_at(PRIVATE_TAG + 'h41 + c * 4, 60 + touch, b));
          third.push_back(line_at(PRIVATE_TAG + 'h42 + c * 4, 60 + touch, b));
          kept.push_back(touch == 0 ? first[$] : second[$]);
          evicted.push_back(touch == 0 ? second[$] : first[$]);
        end
      end
    end

    read_and_drop(owner, first);
    read_and_drop(owner, second);
    read_and_drop(owner, kept);
    read_and_drop(owner, third);

    foreach (kept[i]) reads.push_back(reads_of(kept[i]));
    read_and_drop(owner, kept);
    foreach (kept[i]) begin
      if (reads_of(kept[i]) != reads[i]) begin
        model::fail($sformatf("core %0d line %h touched last was evicted, expected %h", owner[i],
                              kept[i], evicted[i]));
      end
    end
    foreach (evicted[i]) reads[i] = reads_of(evicted[i]);
    read_and_drop(owner, evicted);
    foreach (evicted[i]) begin
      if (reads_of(evicted[i]) == reads[i]) begin
        model::fail($sformatf("core %0d line %h touched first was kept", owner[i], evicted[i]));
      end
    end
    $display("COVER victim order of a two-way mask in every bank, each way touched last");
  endtask

  task automatic read_and_drop(int owner [$], logic [25:0] lines [$]);
    foreach (lines[i]) control::push(owner[i], OP_READ_SHARED, lines[i]);
    wait_idle();
    foreach (lines[i]) core_drop(owner[i], lines[i]);
  endtask

  // Shared-line throughput, then races of every operation on shared lines.
  task automatic test_shared();
    longint updates;
    real    figure;
    configure_shared();

    for (int c = 0; c < 4; c++) begin
      control::pool[c].delete();
      for (int s = 0; s < 8; s++) begin
        control::pool[c].push_back(line_at(SHARED_TAG + 'h20 + c, 16 + s, s % 4));
      end
      control::stream[c] = 1'b1;
    end
    tick(150);
    control::clear_counters();
    tick(500);
    updates = control::completed[0] + control::completed[1] + control::completed[2] +
              control::completed[3];
    figure = real'(updates) / 500.0;
    $display("FIGURE shared_updates_per_cycle %0.3f", figure);
    $display("COVER R4 shared-line workload, %0d filter updates in 500 cycles", updates);
    stop_traffic();

    for (int c = 0; c < 4; c++) begin
      control::compack_delay[c] = 8;
      control::reserved_ops[c] = 1'b1;
      control::rsp_ready_percent[c] = 85;
      control::snp_ready_percent[c] = 85;
    end
    random_traffic(1200, 1'b0);
    stop_traffic();
    $display("snoops taken %0d %0d %0d %0d", control::snoops[0], control::snoops[1],
             control::snoops[2], control::snoops[3]);
    if (control::snoops[0] + control::snoops[1] + control::snoops[2] + control::snoops[3] == 0) begin
      model::fail("shared races sent no snoop");
    end

    // every line read back by every core
    for (int c = 0; c < 4; c++) begin
      foreach (control::pool[c][i]) begin
        logic [25:0] line;
        line = control::pool[c][i];
        if (core_state(c, line) == model::ST_I) request(c, OP_READ_SHARED, line);
      end
    end
  endtask

  // Four ranges with shared ways 0 to 3, every bank, grants checked strictly after the walk.
  task automatic shared_ranges();
    logic [25:0] shared_lines [$];
    logic [25:0] private_lines [$];
    reg_write(REG_WAY_MASK, MASKS_LOW);
    for (int range = 1; range < 4; range++) begin
      reg_write(REG_RANGE0_LIMIT + 12'(8 * range), page_limit(SPARE_TAG + 'h20 * range + 'h3));
      reg_write(REG_RANGE0_BASE + 12'(8 * range), page_base(SPARE_TAG + 'h20 * range) | 32'h1);
    end
    wait_walk();

    // one line of each range in one set of each bank fills the four shared ways
    for (int bank = 0; bank < 4; bank++) begin
      shared_lines.push_back(line_at(SHARED_TAG + 'h50 + bank, 50, bank));
      for (int range = 1; range < 4; range++) begin
        shared_lines.push_back(line_at(SPARE_TAG + 'h20 * range + bank % 4, 50, bank));
      end
      private_lines.push_back(line_at(SPARE_TAG + 'h20 * 1 - 1, 51, bank));
      private_lines.push_back(line_at(SPARE_TAG + 'h20 * 3 + 'h4, 51, bank));
    end
    foreach (shared_lines[i]) begin
      if (!model::in_ranges(shared_lines[i])) model::fail($sformatf("bench line %h private_lines the ranges", shared_lines[i]));
      control::push(i % 4, OP_READ_SHARED, shared_lines[i]);
    end
    wait_idle();
    foreach (shared_lines[i]) begin
      control::push((i + 1) % 4, OP_READ_SHARED, shared_lines[i]);
    end
    wait_idle();
    foreach (shared_lines[i]) begin
      control::push((i + 2) % 4, OP_READ_UNIQUE, shared_lines[i]);
    end
    wait_idle();
    foreach (shared_lines[i]) begin
      control::push((i + 3) % 4, OP_READ_SHARED, shared_lines[i]);
    end
    wait_idle();
    foreach (private_lines[i]) begin
      if (model::in_ranges(private_lines[i])) model::fail($sformatf("bench line %h shared_lines a range", private_lines[i]));
      control::push(i % 4, OP_READ_SHARED, private_lines[i]);
    end
    wait_idle();

    // hits on the shared ways log no error
    check_error_registers();
    foreach (shared_lines[i]) begin
      for (int c = 0; c < 4; c++) release_line(c, shared_lines[i]);
    end
    foreach (private_lines[i]) release_line(i % 4, private_lines[i]);
    $display("COVER R4 shared lines of four ranges in every bank and shared ways 0 to 3, strict grants after the walk");
  endtask

  // Dirty shared lines read back through SnpRespData, several tracker entries per bank.
  task automatic snoop_data_beats();
    logic [25:0] lines [$];
    for (int bank = 0; bank < 4; bank++) begin
      lines.delete();
      for (int i = 0; i < 6; i++) begin
        lines.push_back(line_at(SHARED_TAG + 'h60 + i, 52 + i, bank));
      end
      foreach (lines[i]) control::push(0, OP_READ_UNIQUE, lines[i]);
      wait_idle();
      foreach (lines[i]) core_store(0, lines[i]);
      for (int c = 1; c < 4; c++) begin
        foreach (lines[i]) control::push(c, OP_READ_SHARED, lines[i]);
      end
      wait_idle();
      foreach (lines[i]) begin
        if (core_state(0, lines[i]) != model::ST_S) begin
          model::fail($sformatf("line %h: core 0 in %0d after SnpShared, expected S", lines[i],
                                core_state(0, lines[i])));
        end
      end
      // the L2 copy is dirty now, read again after the holders leave
      foreach (lines[i]) begin
        for (int c = 0; c < 4; c++) release_line(c, lines[i]);
      end
      foreach (lines[i]) control::push(bank, OP_READ_SHARED, lines[i]);
      wait_idle();
      foreach (lines[i]) release_line(bank, lines[i]);
    end
    $display("COVER R4 SnpRespData of six dirty lines per bank, all four beats changed, three readers each");
  endtask

  task automatic test_shared_second();
    shared_ranges();
    snoop_data_beats();
  endtask

  // Walker under traffic, configuration writes during a walk, and review row R5.
  task automatic test_walker();
    logic [25:0] first;
    logic [25:0] second;
    longint      reads;
    configure_shared();

    // walks under traffic
    for (int c = 0; c < 4; c++) begin
      control::compack_delay[c] = 6;
    end
    random_traffic(250, 1'b1);
    reg_write(REG_WAY_MASK, MASKS_WIDE);
    tick(40);
    reg_write(REG_RANGE1_LIMIT, page_limit(SPARE_TAG + 3));
    reg_write(REG_RANGE1_BASE, page_base(SPARE_TAG) | 32'h1);
    tick(20);
    reg_write(REG_WAY_MASK, MASKS_MIXED);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    wait_walk();
    tick(100);
    reg_write(REG_RANGE1_BASE, page_base(SPARE_TAG));
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    wait_walk();
    tick(100);
    stop_traffic();
    $display("COVER walker under traffic with mask and range writes during a walk");

    // A line left in a way that is taken from its owner is written back and dropped.
    for (int c = 0; c < 4; c++) begin
      foreach (control::pool[c][i]) release_line(c, control::pool[c][i]);
    end
    reg_write(REG_RANGE0_BASE, 32'h0);
    reg_write(REG_WAY_MASK, MASKS_RESET);
    wait_walk();
    first = line_at(SPARE_TAG + 8, 12, 1);
    second = line_at(SPARE_TAG + 9, 12, 1);
    request(0, OP_READ_UNIQUE, first);
    request(0, OP_READ_UNIQUE, second);
    core_store(0, first);
    core_store(0, second);
    request(0, OP_WRITE_BACK, first);
    request(0, OP_WRITE_BACK, second);
    reg_write(REG_WAY_MASK, MASKS_RESET & 32'hFFFF_FF00 | 32'h0000_0001);
    wait_walk();
    reads = control::memory_reads;
    request(1, OP_READ_SHARED, first);
    request(1, OP_READ_SHARED, second);
    if (control::memory_reads - reads != 1) begin
      model::fail($sformatf("after taking one of two ways, %0d of the two lines missed, expected 1",
                            control::memory_reads - reads));
    end
    core_drop(1, first);
    core_drop(1, second);

    // R5 shrink: core 1 holds a shared line in M, the range shrinks, core 0 reads it
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    wait_walk();
    first = line_at(SHARED_LAST - 2, 9, 2);
    request(1, OP_READ_UNIQUE, first);
    core_store(1, first);
    model::class_exact = 1'b0;
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST - 4));
    request(0, OP_READ_SHARED, first);
    wait_walk();
    wait_idle();
    release_line(0, first);
    release_line(1, first);
    $display("COVER R5 range shrink with the line held in M by another core");

    // R5 widen: core 2 cleans its private copy, the range widens, core 3 reads
    second = line_at(SHARED_LAST + 'h40, 9, 2);
    request(2, OP_READ_UNIQUE, second);
    core_store(2, second);
    request(2, OP_WRITE_BACK, second);
    reg_write(REG_RANGE1_LIMIT, page_limit(SHARED_LAST + 'h40));
    reg_write(REG_RANGE1_BASE, page_base(SHARED_LAST + 'h40) | 32'h1);
    request(3, OP_READ_SHARED, second);
    wait_walk();
    wait_idle();
    release_line(3, second);
    model::class_exact = 1'b1;
    request(0, OP_READ_SHARED, second);
    request(1, OP_READ_SHARED, first);
    $display("COVER R5 range widen after the private copy was cleaned");
  endtask

  // Tracker entries are taken lowest first, and a core that holds none keeps
  // one in reserve. Three reads from core 0, then one each from cores 1 and 3,
  // all with CompAck held, leave only the last entry of the bank to core 2.
  task automatic hold_five_entries(int round, ref logic [25:0] held [$], input int bank = 0);
    int cores [5] = '{0, 0, 0, 1, 3};
    control::compack_hold[0] = 1'b1;
    control::compack_hold[1] = 1'b1;
    control::compack_hold[3] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      logic [25:0] line;
      line = line_at(SHARED_TAG + 'hA0 + round * 8 + i, 48 + i, bank);
      forget_cycles(cores[i], line);
      control::push(cores[i], OP_READ_SHARED, line);
      wait_response(cores[i], line, 2000);
      held.push_back(line);
    end
  endtask

  task automatic release_five_entries(logic [25:0] held [$]);
    int cores [5] = '{0, 0, 0, 1, 3};
    control::compack_hold[0] = 1'b0;
    control::compack_hold[1] = 1'b0;
    control::compack_hold[3] = 1'b0;
    foreach (held[i]) begin
      for (int cycles = 0; !control::compack_cycle.exists(key(cores[i], held[i])); cycles++) begin
        if (cycles == 2000) begin
          model::fail($sformatf("core %0d sent no CompAck for line %h", cores[i], held[i]));
          break;
        end
        @(posedge clk);
      end
    end
  endtask

  task automatic evict_five_entries(ref logic [25:0] held [$]);
    int cores [5] = '{0, 0, 0, 1, 3};
    foreach (held[i]) request(cores[i], OP_EVICT, held[i]);
    held.delete();
  endtask

  // Lines below each range's new base, and above one range's new limit, are removed by the walk.
  task automatic walker_range_moves();
    logic [25:0] below [4];
    logic [25:0] above;
    logic [25:0] middle;
    logic [25:0] kept;
    longint      reads [4];
    longint      reads_above;

    // four ranges of 64 pages each
    for (int n = 0; n < 4; n++) begin
      reg_write(12'(REG_RANGE0_LIMIT + n * 8), page_limit(SHARED_TAG + 'h40 * n + 'h3F));
      reg_write(12'(REG_RANGE0_BASE + n * 8), page_base(SHARED_TAG + 'h40 * n) | 32'h1);
    end
    wait_walk();

    // below: dirty in the L2 and held in S; above: dirty in a core; middle: held in S
    for (int n = 0; n < 4; n++) begin
      below[n] = line_at(SHARED_TAG + 'h40 * n + 'h4, 30 + n, 0);
      request(0, OP_READ_UNIQUE, below[n]);
      core_store(0, below[n]);
      request(0, OP_WRITE_BACK, below[n]);
      request(1, OP_READ_SHARED, below[n]);
    end
    above = line_at(SHARED_TAG + 'hFC, 35, 0);
    middle = line_at(SHARED_TAG + 'hA0, 36, 0);
    kept = line_at(SHARED_TAG + 'h10, 37, 0);
    request(2, OP_READ_UNIQUE, above);
    core_store(2, above);
    request(3, OP_READ_SHARED, middle);
    request(3, OP_READ_SHARED, kept);

    // the walker snoops lines that are now private by address
    model::class_exact = 1'b0;
    for (int n = 0; n < 4; n++) begin
      reg_write(12'(REG_RANGE0_BASE + n * 8), page_base(SHARED_TAG + 'h40 * n + 'h8) | 32'h1);
    end
    reg_write(REG_RANGE3_LIMIT, page_limit(SHARED_TAG + 'hF7));
    wait_walk();
    wait_idle();
    model::class_exact = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (core_state(1, below[n]) != model::ST_I) begin
        model::fail($sformatf("core 1 still holds line %h, below the new base of range %0d, after the walk",
                              below[n], n));
      end
    end
    if (core_state(2, above) != model::ST_I) begin
      model::fail($sformatf("core 2 still holds line %h, above the new limit of range 3, after the walk", above));
    end
    if (core_state(3, middle) != model::ST_S) begin
      model::fail($sformatf("core 3 lost line %h, still inside range 2, in the walk", middle));
    end
    if (core_state(3, kept) != model::ST_S) begin
      model::fail($sformatf("core 3 lost line %h, still inside range 0, in the walk", kept));
    end

    // every line now misses, allocates as private and returns the dirty data
    for (int n = 0; n < 4; n++) reads[n] = reads_of(below[n]);
    reads_above = reads_of(above);
    for (int n = 0; n < 4; n++) control::push(0, OP_READ_SHARED, below[n]);
    control::push(1, OP_READ_SHARED, above);
    wait_idle();
    for (int n = 0; n < 4; n++) begin
      if (reads_of(below[n]) - reads[n] != 1) begin
        model::fail($sformatf("line %h, below the new base of range %0d, read %0d times from memory after the walk, expected once",
                              below[n], n, reads_of(below[n]) - reads[n]));
      end
      core_drop(0, below[n]);
    end
    if (reads_of(above) - reads_above != 1) begin
      model::fail($sformatf("line %h, above the new limit of range 3, read %0d times from memory after the walk, expected once",
                            above, reads_of(above) - reads_above));
    end
    core_drop(1, above);
    request(3, OP_EVICT, middle);
    request(3, OP_EVICT, kept);
    $display("COVER range bases moved up and a limit moved down over held lines, each range in one walk");
  endtask

  // The walker waits for tracker entries that hold the line it must remove.
  task automatic walker_held_lines();
    logic [25:0] entries [$];
    logic [25:0] held;
    logic [25:0] hit;
    logic [25:0] filling;
    logic [25:0] early;
    logic [31:0] status;
    longint      reads;
    int          worst;
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    for (int n = 1; n < 4; n++) reg_write(12'(REG_RANGE0_BASE + n * 8), 32'h0);
    wait_walk();

    // core 2's shared line in the last entry, CompAck held while the range moves off it
    hold_five_entries(0, entries);
    held = line_at(SHARED_TAG + 'h18, 33, 0);
    forget_cycles(2, held);
    control::compack_hold[2] = 1'b1;
    control::push(2, OP_READ_SHARED, held);
    wait_response(2, held, 2000);
    release_five_entries(entries);
    model::class_exact = 1'b0;
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG + 'h20) | 32'h1);
    tick(250);
    reg_read(REG_WALK_STATUS, status);
    if (status[0] != 1'b1) begin
      model::fail($sformatf("walk ended while core 2 still held the CompAck of line %h, which the walk removes",
                            held));
    end
    control::compack_hold[2] = 1'b0;
    wait_walk();
    wait_idle();
    model::class_exact = 1'b1;
    evict_five_entries(entries);
    if (!control::snoop_cycle.exists(key(2, held)) || !control::compack_cycle.exists(key(2, held))) begin
      model::fail($sformatf("line %h: core 2 snooped %0d, CompAck sent %0d, expected both", held,
                            control::snoop_cycle.exists(key(2, held)), control::compack_cycle.exists(key(2, held))));
    end else if (control::snoop_cycle[key(2, held)] <= control::compack_cycle[key(2, held)]) begin
      model::fail($sformatf("walker snooped core 2 on line %h at cycle %0d, ahead of its CompAck at %0d", held,
                            control::snoop_cycle[key(2, held)], control::compack_cycle[key(2, held)]));
    end
    if (core_state(2, held) != model::ST_I) begin
      model::fail($sformatf("core 2 still holds line %h after the walk", held));
    end
    reads = reads_of(held);
    request(1, OP_READ_SHARED, held);
    if (reads_of(held) - reads != 1) begin
      model::fail($sformatf("line %h read %0d times from memory after the walk, expected once", held,
                            reads_of(held) - reads));
    end
    core_drop(1, held);
    $display("COVER walker reaches a shared line in the last tracker entry whose CompAck is held, and waits for it");

    // The same early in the walk. A walker that waits takes no lookups, so
    // core 0's private hits in the set keep the uncontended latency.
    hit = line_at(PRIVATE_TAG + 'h2C, 1, 0);
    request(0, OP_READ_SHARED, hit);
    core_drop(0, hit);
    hold_five_entries(1, entries);
    held = line_at(SHARED_TAG + 'h28, 1, 0);
    forget_cycles(2, held);
    control::compack_hold[2] = 1'b1;
    control::push(2, OP_READ_SHARED, held);
    wait_response(2, held, 2000);
    release_five_entries(entries);
    model::class_exact = 1'b0;
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG + 'h30) | 32'h1);
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      tick(i % 5);
      control::push(0, OP_READ_SHARED, hit);
      wait_core(0);
      core_drop(0, hit);
      if (control::last_latency[0] > worst) worst = control::last_latency[0];
    end
    reg_read(REG_WALK_STATUS, status);
    if (status[0] != 1'b1) begin
      model::fail($sformatf("walk ended while core 2 still held the CompAck of line %h in set 1", held));
    end
    if (worst > HIT_LATENCY_LIMIT) begin
      model::fail($sformatf("hit latency %0d above %0d cycles while the walker waits for line %h", worst,
                            HIT_LATENCY_LIMIT, held));
    end
    control::compack_hold[2] = 1'b0;
    wait_walk();
    wait_idle();
    model::class_exact = 1'b1;
    evict_five_entries(entries);
    if (core_state(2, held) != model::ST_I) begin
      model::fail($sformatf("core 2 still holds line %h after the walk", held));
    end
    $display("COVER walker waits in set 1 for the last tracker entry, private hits in the set take %0d cycles", worst);

    // Private lines whose fill is slow while the owner's way is taken away.
    // Bank 1's walker rescans set 2 until its fill ends, and bank 0's set 34.
    filling = line_at(PRIVATE_TAG + 'h28, 34, 0);
    early = line_at(PRIVATE_TAG + 'h28, 2, 1);
    control::slow_latency = 400;
    control::slow_line[filling] = 1'b1;
    control::slow_line[early] = 1'b1;
    control::push(2, OP_READ_SHARED, filling);
    control::push(2, OP_READ_SHARED, early);
    tick(60);
    reg_write(REG_WAY_MASK, MASKS_SHARED & 32'hFF00_FFFF | 32'h0010_0000);
    wait_idle();
    wait_walk();
    for (int i = 0; i < 2; i++) begin
      logic [25:0] line;
      line = i == 0 ? filling : early;
      control::slow_line.delete(line);
      core_drop(2, line);
      reads = reads_of(line);
      request(2, OP_READ_SHARED, line);
      if (reads_of(line) - reads != 1) begin
        model::fail($sformatf("line %h filled into a way taken from its owner during the fill: read %0d times after the walk, expected once",
                              line, reads_of(line) - reads));
      end
      core_drop(2, line);
    end
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    wait_walk();
    $display("COVER walker reaches a private line whose fill is outstanding in a way taken from its owner");
  endtask

  task automatic test_walker_second();
    // lines left by the R5 cases
    release_line(0, line_at(SHARED_LAST + 'h40, 9, 2));
    release_line(1, line_at(SHARED_LAST - 2, 9, 2));
    walker_range_moves();
    walker_held_lines();
  endtask

  // ECC injection, memory errors and the error log.
  task automatic test_ecc();
    logic [25:0] line;
    logic [31:0] data;
    int          snoops_before [4];

    // data, single-bit error on a line written by a WriteBack hit
    line = line_at(PRIVATE_TAG, 17, 1);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    tick(10);
    reg_write(REG_ERR_INJECT, 32'h41);
    request(0, OP_WRITE_BACK, line);
    tick(10);
    model::inject_used();
    reg_read(REG_ERR_INJECT, data);
    request(0, OP_READ_SHARED, line);
    model::expect_corrected();
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h2);
    reg_read(REG_ERR_STATUS, data);
    core_drop(0, line);

    // data, double-bit error seen by a requester
    line = line_at(PRIVATE_TAG, 18, 2);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    tick(10);
    model::expect_uncorrectable(3'd1, 2'd2, line, 1'b0, 1'b1, 1'b1);
    reg_write(REG_ERR_INJECT, 32'h82);
    request(0, OP_WRITE_BACK, line);
    model::set_unknown(line, 1'b1);
    model::inject_used();
    request(0, OP_READ_SHARED, line);
    if (!control::last_err[0]) begin
      model::fail("double-bit data error returned without rsp_err");
    end
    if (control::last_err_beats[0] != 4'hF) begin
      model::fail($sformatf("double-bit error in the first word: rsp_err on beats 3 to 0 is %b, expected 1111",
                            control::last_err_beats[0]));
    end
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();
    core_drop(0, line);

    // data, double-bit error in a dirty line that is then evicted
    line = line_at(PRIVATE_TAG, 19, 3);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    tick(10);
    reg_write(REG_ERR_INJECT, 32'hC2);
    request(0, OP_WRITE_BACK, line);
    model::inject_used();
    model::irq_allowed = 1'b1;
    model::set_unknown(line, 1'b1);
    for (int i = 1; i <= 3; i++) begin
      request(0, OP_READ_SHARED, line_at(PRIVATE_TAG + i, 19, 3));
      core_drop(0, line_at(PRIVATE_TAG + i, 19, 3));
    end
    model::expect_uncorrectable(3'd1, 2'd3, line, 1'b1, 1'b1, 1'b1);
    tick(200);
    check_error_registers();
    check_irq();
    $display("COVER R7 dirty eviction of a line with a double-bit error raises err_irq");
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();

    // tag entries, single then double, on rows rewritten by a WriteBack hit
    line = line_at(PRIVATE_TAG + 1, 20, 0);
    request(1, OP_READ_UNIQUE, line);
    core_store(1, line);
    tick(10);
    reg_write(REG_ERR_INJECT, 32'h04);
    request(1, OP_WRITE_BACK, line);
    model::inject_used();
    request(1, OP_READ_SHARED, line);
    model::expect_corrected();
    check_error_registers();
    core_drop(1, line);

    line = line_at(PRIVATE_TAG + 1, 21, 0);
    request(1, OP_READ_UNIQUE, line);
    core_store(1, line);
    tick(10);
    model::expect_tag_uncorrectable(2'd0, 6'd21);
    reg_write(REG_ERR_INJECT, 32'h08);
    request(1, OP_WRITE_BACK, line);
    model::inject_used();
    control::err_expected[line] = 1'b1;
    request(1, OP_READ_SHARED, line);
    check_error_registers();
    check_irq();
    $display("COVER R7 tag entry errors");
    reg_write(REG_ERR_STATUS, 32'h3);
    core_drop(1, line);

    // filter entries
    configure_shared();
    line = line_at(SHARED_TAG + 'h40, 22, 1);
    reg_write(REG_ERR_INJECT, 32'h10);
    request(0, OP_READ_SHARED, line);
    model::inject_used();
    request(1, OP_READ_SHARED, line);
    model::expect_corrected();
    check_error_registers();
    release_line(0, line);
    release_line(1, line);

    line = line_at(SHARED_TAG + 'h41, 23, 2);
    model::expect_uncorrectable(3'd5, 2'd2, line, 1'b0, 1'b0, 1'b0);
    reg_write(REG_ERR_INJECT, 32'h20);
    request(0, OP_READ_SHARED, line);
    model::inject_used();
    for (int c = 0; c < 4; c++) snoops_before[c] = int'(control::snoops[c]);
    request(1, OP_READ_UNIQUE, line);
    for (int c = 0; c < 4; c++) begin
      if (c != 1 && control::snoops[c] == snoops_before[c]) begin
        model::fail($sformatf("core %0d not snooped after a filter entry error", c));
      end
    end
    check_error_registers();
    check_irq();
    $display("COVER R7 filter entry errors");
    reg_write(REG_ERR_STATUS, 32'h1);
    release_line(1, line);

    // memory returns SLVERR
    line = line_at(PRIVATE_TAG + 2, 24, 3);
    control::error_line[line] = 1'b1;
    model::expect_uncorrectable(3'd1, 2'd3, line, 1'b0, 1'b1, 1'b1);
    request(2, OP_READ_SHARED, line);
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();
  endtask

  // Bank 3's error queue flooded with corrected reports, then one uncorrectable.
  task automatic ecc_queue_flood();
    logic [25:0] flooded [4];
    logic [25:0] line;
    logic [31:0] data;
    for (int c = 1; c < 4; c++) begin
      flooded[c] = line_at(PRIVATE_TAG + 8 + c, 40 + c, 3);
      request(c, OP_READ_UNIQUE, flooded[c]);
      core_store(c, flooded[c]);
      reg_write(REG_ERR_INJECT, 32'hC1);
      request(c, OP_WRITE_BACK, flooded[c]);
      model::inject_used();
    end
    line = line_at(PRIVATE_TAG + 8, 44, 3);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);

    model::corrected_unknown();
    for (int c = 1; c < 4; c++) begin
      control::pool[c].delete();
      control::pool[c].push_back(flooded[c]);
      control::stream[c] = 1'b1;
    end
    tick(200);
    model::expect_uncorrectable(3'd1, 2'd3, line, 1'b0, 1'b1, 1'b1);
    reg_write(REG_ERR_INJECT, 32'hC2);
    control::push(0, OP_WRITE_BACK, line);
    wait_core(0);
    model::set_unknown(line, 1'b1);
    model::inject_used();
    control::push(0, OP_READ_SHARED, line);
    wait_core(0);
    if (!control::last_err[0]) begin
      model::fail("double-bit data error among corrected reports returned without rsp_err");
    end
    tick(100);
    stop_traffic();
    check_error_registers();
    check_irq();
    reg_read(REG_ERR_COUNT, data);
    $display("COVER R7 uncorrectable error behind %0d corrected reports of bank 3", data[15:0]);
    if (data[15:0] < 16'd10) begin
      model::fail($sformatf("ERR_COUNT corrected %0d after the flood, expected at least 10", data[15:0]));
    end
    reg_write(REG_ERR_STATUS, 32'h3);
    check_irq();
    core_drop(0, line);
  endtask

  // Each reset alone in mid-traffic, and review rows R8 and R9.
  bit access_finished = '0;

  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          done;
    configure_shared();
    for (int c = 0; c < 4; c++) begin
      control::compack_delay[c] = 6;
    end

    // rst_n alone, with a register read waiting through it
    random_traffic(250, 1'b1);
    for (int c = 0; c < 4; c++) control::random_on[c] = 1'b0;
    assert_rst_n();
    access_finished = 1'b0;
    fork
      begin
        apb.access(1'b0, REG_WAY_MASK, 32'h0, read_data, error, done);
        access_finished = 1'b1;
      end
    join_none
    for (int c = 0; c < 4; c++) begin
      control::push(c, OP_READ_SHARED, line_at(PRIVATE_TAG + c * 16, 40 + c, c));
    end
    tick(12);
    release_rst_n();
    wait (access_finished);
    if (!done || error || read_data !== MASKS_RESET) begin
      model::fail($sformatf("register read across rst_n: done %0d PSLVERR %0d data %h, expected %h",
                            done, error, read_data, MASKS_RESET));
    end
    wait_idle();
    check_registers();
    check_irq();
    $display("COVER rst_n alone in mid-traffic, %0d requests presented on its first edge",
             reset_edge_requests);

    // presetn alone, traffic continuing
    configure_shared();
    random_traffic(250, 1'b1);
    access_finished = 1'b0;
    fork
      begin
        apb.access(1'b0, REG_WAY_MASK, 32'h0, read_data, error, done);
        access_finished = 1'b1;
      end
    join_none
    repeat (3) @(posedge pclk);
    #1.7;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    wait (access_finished);
    if (done) begin
      model::fail("register access completed although presetn abandoned it");
    end
    reg_read(REG_WAY_MASK, data);
    tick(150);
    stop_traffic();
    $display("COVER presetn alone in mid-traffic, %0d accesses presented on its first edge",
             presetn_edge_accesses);

    // R8: a write waits for initialization, presetn pulses, a read follows at once
    random_traffic(150, 1'b1);
    for (int c = 0; c < 4; c++) control::random_on[c] = 1'b0;
    assert_rst_n();
    tick(10);
    release_rst_n();
    access_finished = 1'b0;
    fork
      begin
        apb.access(1'b1, REG_WAY_MASK, MASKS_MIXED, read_data, error, done);
        access_finished = 1'b1;
      end
    join_none
    repeat (6) @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #4.4;
    presetn = 1'b1;
    wait (access_finished);
    reg_read(REG_WAY_MASK, data);
    wait_idle();
    check_error_registers();
    $display("COVER R8 write dropped by presetn during initialization, read at once after it");
    $display("COVER R9 no handshake on a reset's first edge: %0d core requests, %0d APB accesses presented",
             reset_edge_requests, presetn_edge_accesses);
    if (reset_edge_requests == 0 || presetn_edge_accesses == 0) begin
      model::fail("no request was presented on the first edge of a reset");
    end

    // an access in the first cycle after each reset, then traffic again
    configure_shared();
    random_traffic(200, 1'b1);
    stop_traffic();
  endtask

  // Long stalls of the response and snoop links.
  task automatic test_backpressure();
    configure_shared();
    for (int c = 0; c < 4; c++) begin
      control::rsp_stall_permille[c] = 4;
      control::snp_stall_permille[c] = 3;
      control::stall_cycles[c] = 150 + c * 50;
      control::rsp_ready_percent[c] = 70;
      control::snp_ready_percent[c] = 60;
      control::compack_delay[c] = 20;
    end
    random_traffic(900, 1'b1);
    control::rsp_hold[1] = 1'b1;
    control::snp_hold[2] = 1'b1;
    tick(400);
    control::rsp_hold[1] = 1'b0;
    tick(200);
    control::snp_hold[2] = 1'b0;
    tick(300);
    stop_traffic();
    $display("COVER long response and snoop back-pressure");
  endtask

  // Register map, access rules and review row R6.
  task automatic test_config();
    logic [31:0] data;
    check_registers();

    // read-only and unlisted registers
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_WALK_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ERR_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
    reg_write(REG_ERR_ADDR, 32'hFFFF_FFFF);
    reg_write(12'h004, 32'h1234_5678);
    reg_write(12'h0F0, 32'h1234_5678);
    reg_write(REG_ERR_STATUS, 32'h3);
    check_registers();

    // R6: no shared way while a range is enabled, or an empty core mask
    for (int n = 0; n < 4; n++) begin
      reg_write(12'(REG_RANGE0_BASE + n * 8), page_base(SHARED_TAG) | 32'h1);
    end
    for (int c = 0; c < 4; c++) begin
      reg_write(REG_WAY_MASK, MASKS_SHARED & ~(32'hFF << (8 * c)));
    end
    reg_read(REG_WAY_MASK, data);
    for (int n = 0; n < 4; n++) begin
      reg_read(12'(REG_RANGE0_BASE + n * 8), data);
    end
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    for (int n = 0; n < 4; n++) begin
      reg_write(12'(REG_RANGE0_LIMIT + n * 8), page_limit(SHARED_TAG + n));
      reg_write(12'(REG_RANGE0_BASE + n * 8), page_base(SHARED_TAG + n) | 32'h1);
    end
    reg_write(REG_WAY_MASK, MASKS_RESET);
    reg_write(REG_WAY_MASK, 32'hF804_0201);
    reg_write(REG_WAY_MASK, 32'h0004_0201);
    check_registers();
    for (int n = 0; n < 4; n++) begin
      reg_write(12'(REG_RANGE0_BASE + n * 8), page_base(SHARED_TAG + n));
      if (n < 3) reg_write(REG_WAY_MASK, 32'hF804_0201);
    end
    reg_write(REG_WAY_MASK, 32'hF804_0201);
    wait_walk();

    // random writes, each checked against the legality rule
    for (int i = 0; i < 20; i++) begin
      logic [11:0] address;
      logic [31:0] value;
      int          pick;
      pick = $urandom_range(9);
      if (pick < 4) begin
        address = REG_WAY_MASK;
        value = $urandom();
        for (int c = 0; c < 4; c++) begin
          if ($urandom_range(3) == 0) value[8*c +: 8] = 8'h0;
        end
      end else begin
        address = 12'(REG_RANGE0_BASE + pick % 8 * 4);
        value = $urandom();
      end
      reg_write(address, value);
      if (i % 10 == 9) check_registers();
    end
    wait_walk();
    $display("COVER R6 illegal configurations refused with PSLVERR, registers unchanged");

    // traffic on the final configuration
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    for (int n = 1; n < 4; n++) reg_write(12'(REG_RANGE0_BASE + n * 8), 32'h0);
    wait_walk();
    random_traffic(300, 1'b1);
    stop_traffic();
  endtask

  // Review row R1: CompAck on its own link.
  task automatic test_compack();
    logic [25:0] line_a;
    logic [25:0] line_b;
    configure_shared();
    control::compack_delay[0] = 60;
    line_a = line_at(SHARED_TAG + 'h50, 1, 0);
    line_b = line_at(SHARED_TAG + 'h51, 1, 0);
    control::push(0, OP_READ_SHARED, line_a);
    control::push(0, OP_READ_SHARED, line_b);
    wait_idle(5000);
    $display("COVER R1 ReadShared A then B in one set of bank 0");

    control::memory_latency_min = 80;
    control::memory_latency_max = 160;
    for (int c = 0; c < 4; c++) begin
      control::compack_delay[c] = 60;
    end
    for (int i = 0; i < 9; i++) begin
      control::push(0, OP_READ_SHARED, line_at(SHARED_TAG + 'h60, 8 + i, 0));
    end
    tick(40);
    if (control::outstanding[0] < 9) begin
      model::fail($sformatf("core 0 has %0d requests outstanding, expected 9", control::outstanding[0]));
    end
    wait_idle(20000);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 9; i++) begin
        control::push(c, OP_READ_SHARED, line_at(SHARED_TAG + 'h70 + c, 8 + i, 0));
      end
    end
    wait_idle(40000);
    $display("COVER R1 nine outstanding ReadShared from core 0 alone, then from every core, against the tracker");
    control::memory_latency_min = 8;
    control::memory_latency_max = 40;
    for (int i = 0; i < 9; i++) begin
      release_line(0, line_at(SHARED_TAG + 'h60, 8 + i, 0));
    end
  endtask

  // Review row R2: back-to-back hits with rsp_ready dropped mid-line.
  task automatic test_hits();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hF3F3_F3F3, 32'hCE73_9CE7, 32'h0F0F_0F0F};
    longint      reads;
    logic [25:0] lines [$];
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        request(c, OP_READ_SHARED, line_at(PRIVATE_TAG + c, 10 + s, c));
      end
      request(c, OP_READ_SHARED, line_at(PRIVATE_TAG + c, 20, c));
      request(c, OP_READ_SHARED, line_at(PRIVATE_TAG + c + 'h40, 20, c));
    end
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) core_drop(c, line_at(PRIVATE_TAG + c, 10 + s, c));
      core_drop(c, line_at(PRIVATE_TAG + c, 20, c));
      core_drop(c, line_at(PRIVATE_TAG + c + 'h40, 20, c));
    end
    reads = control::memory_reads;
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < 4; c++) begin
        control::rsp_pattern[c] = patterns[(round + c) % 4];
        lines.delete();
        if (round % 2 == 0) begin
          for (int s = 0; s < 4; s++) lines.push_back(line_at(PRIVATE_TAG + c, 10 + s, c));
        end else begin
          lines.push_back(line_at(PRIVATE_TAG + c, 20, c));
          lines.push_back(line_at(PRIVATE_TAG + c + 'h40, 20, c));
          lines.push_back(line_at(PRIVATE_TAG + c, 11, c));
          lines.push_back(line_at(PRIVATE_TAG + c + 'h40, 20, c));
        end
        foreach (lines[i]) begin
          if (core_state(c, lines[i]) != model::ST_I) core_drop(c, lines[i]);
          control::push(c, OP_READ_SHARED, lines[i]);
          if (i == 2) control::push(c, OP_READ_SHARED, lines[i]);
        end
      end
      wait_idle();
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) core_drop(c, line_at(PRIVATE_TAG + c, 10 + s, c));
        core_drop(c, line_at(PRIVATE_TAG + c, 20, c));
        core_drop(c, line_at(PRIVATE_TAG + c + 'h40, 20, c));
      end
    end
    if (control::memory_reads != reads) begin
      model::fail($sformatf("%0d of the back-to-back hits went to memory", control::memory_reads - reads));
    end
    $display("COVER R2 back-to-back hits to one way and to two ways, rsp_ready dropped mid-line");
  endtask

  // Review row R3: hits of cores 1 and 2 while core 0's misses wait in the same bank.
  task automatic test_blocking();
    logic [25:0] hit_one;
    logic [25:0] hit_two;
    int          quiet_latency;
    int          worst;
    hit_one = line_at(PRIVATE_TAG + 1, 1, 0);
    hit_two = line_at(PRIVATE_TAG + 2, 2, 0);
    request(1, OP_READ_SHARED, hit_one);
    request(2, OP_READ_SHARED, hit_two);
    core_drop(1, hit_one);
    core_drop(2, hit_two);
    quiet_latency = 0;
    for (int i = 0; i < 3; i++) begin
      request(1, OP_READ_SHARED, hit_one);
      core_drop(1, hit_one);
      if (control::last_latency[1] > quiet_latency) quiet_latency = control::last_latency[1];
      request(2, OP_READ_SHARED, hit_two);
      core_drop(2, hit_two);
      if (control::last_latency[2] > quiet_latency) quiet_latency = control::last_latency[2];
    end

    for (int i = 0; i < 8; i++) begin
      logic [25:0] line;
      line = line_at(PRIVATE_TAG + 'h80 + i, i < 4 ? 1 : i, 0);
      control::slow_line[line] = 1'b1;
      control::push(0, OP_READ_SHARED, line);
    end
    tick(80);
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      int c;
      logic [25:0] line;
      c = 1 + i % 2;
      line = c == 1 ? hit_one : hit_two;
      control::push(c, OP_READ_SHARED, line);
      tick(2);
      while (control::busy[c]) @(posedge clk);
      core_drop(c, line);
      if (control::last_latency[c] > worst) worst = control::last_latency[c];
      tick(5);
    end
    if (control::outstanding[0] == 0) begin
      model::fail("core 0's misses completed before the hits were measured");
    end
    if (worst > quiet_latency || worst > HIT_LATENCY_LIMIT) begin
      model::fail($sformatf("hit latency %0d with core 0's misses outstanding, %0d without",
                            worst, quiet_latency));
    end
    $display("COVER R3 hit latency %0d with core 0's misses outstanding, %0d without", worst,
             quiet_latency);
    wait_idle();
  endtask

  // Review row R3 on the victim address: core 2's miss evicts a dirty shared
  // line and core 2 then asks for that line. The request waits for the
  // victim's write, then misses, so the line comes back from memory after its
  // write. The miss takes the first tracker entry in rounds 0 and 1, and the
  // last one in rounds 2 and 3, where the request follows once core 0's
  // entries are freed.
  task automatic blocking_victims();
    int          delays [4] = '{0, 4, 0, 4};
    logic [25:0] entries [$];
    logic [25:0] lines [$];
    int          read_back;

    reg_write(REG_WAY_MASK, 32'h300C_0201);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    wait_walk();

    read_back = 0;
    for (int round = 0; round < 4; round++) begin
      logic [25:0] fresh;
      longint      writes;
      longint      reads;

      // two dirty lines fill the two shared ways of the set
      lines.delete();
      lines.push_back(line_at(SHARED_TAG + 'h60 + 2 * round, 20 + round, 0));
      lines.push_back(line_at(SHARED_TAG + 'h61 + 2 * round, 20 + round, 0));
      preload(1, lines);
      fresh = line_at(SHARED_TAG + 'h78 + round, 20 + round, 0);
      writes = control::memory_writes;
      reads = reads_of(lines[0]) + reads_of(lines[1]);
      control::write_first[lines[0]] = 1'b1;
      control::write_first[lines[1]] = 1'b1;

      if (round < 2) begin
        control::push(2, OP_READ_SHARED, fresh);
        tick(delays[round]);
        control::push(2, OP_READ_SHARED, lines[0]);
        control::push(2, OP_READ_SHARED, lines[1]);
        wait_idle();
      end else begin
        hold_five_entries(round, entries);
        control::push(2, OP_READ_SHARED, fresh);
        control::push(2, OP_READ_SHARED, lines[0]);
        control::push(2, OP_READ_SHARED, lines[1]);
        tick(delays[round]);
        control::compack_hold[0] = 1'b0;
        release_five_entries(entries);
        wait_idle();
        evict_five_entries(entries);
      end

      if (control::memory_writes == writes) begin
        model::fail($sformatf("round %0d: the miss on %h wrote no dirty victim to memory", round, fresh));
      end
      if (reads_of(lines[0]) + reads_of(lines[1]) == reads) begin
        model::fail($sformatf("round %0d: neither %h nor %h missed after one of them was evicted", round,
                              lines[0], lines[1]));
      end
      read_back += int'(reads_of(lines[0]) + reads_of(lines[1]) - reads);
      control::write_first.delete();
      lines.push_back(fresh);
      foreach (lines[i]) request(2, OP_EVICT, lines[i]);
    end
    $display("COVER R3 request for a dirty victim in the first and the last tracker entry: %0d lines read back after their write in 4 rounds",
             read_back);
  endtask

  // ===========================================================
  // Counterexamples of the protocol models
  // ===========================================================

  // way 7 alone is shared and way 4 alone belongs to core 2
  localparam logic [31:0] MASKS_NARROW = 32'h6010_0C03;

  function automatic logic [27:0] key(int core, logic [25:0] line);
    return {2'(core), line};
  endfunction

  function automatic void forget_cycles(int core, logic [25:0] line);
    control::response_cycle.delete(key(core, line));
    control::compack_cycle.delete(key(core, line));
    control::snoop_cycle.delete(key(core, line));
  endfunction

  function automatic longint reads_of(logic [25:0] line);
    if (control::reads_of.exists(line)) return control::reads_of[line];
    return 0;
  endfunction

  task automatic wait_response(int core, logic [25:0] line, int limit);
    for (int i = 0; i < limit; i++) begin
      if (control::response_cycle.exists(key(core, line))) return;
      @(posedge clk);
    end
    model::fail($sformatf("core %0d got no response for line %h within %0d cycles", core, line, limit));
  endtask

  // Brings a line into the L2 dirty, through ReadUnique, a store and WriteBack.
  task automatic preload(int core, logic [25:0] lines [$]);
    foreach (lines[i]) control::push(core, OP_READ_UNIQUE, lines[i]);
    wait_idle();
    foreach (lines[i]) core_store(core, lines[i]);
    foreach (lines[i]) control::push(core, OP_WRITE_BACK, lines[i]);
    wait_idle();
  endtask

  // M1: a filled way whose line waits for CompAck is never taken as a victim.
  task automatic models_m1();
    int          hold;
    logic [25:0] first;
    logic [25:0] second;
    longint      reads;
    hold = 200;

    // shared: the miss on Y comes from another core, then from X's own core
    for (int round = 0; round < 2; round++) begin
      int other;
      other = round == 0 ? 0 : 1;
      first = line_at(SHARED_TAG + 'h10 + round, 4 + round, 0);
      second = line_at(SHARED_TAG + 'h18 + round, 4 + round, 0);
      forget_cycles(1, first);
      forget_cycles(other, second);
      control::compack_hold[1] = 1'b1;
      control::push(1, OP_READ_SHARED, first);
      wait_response(1, first, 2000);
      control::push(other, OP_READ_SHARED, second);
      tick(hold);
      if (control::response_cycle.exists(key(other, second))) begin
        model::fail($sformatf("core %0d line %h completed while core 1 still held the CompAck of line %h in the only shared way",
                              other, second, first));
      end
      control::compack_hold[1] = 1'b0;
      wait_idle();
      if (!control::compack_cycle.exists(key(1, first)) || !control::response_cycle.exists(key(other, second))) begin
        model::fail($sformatf("M1 round %0d: CompAck or response missing", round));
      end else if (control::response_cycle[key(other, second)] <= control::compack_cycle[key(1, first)]) begin
        model::fail($sformatf("core %0d line %h response at cycle %0d, before core 1's CompAck at %0d",
                              other, second, control::response_cycle[key(other, second)],
                              control::compack_cycle[key(1, first)]));
      end
      if (!control::snoop_cycle.exists(key(1, first))) begin
        model::fail($sformatf("core 1 was not back-invalidated on line %h when line %h took its way",
                              first, second));
      end else if (control::snoop_cycle[key(1, first)] <= control::compack_cycle[key(1, first)]) begin
        model::fail($sformatf("core 1 snooped on line %h at cycle %0d, ahead of its CompAck at %0d", first,
                              control::snoop_cycle[key(1, first)], control::compack_cycle[key(1, first)]));
      end
      if (core_state(1, first) != model::ST_I) begin
        model::fail($sformatf("core 1 still holds line %h after its back-invalidation", first));
      end
      $display("COVER M1 shared, second miss from core %0d: CompAck held %0d cycles, miss completed %0d cycles after it, holder snooped %0d cycles after it",
               other, hold, control::response_cycle[key(other, second)] - control::compack_cycle[key(1, first)],
               control::snoop_cycle[key(1, first)] - control::compack_cycle[key(1, first)]);
      request(1, OP_READ_SHARED, first);
    end

    // private: core 2 owns way 4 alone, and its second miss meets a fill-pending way
    first = line_at(PRIVATE_TAG + 'h20, 6, 0);
    second = line_at(PRIVATE_TAG + 'h21, 6, 0);
    control::slow_latency = 150;
    control::slow_line[first] = 1'b1;
    control::rsp_hold[2] = 1'b1;
    control::push(2, OP_READ_SHARED, first);
    control::push(2, OP_READ_SHARED, second);
    tick(250);
    control::rsp_hold[2] = 1'b0;
    wait_idle();
    core_drop(2, first);
    core_drop(2, second);
    reads = control::memory_reads;
    request(2, OP_READ_SHARED, second);
    if (reads_of(first) != 1 || reads_of(second) != 1 || control::memory_reads != reads) begin
      model::fail($sformatf("private lines %h and %h read %0d and %0d times from memory, expected once each",
                            first, second, reads_of(first), reads_of(second)));
    end
    core_drop(2, second);
    $display("COVER M1 private, one-way mask: second miss waited for a fill-pending way held by rsp_ready low");
  endtask

  // M3: a dirty victim's write reaches memory before its line is read again.
  task automatic models_m3();
    int          delays [8] = '{0, 2, 4, 7, 11, 16, 24, 36};
    logic [25:0] shared_lines [$];
    logic [25:0] private_lines [$];
    int          shared_misses;
    int          private_misses;

    for (int i = 0; i < 8; i++) begin
      shared_lines.push_back(line_at(SHARED_TAG + 'h30 + i, 8 + i, 1));
      private_lines.push_back(line_at(PRIVATE_TAG + 'h30 + i, 8 + i, 2));
    end
    preload(0, shared_lines);
    preload(2, private_lines);

    shared_misses = 0;
    private_misses = 0;
    for (int i = 0; i < 8; i++) begin
      logic [25:0] victim_shared;
      logic [25:0] victim_private;
      longint      shared_reads;
      longint      private_reads;
      longint      writes;
      victim_shared = shared_lines[i];
      victim_private = private_lines[i];
      shared_reads = reads_of(victim_shared);
      private_reads = reads_of(victim_private);
      writes = control::memory_writes;
      control::write_first[victim_shared] = 1'b1;
      control::write_first[victim_private] = 1'b1;

      // the miss on W evicts V, and V is read again d cycles later
      control::push(0, OP_READ_SHARED, line_at(SHARED_TAG + 'h38 + i, 8 + i, 1));
      control::push(2, OP_READ_SHARED, line_at(PRIVATE_TAG + 'h38 + i, 8 + i, 2));
      tick(delays[i]);
      control::push(1, OP_READ_SHARED, victim_shared);
      control::push(2, OP_READ_SHARED, victim_private);
      wait_idle();

      if (control::write_first.exists(victim_private) || control::write_first.exists(victim_shared)) begin
        model::fail($sformatf("round %0d: dirty victim not written to memory (shared %0d private %0d pending)", i,
                              control::write_first.exists(victim_shared),
                              control::write_first.exists(victim_private)));
        control::write_first.delete();
      end
      if (control::memory_writes - writes != 2) begin
        model::fail($sformatf("round %0d: %0d line writes to memory, expected 2", i,
                              control::memory_writes - writes));
      end
      if (reads_of(victim_private) - private_reads > 1) begin
        model::fail($sformatf("round %0d: private line %h read %0d times after its eviction", i,
                              victim_private, reads_of(victim_private) - private_reads));
      end
      if (reads_of(victim_shared) - shared_reads > 1) begin
        model::fail($sformatf("round %0d: shared line %h read %0d times after its eviction", i,
                              victim_shared, reads_of(victim_shared) - shared_reads));
      end
      shared_misses += int'(reads_of(victim_shared) - shared_reads);
      private_misses += int'(reads_of(victim_private) - private_reads);
    end
    if (shared_misses == 0 || private_misses == 0) begin
      model::fail($sformatf("victims read back from memory in %0d shared and %0d private rounds, expected some of each",
                            shared_misses, private_misses));
    end
    $display("COVER M3 dirty victim, then a miss on its line from another core: %0d of 8 rounds read it back from memory after its write",
             shared_misses);
    $display("COVER M3 dirty victim, then a miss on its line from the same core: %0d of 8 rounds read it back after its write",
             private_misses);
  endtask

  // R1: more outstanding ReadShared than any legal tracker size, CompAcks late.
  task automatic models_r1();
    for (int c = 0; c < 4; c++) begin
      control::compack_fixed[c] = 1'b1;
      control::compack_delay[c] = 150;
    end
    for (int i = 0; i < 13; i++) begin
      control::push(i % 4, OP_READ_SHARED, line_at(SHARED_TAG + 'h40 + i, 16 + i, 0));
    end
    tick(12);
    if (control::outstanding[0] + control::outstanding[1] + control::outstanding[2] +
        control::outstanding[3] != 13) begin
      model::fail($sformatf("%0d %0d %0d %0d requests outstanding, expected 13 in all", control::outstanding[0],
                            control::outstanding[1], control::outstanding[2], control::outstanding[3]));
    end
    wait_idle(6000);
    for (int c = 0; c < 4; c++) begin
      control::compack_fixed[c] = 1'b0;
      control::compack_delay[c] = 4;
    end
    $display("COVER R1 thirteen outstanding ReadShared from four cores into bank 0, each CompAck 150 cycles late");
  endtask

  // Lookups of one bank on consecutive cycles, to different sets and to one set.
  task automatic models_spacing();
    logic [25:0] hits [4];
    logic [25:0] misses [4];
    logic [25:0] shared_line;
    logic [25:0] lines [$];
    longint      reads;

    // a dirty line of each core in sets 40 to 43, and of cores 0, 1 and 3 in set 50
    for (int c = 0; c < 4; c++) begin
      hits[c] = line_at(PRIVATE_TAG + 'h50 + c, 40 + c, 3);
      misses[c] = line_at(PRIVATE_TAG + 'h58 + c, 50, 3);
      lines.delete();
      lines.push_back(hits[c]);
      if (c != 2) lines.push_back(line_at(PRIVATE_TAG + 'h60 + c, 50, 3));
      preload(c, lines);
    end

    // four hits to four sets, requested in the same cycle
    reads = control::memory_reads;
    for (int c = 0; c < 4; c++) control::push(c, OP_READ_SHARED, hits[c]);
    wait_idle();
    if (control::memory_reads != reads) begin
      model::fail($sformatf("%0d of four hits to different sets went to memory", control::memory_reads - reads));
    end

    // one set: hits, misses and two cores on one shared line, all in the same cycle
    shared_line = line_at(SHARED_TAG + 'h58, 50, 3);
    reads = control::memory_reads;
    for (int c = 0; c < 4; c++) begin
      if (c != 2) control::push(c, OP_READ_SHARED, line_at(PRIVATE_TAG + 'h60 + c, 50, 3));
      if (c != 2) control::push(c, OP_READ_SHARED, misses[c]);
    end
    control::push(2, OP_READ_SHARED, shared_line);
    control::push(3, OP_READ_SHARED, shared_line);
    wait_idle();
    if (control::memory_reads - reads != 4 || reads_of(shared_line) != 1) begin
      model::fail($sformatf("one set back to back: %0d memory reads (shared line %0d), expected 4 (1)",
                            control::memory_reads - reads, reads_of(shared_line)));
    end

    // every line read again must hit, so no tag write was lost
    for (int c = 0; c < 4; c++) begin
      core_drop(c, hits[c]);
      if (c != 2) core_drop(c, line_at(PRIVATE_TAG + 'h60 + c, 50, 3));
      if (c != 2) core_drop(c, misses[c]);
    end
    release_line(2, shared_line);
    release_line(3, shared_line);
    reads = control::memory_reads;
    for (int c = 0; c < 4; c++) begin
      control::push(c, OP_READ_SHARED, hits[c]);
      if (c != 2) control::push(c, OP_READ_SHARED, misses[c]);
      if (c != 2) control::push(c, OP_READ_SHARED, line_at(PRIVATE_TAG + 'h60 + c, 50, 3));
    end
    control::push(2, OP_READ_SHARED, shared_line);
    wait_idle();
    if (control::memory_reads != reads) begin
      model::fail($sformatf("%0d lines missed on a second read after back-to-back lookups", control::memory_reads - reads));
    end
    $display("COVER M2 lookups of bank 3 on consecutive cycles to four sets, and to one set from four cores back to back");
  endtask

  // rsp_err when memory fails only the third beat of a line
  task automatic models_late_error();
    logic [25:0] line;
    line = line_at(PRIVATE_TAG + 'h70, 60, 1);
    control::error_line[line] = 1'b1;
    control::error_first_beat[line] = 2;
    model::expect_uncorrectable(3'd1, 2'd1, line, 1'b0, 1'b1, 1'b1);
    request(3, OP_READ_SHARED, line);
    if (control::last_err_beats[3][3:2] != 2'b11) begin
      model::fail($sformatf("SLVERR from beat 2: rsp_err on beats 3 to 0 is %b, expected high from beat 2 at the latest",
                            control::last_err_beats[3]));
    end
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();
    core_drop(3, line);
    $display("COVER rsp_err with memory failing beat 2 of 4: rsp_err on beats 3 to 0 %b", control::last_err_beats[3]);
  endtask

  task automatic test_models_first();
    reg_write(REG_WAY_MASK, MASKS_NARROW);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    wait_walk();
    models_m1();
    models_m3();
  endtask

  task automatic test_models_second();
    models_r1();
    models_spacing();
    models_late_error();
  endtask

  // ===========================================================
  // Second review cases
  // ===========================================================

  localparam logic [11:0] REG_RANGE2_BASE  = 12'h030;
  localparam logic [11:0] REG_RANGE2_LIMIT = 12'h034;

  // way 4 alone belongs to core 2; ways 2, 5, 6 and 7 are shared
  localparam logic [31:0] MASKS_CORE2_WAY4  = 32'h0810_0201;
  // way 0 alone is shared
  localparam logic [31:0] MASKS_WAY0_SHARED = 32'hC030_0C02;
  // way 3 moved from core 3 to core 2, ways 2, 5, 6 and 7 shared
  localparam logic [31:0] MASKS_CORE2_WAY3  = 32'h1008_0201;

  localparam logic [1:0] SNOOP_UNIQUE = 2'd1;

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic longint writes_of(logic [25:0] line);
    if (control::writes_of.exists(line)) return control::writes_of[line];
    return 0;
  endfunction

  function automatic bit snooped_unique(int core, logic [25:0] line);
    return control::snoop_op.exists(key(core, line)) && control::snoop_op[key(core, line)] == SNOOP_UNIQUE;
  endfunction

  task automatic check_memory_line(logic [25:0] line, string what);
    if (memory.read_line(line) !== model::line_value(line)) begin
      model::fail($sformatf("%s: memory holds %h for line %h, expected %h", what,
                            memory.read_line(line), line, model::line_value(line)));
    end
  endtask

  // R14: core 1's ReadUnique hits V in the only shared way and holds it until
  // its CompAck. Core 2's miss on X in the same set must wait for that CompAck
  // before it takes the way, and V's back-invalidation follows the CompAck.
  // The first round holds the CompAck, the others race the two requests.
  task automatic models_held_hit();
    int delays [3] = '{0, 2, 5};
    int hits;
    hits = 0;
    for (int round = 0; round < 4; round++) begin
      logic [25:0] held;
      logic [25:0] miss;
      logic [25:0] lines [$];
      longint      reads;
      held = line_at(SHARED_TAG + 'hB0 + round, 24 + round, 2);
      miss = line_at(SHARED_TAG + 'hB8 + round, 24 + round, 2);
      lines.push_back(held);
      preload(1, lines);
      forget_cycles(1, held);
      forget_cycles(2, miss);
      reads = reads_of(held);
      control::write_first[held] = 1'b1;

      control::compack_hold[1] = round == 0;
      control::push(1, OP_READ_UNIQUE, held);
      if (round == 0) begin
        wait_response(1, held, 2000);
        if (reads_of(held) != reads) begin
          model::fail($sformatf("line %h dirty in the L2 missed on core 1's ReadUnique, so no hit held the way", held));
        end
        control::push(2, OP_READ_SHARED, miss);
        tick(120);
        if (control::response_cycle.exists(key(2, miss))) begin
          model::fail($sformatf("core 2 line %h completed while core 1's hit on line %h in the only shared way awaited its CompAck",
                                miss, held));
        end
        control::compack_hold[1] = 1'b0;
      end else begin
        tick(delays[round - 1]);
        control::push(2, OP_READ_SHARED, miss);
      end
      wait_idle();

      // one of the two lines left in the cores, and a hit's way given up only after its CompAck
      if (core_state(1, held) != model::ST_I && core_state(2, miss) != model::ST_I) begin
        model::fail($sformatf("core 1 holds line %h and core 2 line %h, which share the only shared way",
                              held, miss));
      end
      if (reads_of(held) == reads) begin
        hits++;
        if (!control::compack_cycle.exists(key(1, held)) || !control::response_cycle.exists(key(2, miss))) begin
          model::fail($sformatf("round %0d: CompAck of line %h or response of line %h missing", round, held, miss));
        end else if (control::response_cycle[key(2, miss)] <= control::compack_cycle[key(1, held)]) begin
          model::fail($sformatf("core 2 line %h response at cycle %0d, before core 1's CompAck of hit %h at %0d",
                                miss, control::response_cycle[key(2, miss)], held,
                                control::compack_cycle[key(1, held)]));
        end
        if (!snooped_unique(1, held)) begin
          model::fail($sformatf("core 1 got no SnpUnique for line %h when line %h took its way", held, miss));
        end else if (control::snoop_cycle[key(1, held)] <= control::compack_cycle[key(1, held)]) begin
          model::fail($sformatf("core 1 snooped on line %h at cycle %0d, ahead of its CompAck at %0d", held,
                                control::snoop_cycle[key(1, held)], control::compack_cycle[key(1, held)]));
        end
        if (control::write_first.exists(held)) begin
          model::fail($sformatf("dirty line %h was evicted with no write to memory", held));
        end
      end
      control::write_first.delete(held);

      // later reads of both lines from another core
      for (int c = 1; c < 3; c++) begin
        release_line(c, held);
        release_line(c, miss);
      end
      request(0, OP_READ_SHARED, held);
      request(0, OP_READ_SHARED, miss);
      release_line(0, held);
      release_line(0, miss);
    end
    if (hits == 0) begin
      model::fail("no round had core 1's ReadUnique hit, so no hit held the only shared way");
    end
    $display("COVER R14 shared hit holding the only shared way until its CompAck, against a miss in the set: %0d of 4 rounds hit, CompAck held in one",
             hits);
  endtask

  // R16: lines whose stored shared bit differs from the ranges, read before the
  // walker reaches them. A slow fill into a way taken from core 2 holds the
  // walker of bank 1 at set 20, below both lines.
  task automatic walker_mismatch();
    logic [25:0] widened;
    logic [25:0] narrowed;
    logic [25:0] filling;
    logic [31:0] status;
    longint      widened_reads;
    longint      narrowed_reads;
    widened = line_at(SPARE_TAG + 'h30, 63, 1);
    narrowed = line_at(SPARE_TAG + 'h38, 62, 1);
    filling = line_at(PRIVATE_TAG + 'h2C, 20, 1);

    reg_write(REG_WAY_MASK, MASKS_CORE2_WAY4);
    reg_write(REG_RANGE2_LIMIT, page_limit(SPARE_TAG + 'h38));
    reg_write(REG_RANGE2_BASE, page_base(SPARE_TAG + 'h38) | 32'h1);
    wait_walk();

    // one line clean and private in the L2 with no core copy, one shared and modified in core 3
    request(0, OP_READ_UNIQUE, widened);
    core_drop(0, widened);
    request(3, OP_READ_UNIQUE, narrowed);
    core_store(3, narrowed);

    control::slow_latency = 1200;
    control::slow_line[filling] = 1'b1;
    control::push(2, OP_READ_SHARED, filling);
    tick(40);
    reg_write(REG_WAY_MASK, MASKS_SHARED);

    // a range widens over the private line, and the shared line's range is disabled
    model::class_exact = 1'b0;
    reg_write(REG_RANGE1_LIMIT, page_limit(SPARE_TAG + 'h30));
    reg_write(REG_RANGE1_BASE, page_base(SPARE_TAG + 'h30) | 32'h1);
    reg_write(REG_RANGE2_BASE, page_base(SPARE_TAG + 'h38));

    // the widened line is replayed as a shared miss, so core 1's ReadUnique snoops core 0
    widened_reads = reads_of(widened);
    control::push(0, OP_READ_UNIQUE, widened);
    wait_core(0, 3000);
    if (reads_of(widened) - widened_reads != 1) begin
      model::fail($sformatf("line %h, private in the L2 and inside a widened range: %0d memory reads for core 0's ReadUnique, expected 1",
                            widened, reads_of(widened) - widened_reads));
    end
    core_store(0, widened);
    control::push(1, OP_READ_UNIQUE, widened);
    wait_core(1, 3000);
    if (!snooped_unique(0, widened)) begin
      model::fail($sformatf("core 1's ReadUnique of line %h sent no SnpUnique to core 0, which held it modified", widened));
    end

    // the narrowed line's holder is back-invalidated, the dirty line written, then a private miss
    narrowed_reads = reads_of(narrowed);
    control::write_first[narrowed] = 1'b1;
    control::push(1, OP_READ_SHARED, narrowed);
    wait_core(1, 3000);
    if (!snooped_unique(3, narrowed) || core_state(3, narrowed) != model::ST_I) begin
      model::fail($sformatf("core 3 still holds line %h after a read of it as private, state %0d", narrowed,
                            core_state(3, narrowed)));
    end
    if (control::write_first.exists(narrowed)) begin
      model::fail($sformatf("dirty line %h stored as shared was not written to memory before its private read", narrowed));
      control::write_first.delete(narrowed);
    end
    if (reads_of(narrowed) - narrowed_reads != 1) begin
      model::fail($sformatf("line %h, stored as shared after its range was disabled: %0d memory reads, expected 1",
                            narrowed, reads_of(narrowed) - narrowed_reads));
    end

    reg_read(REG_WALK_STATUS, status);
    if (status[5] != 1'b1) begin
      model::fail("the walk of bank 1 ended before the reads, so it may have reached sets 62 and 63 first");
    end
    control::slow_line.delete(filling);
    wait_idle();
    core_drop(2, filling);
    wait_walk();
    model::class_exact = 1'b1;

    // later reads see the data of the last writer
    release_line(1, widened);
    release_line(1, narrowed);
    request(2, OP_READ_SHARED, widened);
    request(2, OP_READ_SHARED, narrowed);
    release_line(2, widened);
    release_line(2, narrowed);
    $display("COVER R16 widen: clean private line read as shared before the walker, then taken by a second core");
    $display("COVER R16 narrow: modified shared line read as private after its range was disabled, before the walker");
  endtask

  // Bank 2's walker must evict core 3's line from way 3 of set 0, which the
  // new masks give to core 2, and waits for a tracker entry. Core 2's miss in
  // the set takes way 3 meanwhile, so the eviction, granted once the entries
  // free, finds the way held and must scan the set again. The masks then take
  // way 3 back from core 2 while its fill is slow, so the walk restarts at
  // set 0 and must wait for the fill and evict the line.
  task automatic walker_evict_held_way();
    int          cores [5] = '{0, 0, 0, 1, 3};
    logic [25:0] entries [$];
    logic [25:0] taken;
    logic [25:0] filling;
    longint      reads;
    configure_shared();
    taken = line_at(PRIVATE_TAG + 'h34, 0, 2);
    filling = line_at(PRIVATE_TAG + 'h35, 0, 2);
    request(3, OP_READ_SHARED, taken);
    core_drop(3, taken);

    // core 2 takes way 3 while the walker waits for an entry
    hold_five_entries(2, entries, 2);
    reg_write(REG_WAY_MASK, MASKS_CORE2_WAY3);
    tick(40);
    control::slow_latency = 600;
    control::slow_line[filling] = 1'b1;
    control::push(2, OP_READ_SHARED, filling);
    tick(40);
    release_five_entries(entries);
    tick(40);
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    wait_idle();
    wait_walk();

    control::slow_line.delete(filling);
    core_drop(2, filling);
    reads = reads_of(filling);
    request(2, OP_READ_SHARED, filling);
    if (reads_of(filling) - reads != 1) begin
      model::fail($sformatf("line %h filled into way 3 after the walk took it from core 2: read %0d times after the walk, expected once",
                            filling, reads_of(filling) - reads));
    end
    core_drop(2, filling);
    foreach (entries[i]) release_line(cores[i], entries[i]);
    $display("COVER walker eviction in bank 2 finds its way held by a later miss, then waits for that fill");
  endtask

  // R17: core 0 owns way 0 alone. X, dirty in the L2, is evicted by a miss,
  // and core 0's WriteBack of newer X data follows before the first write's
  // B response. Memory returns B responses out of order and applies each
  // write at its B response.
  task automatic blocking_write_order();
    logic [25:0] line;
    logic [25:0] filler;
    logic [25:0] lines [$];
    longint      writes;
    longint      reads;
    control::write_reorder = 1'b1;
    line = line_at(PRIVATE_TAG + 'h90, 30, 2);
    filler = line_at(PRIVATE_TAG + 'h91, 30, 2);
    lines.push_back(line);
    preload(0, lines);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);

    writes = writes_of(line);
    control::slow_write[line] = 1'b1;
    control::push(0, OP_READ_SHARED, filler);
    for (int cycles = 0; writes_of(line) == writes; cycles++) begin
      if (cycles == 2000) begin
        model::fail($sformatf("miss on line %h wrote no dirty victim %h to memory", filler, line));
        break;
      end
      @(posedge clk);
    end
    control::push(0, OP_WRITE_BACK, line);
    wait_idle();
    for (int cycles = 0; writes_of(line) - writes != 2 || memory.pending_writes.exists(line); cycles++) begin
      if (cycles == 2000) begin
        model::fail($sformatf("line %h written %0d times to memory, expected 2 (victim, then WriteBack)", line,
                              writes_of(line) - writes));
        break;
      end
      @(posedge clk);
    end
    check_memory_line(line, "victim write and later WriteBack");

    core_drop(0, filler);
    reads = reads_of(line);
    request(0, OP_READ_SHARED, line);
    if (reads_of(line) - reads != 1) begin
      model::fail($sformatf("line %h read %0d times from memory after its WriteBack miss, expected once", line,
                            reads_of(line) - reads));
    end
    core_drop(0, line);
    control::write_reorder = 1'b0;
    $display("COVER R17 victim write and WriteBack of one line, the first B response held %0d cycles, memory free to reorder B responses",
             control::slow_write_latency);
  endtask

  // R18: core 0's WriteBack of X waits in its queue behind a read of Y that
  // core 2's slow miss holds. Core 1 takes X through a SnpUnique, writes it
  // and writes it back. Core 0's WriteBack, granted last, must be dropped.
  task automatic shared_overtaken_write_back();
    logic [25:0] line;
    logic [25:0] blocker;
    line = line_at(SHARED_TAG + 'h90, 36, 1);
    blocker = line_at(SHARED_TAG + 'h91, 37, 1);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);

    control::slow_latency = 500;
    control::slow_line[blocker] = 1'b1;
    control::push(2, OP_READ_SHARED, blocker);
    tick(40);
    forget_cycles(0, line);
    control::push(0, OP_READ_SHARED, blocker);
    control::push(0, OP_WRITE_BACK, line);
    tick(30);

    control::push(1, OP_READ_UNIQUE, line);
    wait_core(1, 2000);
    if (!snooped_unique(0, line)) begin
      model::fail($sformatf("core 1's ReadUnique of line %h sent no SnpUnique to core 0, whose WriteBack waits", line));
    end
    core_store(1, line);
    control::push(1, OP_WRITE_BACK, line);
    wait_core(1, 2000);
    if (control::response_cycle.exists(key(0, line))) begin
      model::fail($sformatf("core 0's WriteBack of line %h completed before core 1's, so it was not held behind line %h",
                            line, blocker));
    end
    control::slow_line.delete(blocker);
    wait_idle();

    // core 1's data stays, in the L2 and then in memory
    request(3, OP_READ_SHARED, line);
    release_line(3, line);
    release_line(0, blocker);
    release_line(2, blocker);
    $display("COVER R18 WriteBack held behind a blocked read, overtaken by a SnpUnique, a new owner's write and WriteBack");
  endtask

  // ===========================================================
  // WriteBacks overtaken before their line leaves the ranges
  // ===========================================================

  localparam logic [11:0] REG_RANGE3_BASE = 12'h038;

  // range 3 covers the first tag alone
  localparam int STALE_TAG  = SPARE_TAG + 'h58;
  localparam int FILLER_TAG = SPARE_TAG + 'h59;

  task automatic wait_memory_write(logic [25:0] line, longint writes, int limit);
    for (int cycles = 0; writes_of(line) == writes; cycles++) begin
      if (cycles == limit) begin
        model::fail($sformatf("line %h not written to memory within %0d cycles", line, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Memory holds the new owner's data, written once since the range was disabled.
  task automatic check_stale_write_back(logic [25:0] line, longint writes, string where);
    tick(200);
    for (int cycles = 0; memory.pending_writes.exists(line); cycles++) begin
      if (cycles == 2000) begin
        model::fail($sformatf("%s: write of line %h still without its B response", where, line));
        break;
      end
      @(posedge clk);
    end
    check_memory_line(line, where);
    if (writes_of(line) - writes != 1) begin
      model::fail($sformatf("%s: line %h written %0d times to memory since its range was disabled, expected once",
                            where, line, writes_of(line) - writes));
    end
  endtask

  // Core 0 takes line A unique and writes it. Its WriteBack of A enters bank
  // 3's queue behind a read of a line that core 2 holds until its CompAck.
  // Core 3's WriteBack of B waits at its port, behind reads that fill its
  // queue and its port stage. Core 1 takes both lines through SnpUnique,
  // writes them and writes them back. Range 3 is then disabled, and the
  // walker writes both lines to memory before core 2's CompAcks leave. The
  // two WriteBacks that follow must be dropped with their usual response. In
  // the second part the walker waits below line C, so core 0's overtaken
  // WriteBack of C hits the line with its old shared bit.
  task automatic shared_stale_write_back();
    logic [25:0] queued;
    logic [25:0] waiting;
    logic [25:0] hit;
    logic [25:0] blocker;
    logic [25:0] port_blocker;
    logic [25:0] second_blocker;
    logic [25:0] walk_blocker;
    logic [25:0] fillers [$];
    longint      queued_writes;
    longint      waiting_writes;
    longint      hit_writes;
    logic [31:0] status;
    queued = line_at(STALE_TAG, 9, 3);
    waiting = line_at(STALE_TAG, 10, 3);
    hit = line_at(STALE_TAG, 63, 3);
    blocker = line_at(STALE_TAG, 40, 3);
    port_blocker = line_at(STALE_TAG, 42, 3);
    second_blocker = line_at(STALE_TAG, 41, 3);
    walk_blocker = line_at(STALE_TAG, 50, 3);
    for (int i = 0; i < 5; i++) begin
      fillers.push_back(line_at(FILLER_TAG, 20 + i, 3));
    end

    reg_write(REG_WAY_MASK, MASKS_SHARED);
    reg_write(REG_RANGE3_LIMIT, page_limit(STALE_TAG));
    reg_write(REG_RANGE3_BASE, page_base(STALE_TAG) | 32'h1);
    wait_walk();

    // dirty copies in cores 0 and 3, and two reads held by core 2's CompAcks
    request(0, OP_READ_UNIQUE, queued);
    core_store(0, queued);
    request(3, OP_READ_UNIQUE, waiting);
    core_store(3, waiting);
    control::compack_hold[2] = 1'b1;
    forget_cycles(2, blocker);
    forget_cycles(2, port_blocker);
    control::push(2, OP_READ_SHARED, blocker);
    control::push(2, OP_READ_SHARED, port_blocker);
    wait_response(2, blocker, 2000);
    wait_response(2, port_blocker, 2000);

    // Four of core 3's reads fill its queue and two its port stage.
    control::push(0, OP_READ_SHARED, blocker);
    control::push(0, OP_WRITE_BACK, queued);
    control::push(3, OP_READ_SHARED, port_blocker);
    foreach (fillers[i]) control::push(3, OP_READ_SHARED, fillers[i]);
    control::push(3, OP_WRITE_BACK, waiting);
    tick(60);
    if (!(req_valid[3] && !req_ready[3] && req_op[3] == OP_WRITE_BACK && req_addr[3] == waiting) ||
        g_core[3].core.request_beat != 0) begin
      model::fail($sformatf("the first flit of core 3's WriteBack of line %h does not wait at its port", waiting));
    end

    forget_cycles(0, queued);
    forget_cycles(3, waiting);
    control::push(1, OP_READ_UNIQUE, queued);
    control::push(1, OP_READ_UNIQUE, waiting);
    wait_core(1, 3000);
    if (!snooped_unique(0, queued) || !snooped_unique(3, waiting)) begin
      model::fail($sformatf("core 1's ReadUniques of lines %h and %h sent no SnpUnique to the WriteBacks' cores",
                            queued, waiting));
    end
    core_store(1, queued);
    core_store(1, waiting);
    control::push(1, OP_WRITE_BACK, queued);
    control::push(1, OP_WRITE_BACK, waiting);
    wait_core(1, 3000);

    queued_writes = writes_of(queued);
    waiting_writes = writes_of(waiting);
    model::class_exact = 1'b0;
    reg_write(REG_RANGE3_BASE, page_base(STALE_TAG));
    wait_memory_write(queued, queued_writes, 3000);
    wait_memory_write(waiting, waiting_writes, 3000);
    if (control::response_cycle.exists(key(0, queued)) || control::response_cycle.exists(key(3, waiting))) begin
      model::fail("a held WriteBack completed before the walker wrote its line");
    end
    control::compack_hold[2] = 1'b0;
    wait_idle();
    wait_walk();
    check_stale_write_back(queued, queued_writes, "WriteBack overtaken in the bank's queue");
    check_stale_write_back(waiting, waiting_writes, "WriteBack overtaken at the core port");

    // the data read back, and a later WriteBack of each line from the same core kept
    request(2, OP_READ_SHARED, queued);
    request(2, OP_READ_SHARED, waiting);
    release_line(2, queued);
    release_line(2, waiting);
    request(0, OP_READ_UNIQUE, queued);
    core_store(0, queued);
    request(0, OP_WRITE_BACK, queued);
    request(3, OP_READ_UNIQUE, waiting);
    core_store(3, waiting);
    request(3, OP_WRITE_BACK, waiting);
    request(2, OP_READ_SHARED, queued);
    request(2, OP_READ_SHARED, waiting);
    release_line(2, queued);
    release_line(2, waiting);
    for (int c = 0; c < 4; c++) begin
      release_line(c, blocker);
      release_line(c, port_blocker);
      foreach (fillers[i]) release_line(c, fillers[i]);
    end

    // C in set 63, with the walker held at W in set 50
    reg_write(REG_RANGE3_BASE, page_base(STALE_TAG) | 32'h1);
    wait_walk();
    model::class_exact = 1'b1;
    request(0, OP_READ_UNIQUE, hit);
    core_store(0, hit);
    control::compack_hold[3] = 1'b1;
    forget_cycles(3, walk_blocker);
    control::push(3, OP_READ_SHARED, walk_blocker);
    wait_response(3, walk_blocker, 2000);
    control::compack_hold[2] = 1'b1;
    forget_cycles(2, second_blocker);
    control::push(2, OP_READ_SHARED, second_blocker);
    wait_response(2, second_blocker, 2000);
    control::push(0, OP_READ_SHARED, second_blocker);
    control::push(0, OP_WRITE_BACK, hit);
    tick(30);
    forget_cycles(0, hit);
    control::push(1, OP_READ_UNIQUE, hit);
    wait_core(1, 3000);
    if (!snooped_unique(0, hit)) begin
      model::fail($sformatf("core 1's ReadUnique of line %h sent no SnpUnique to core 0", hit));
    end
    core_store(1, hit);
    control::push(1, OP_WRITE_BACK, hit);
    wait_core(1, 3000);

    hit_writes = writes_of(hit);
    model::class_exact = 1'b0;
    reg_write(REG_RANGE3_BASE, page_base(STALE_TAG));
    control::compack_hold[2] = 1'b0;
    wait_core(0, 3000);
    reg_read(REG_WALK_STATUS, status);
    if (status[7] != 1'b1) begin
      model::fail($sformatf("the walk of bank 3 ended before core 0's WriteBack of line %h, so it may have removed the line first",
                            hit));
    end
    control::compack_hold[3] = 1'b0;
    wait_idle();
    wait_walk();
    check_stale_write_back(hit, hit_writes, "overtaken WriteBack that hits its line after the range was disabled");
    model::class_exact = 1'b1;
    request(2, OP_READ_SHARED, hit);
    release_line(2, hit);
    for (int c = 0; c < 4; c++) begin
      release_line(c, second_blocker);
      release_line(c, walk_blocker);
    end
    $display("COVER R26 WriteBacks overtaken by SnpUnique in the bank's queue and at the core port, dropped after the walker wrote their lines, and one that hits its line after the range was disabled");
  endtask

  // R19: a double-bit error in the tag entry of way 0, the only shared way,
  // whose line core 1 holds modified. Core 0's read of another line in the
  // set finds it, completes with rsp_err on every beat, and core 1's data
  // reaches memory. It runs first in its run, because the walk that makes
  // way 0 shared would evict the lines that the other cases leave with data
  // errors and log them.
  task automatic ecc_lost_tag_entry();
    logic [25:0] line;
    logic [25:0] held;
    longint      reads;
    reg_write(REG_WAY_MASK, MASKS_WAY0_SHARED);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    wait_walk();
    line = line_at(PRIVATE_TAG + 5, 26, 2);
    held = line_at(SHARED_TAG + 'h48, 26, 2);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    request(1, OP_READ_UNIQUE, held);
    core_store(1, held);

    // the WriteBack hit writes the row, with the error in way 0's entry
    model::expect_tag_uncorrectable(2'd2, 6'd26);
    reg_write(REG_ERR_INJECT, 32'h88);
    request(0, OP_WRITE_BACK, line);
    model::inject_used();

    // A lookup that retries the lost entry never completes, so the run stops here.
    control::err_expected[line] = 1'b1;
    forget_cycles(0, line);
    control::push(0, OP_READ_SHARED, line);
    wait_response(0, line, 3000);
    if (!control::response_cycle.exists(key(0, line))) begin
      model::finish();
    end
    if (!snooped_unique(1, held) || core_state(1, held) != model::ST_I) begin
      model::fail($sformatf("core 1 not sent SnpUnique for line %h, whose tag entry was lost (state %0d)", held,
                            core_state(1, held)));
    end
    wait_idle();
    tick(100);
    check_memory_line(held, "snoop data of a lost tag entry");
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();

    reads = reads_of(held);
    request(2, OP_READ_SHARED, held);
    if (reads_of(held) - reads != 1) begin
      model::fail($sformatf("line %h read %0d times from memory after its tag entry was lost, expected once", held,
                            reads_of(held) - reads));
    end
    release_line(2, held);
    core_drop(0, line);
    reg_write(REG_RANGE0_BASE, 32'h0);
    reg_write(REG_WAY_MASK, MASKS_RESET);
    wait_walk();
    $display("COVER R19 double-bit error in a tag entry of a shared line held modified: rsp_err on beats 3 to 0 %b",
             control::last_err_beats[0]);
  endtask

  // Polls WALK_STATUS at most the given number of times.
  task automatic walk_within(int polls, output bit ended);
    logic [31:0] status;
    ended = 1'b0;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(REG_WALK_STATUS, status);
      if (status[0] == 1'b0) begin
        ended = 1'b1;
        return;
      end
    end
  endtask

  // Core 0's WriteBack hit rewrites the row of its private line with a
  // double-bit error in way 0's entry, while a tracker entry holds way 0.
  // Core 0's next read finds the error and gets rsp_err on every beat.
  task automatic lose_held_entry(logic [25:0] line);
    model::expect_tag_uncorrectable(line[1:0], line[7:2]);
    reg_write(REG_ERR_INJECT, {24'h0, line[1:0], 6'h08});
    control::push(0, OP_WRITE_BACK, line);
    wait_core(0);
    model::inject_used();

    // A lookup that retries the lost entry never completes, so the run stops here.
    control::err_expected[line] = 1'b1;
    forget_cycles(0, line);
    control::push(0, OP_READ_SHARED, line);
    wait_response(0, line, 3000);
    if (!control::response_cycle.exists(key(0, line))) begin
      model::finish();
    end
    wait_core(0);
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();
    core_drop(0, line);
  endtask

  // R20: the tag entry of way 0, the only shared way, is lost while core 1's
  // entry for the way's line waits only for its CompAck. Once the CompAck is
  // in, the way must hold its line again and not stay fill-pending. In bank 3
  // a shared hit holds the way and the walker must then evict its line; in
  // bank 1 a shared fill holds it and a miss must then take it as victim.
  task automatic compack_lost_tag_entry();
    logic [25:0] line;
    logic [25:0] held;
    logic [25:0] miss;
    longint      reads;
    bit          ended;
    reg_write(REG_WAY_MASK, MASKS_WAY0_SHARED);
    reg_write(REG_RANGE0_LIMIT, page_limit(SHARED_LAST));
    reg_write(REG_RANGE0_BASE, page_base(SHARED_TAG) | 32'h1);
    wait_walk();
    for (int c = 0; c < 4; c++) begin
      control::compack_delay[c] = 4;
    end

    // shared hit, then the walker
    line = line_at(PRIVATE_TAG + 'h60, 30, 3);
    held = line_at(SHARED_TAG + 'h90, 30, 3);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    request(3, OP_READ_SHARED, held);
    reads = reads_of(held);
    forget_cycles(1, held);
    forget_cycles(3, held);
    control::compack_hold[1] = 1'b1;
    control::push(1, OP_READ_SHARED, held);
    wait_response(1, held, 2000);
    if (reads_of(held) != reads) begin
      model::fail($sformatf("core 1's ReadShared of line %h missed, so no hit held way 0", held));
    end
    lose_held_entry(line);
    control::compack_hold[1] = 1'b0;
    wait_idle();
    reg_write(REG_WAY_MASK, MASKS_SHARED);
    walk_within(60, ended);
    if (!ended) begin
      model::fail($sformatf("walker still busy: way 0 of line %h stays fill-pending after the CompAck of its entry",
                            held));
    end else begin
      for (int c = 1; c < 4; c += 2) begin
        if (!snooped_unique(c, held) || core_state(c, held) != model::ST_I) begin
          model::fail($sformatf("core %0d not back-invalidated on line %h, which left its way in the walk (state %0d)",
                                c, held, core_state(c, held)));
        end
      end
    end

    // Shared fill, then a miss in the set. The walk is not checked here, so
    // that a walker still waiting in bank 3 does not hide this case.
    reg_write(REG_WAY_MASK, MASKS_WAY0_SHARED);
    walk_within(60, ended);
    line = line_at(PRIVATE_TAG + 'h60, 29, 1);
    held = line_at(SHARED_TAG + 'h91, 29, 1);
    miss = line_at(SHARED_TAG + 'h92, 29, 1);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    forget_cycles(1, held);
    forget_cycles(2, miss);
    control::compack_hold[1] = 1'b1;
    control::push(1, OP_READ_SHARED, held);
    wait_response(1, held, 2000);
    lose_held_entry(line);
    control::compack_hold[1] = 1'b0;
    wait_core(1);
    control::push(2, OP_READ_SHARED, miss);
    wait_response(2, miss, 2000);
    if (!control::response_cycle.exists(key(2, miss))) begin
      model::fail($sformatf("no victim for line %h: way 0 stays fill-pending after the CompAck of line %h", miss,
                            held));
      model::finish();
    end
    wait_idle();
    if (!snooped_unique(1, held) || core_state(1, held) != model::ST_I) begin
      model::fail($sformatf("core 1 not back-invalidated on line %h, the victim of line %h (state %0d)", held, miss,
                            core_state(1, held)));
    end

    release_line(2, miss);
    request(3, OP_READ_SHARED, held);
    release_line(3, held);
    $display("COVER R20 double-bit error in the tag entry of a way held only for CompAck, by a shared hit and by a shared fill");
  endtask

  // one private way for each of cores 0 to 2, way 0 shared
  localparam logic [31:0] MASKS_ONE_WAY_EACH = 32'hF008_0402;

  // Core 2's ReadShared hits line L, which the L2 holds modified in way 0,
  // and waits for core 1's answer to its SnpShared. Meanwhile core 3's miss
  // writes the set's row with a double-bit error in way 0, and core 0's read
  // finds it, so way 0 is rewritten from core 2's tracker entry. L must stay
  // dirty through core 2's completion and reach memory when the walker
  // removes it.
  task automatic shared_hit_lost_tag_entry();
    logic [25:0] line;
    logic [25:0] filling;
    logic [25:0] reading;
    longint      reads;
    longint      writes;
    line = line_at('h2000, 53, 1);
    reg_write(REG_WAY_MASK, MASKS_ONE_WAY_EACH);
    reg_write(REG_RANGE0_LIMIT, page_limit('h2000));
    reg_write(REG_RANGE0_BASE, page_base('h2000) | 32'h1);
    wait_walk();
    filling = line_at(PRIVATE_TAG + 'h68, 53, 1);
    reading = line_at(PRIVATE_TAG + 'h69, 53, 1);

    // L dirty in the L2, clean in core 1
    request(1, OP_READ_UNIQUE, line);
    core_store(1, line);
    request(1, OP_WRITE_BACK, line);
    reads = reads_of(line);
    request(1, OP_READ_UNIQUE, line);

    // core 2's hit waits on core 1's snoop
    forget_cycles(2, line);
    control::snp_hold[1] = 1'b1;
    control::push(2, OP_READ_SHARED, line);
    tick(40);

    // error written by core 3's miss, found by core 0's read
    model::expect_tag_uncorrectable(2'd1, 6'd53);
    reg_write(REG_ERR_INJECT, 32'h48);
    control::push(3, OP_READ_UNIQUE, filling);
    wait_core(3, 2000);
    model::inject_used();
    control::err_expected[reading] = 1'b1;
    forget_cycles(0, reading);
    control::push(0, OP_READ_SHARED, reading);
    wait_core(0, 2000);
    if (control::response_cycle.exists(key(2, line))) begin
      model::fail($sformatf("core 2's ReadShared of line %h completed before core 1 answered its snoop", line));
    end
    control::snp_hold[1] = 1'b0;
    wait_idle();
    if (reads_of(line) != reads) begin
      model::fail($sformatf("line %h was read from memory, so no hit held way 0", line));
    end
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();

    // walker removes L, back-invalidating cores 1 and 2
    core_drop(0, reading);
    core_drop(3, filling);
    writes = writes_of(line);
    model::class_exact = 1'b0;
    reg_write(REG_RANGE0_BASE, 32'h0);
    reg_write(REG_WAY_MASK, MASKS_RESET);
    wait_walk();
    wait_idle();
    model::class_exact = 1'b1;
    for (int i = 0; i < 400 && writes_of(line) == writes; i++) begin
      @(posedge clk);
    end
    if (writes_of(line) == writes) begin
      model::fail($sformatf("line %h, dirty in the L2, left it with no write to memory", line));
    end
    check_memory_line(line, "dirty line of a shared hit whose held way was rewritten");
    $display("COVER R24 double-bit error in the tag entry of a way held by a shared hit waiting for its snoop");
  endtask

  // R21: memory answers a dirty victim's write and a WriteBack that misses,
  // each with SLVERR and with DECERR, one bank each. The memory model has the
  // reference model expect a data error with no requester at the B response.
  // The write is not repeated, and a read then returns memory's old line.
  task automatic ecc_write_responses();
    logic [1:0] codes [4] = '{RESP_SLVERR, RESP_DECERR, RESP_SLVERR, RESP_DECERR};
    for (int round = 0; round < 4; round++) begin
      logic [25:0] line;
      logic [25:0] lines [$];
      longint      writes;
      longint      errors;
      longint      reads;
      line = line_at(PRIVATE_TAG + 'h60 + round, 52 + round, round);
      lines.push_back(line);
      if (round < 2) begin
        preload(0, lines);
      end else begin
        request(0, OP_READ_UNIQUE, line);
        core_store(0, line);
      end

      // two more lines in core 0's two ways evict it, written back only when dirty
      writes = writes_of(line);
      errors = control::write_errors;
      control::write_response[line] = codes[round];
      for (int i = 1; i <= 2; i++) begin
        request(0, OP_READ_SHARED, line_at(PRIVATE_TAG + 'h60 + round + 4 * i, 52 + round, round));
        core_drop(0, line_at(PRIVATE_TAG + 'h60 + round + 4 * i, 52 + round, round));
      end
      if (round >= 2) begin
        if (writes_of(line) != writes) begin
          model::fail($sformatf("clean line %h written to memory when evicted", line));
        end
        request(0, OP_WRITE_BACK, line);
      end
      for (int i = 0; i < 200 && control::write_errors == errors; i++) begin
        tick(1);
      end
      tick(100);
      if (control::write_errors != errors + 1 || writes_of(line) != writes + 1) begin
        model::fail($sformatf("line %h: %0d writes and %0d error responses, expected one each", line,
                              writes_of(line) - writes, control::write_errors - errors));
      end
      check_error_registers();
      check_irq();
      reg_write(REG_ERR_STATUS, 32'h1);
      check_irq();

      reads = reads_of(line);
      request(1, OP_READ_SHARED, line);
      if (reads_of(line) != reads + 1) begin
        model::fail($sformatf("line %h read %0d times after its failed write, expected once", line,
                              reads_of(line) - reads));
      end
      core_drop(1, line);
    end
    $display("COVER R21 SLVERR and DECERR on a dirty victim's write and on a WriteBack that misses, in every bank");
  endtask

  // Core 2's ReadShared of a line that core 3 holds modified takes bank 0's
  // last tracker entry, and waits for core 3's SnpRespData.
  task automatic compack_last_entry_snoop();
    logic [25:0] entries [$];
    logic [25:0] line;
    line = line_at(SHARED_TAG + 'hB0, 20, 0);
    request(3, OP_READ_UNIQUE, line);
    core_store(3, line);
    hold_five_entries(2, entries);
    forget_cycles(2, line);
    control::push(2, OP_READ_SHARED, line);
    wait_response(2, line, 2000);
    release_five_entries(entries);
    wait_idle();
    evict_five_entries(entries);
    if (control::snoop_op.exists(key(3, line)) && control::snoop_cycle[key(3, line)] > control::response_cycle[key(2, line)]) begin
      model::fail($sformatf("core 2 got line %h before core 3, its owner, was snooped", line));
    end
    release_line(2, line);
    release_line(3, line);
    $display("COVER SnpShared to core 3 for a ReadShared in the last tracker entry of bank 0");
  endtask

  // Six entries of bank 1 wait for CompAck when the walker scans a set whose
  // way 0 entry is lost. With no free entry the recall must wait, and so must
  // core 3's ReadUnique of the line of entry 0, whose CompAck is held.
  task automatic ecc_recall_without_entry();
    int          cores [6] = '{0, 0, 0, 1, 3, 2};
    logic [25:0] held [6];
    logic [25:0] line;
    configure_shared();
    line = line_at(PRIVATE_TAG + 'h70, 3, 1);
    request(0, OP_READ_UNIQUE, line);
    core_store(0, line);
    reg_write(REG_ERR_INJECT, 32'h48);
    request(0, OP_WRITE_BACK, line);
    model::inject_used();
    model::set_unknown(line, 1'b1);

    for (int c = 0; c < 4; c++) begin
      control::compack_hold[c] = 1'b1;
    end
    for (int i = 0; i < 6; i++) begin
      held[i] = line_at(SHARED_TAG + 'hC0 + i, 40 + i, 1);
      forget_cycles(cores[i], held[i]);
      control::push(cores[i], OP_READ_SHARED, held[i]);
      wait_response(cores[i], held[i], 2000);
    end
    model::expect_tag_uncorrectable(2'd1, 6'd3);
    reg_write(REG_RANGE3_LIMIT, 32'h0);
    tick(100);
    forget_cycles(0, held[0]);
    forget_cycles(3, held[0]);
    control::push(3, OP_READ_UNIQUE, held[0]);
    tick(300);
    if (control::snoop_cycle.exists(key(0, held[0])) || control::response_cycle.exists(key(3, held[0]))) begin
      model::fail($sformatf("line %h served to core 3 while core 0 held its CompAck and bank 1 had no free entry",
                            held[0]));
    end
    for (int c = 0; c < 4; c++) begin
      control::compack_hold[c] = 1'b0;
    end
    wait_idle();
    wait_walk();
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();
    for (int i = 0; i < 6; i++) begin
      release_line(cores[i], held[i]);
    end
    release_line(3, held[0]);
    $display("COVER lost tag entry met by the walker while every tracker entry of bank 1 waits for CompAck");
  endtask

  // R17 again in bank 1 under core 1's stream of dirty evictions there, so
  // that B responses of other lines of the bank come in while the second
  // write's beats enter the writeback buffer.
  task automatic blocking_write_order_stream();
    control::write_reorder = 1'b1;
    control::write_percent[1] = 90;
    control::pool[1].delete();
    for (int i = 0; i < 16; i++) begin
      control::pool[1].push_back(line_at(PRIVATE_TAG + 'hA0 + i / 4, 12 + i % 4, 1));
    end
    control::random_on[1] = 1'b1;
    for (int round = 0; round < 6; round++) begin
      logic [25:0] line;
      longint      writes;
      line = line_at(PRIVATE_TAG + 'h98, 36 + round, 1);
      control::push(0, OP_READ_UNIQUE, line);
      wait_core(0);
      core_store(0, line);
      control::push(0, OP_WRITE_BACK, line);
      control::push(0, OP_READ_UNIQUE, line);
      wait_core(0);
      core_store(0, line);

      writes = writes_of(line);
      control::slow_write[line] = 1'b1;
      for (int i = 1; i <= 2; i++) begin
        control::push(0, OP_READ_SHARED, line_at(PRIVATE_TAG + 'h98 + i, 36 + round, 1));
      end
      for (int cycles = 0; writes_of(line) == writes && cycles < 2000; cycles++) begin
        @(posedge clk);
      end
      control::push(0, OP_WRITE_BACK, line);
      wait_core(0);
      for (int cycles = 0; writes_of(line) - writes != 2 || memory.pending_writes.exists(line); cycles++) begin
        if (cycles == 2000) begin
          model::fail($sformatf("line %h written %0d times to memory, expected 2 (victim, then WriteBack)", line,
                                writes_of(line) - writes));
          break;
        end
        @(posedge clk);
      end
      check_memory_line(line, "victim write and later WriteBack under a stream of writes");
      for (int i = 1; i <= 2; i++) begin
        core_drop(0, line_at(PRIVATE_TAG + 'h98 + i, 36 + round, 1));
      end
    end
    control::random_on[1] = 1'b0;
    wait_idle();
    control::write_percent[1] = 50;
    control::write_reorder = 1'b0;
    $display("COVER R17 in bank 1, six rounds under a stream of dirty evictions of the bank");
  endtask

  // ===========================================================
  // Filter entry errors found by a stale request
  // ===========================================================

  // Core 2's Evict or WriteBack of the line waits on its request link behind
  // a read whose fill memory holds back. Meanwhile core 1 takes the line
  // unique, its completion writes the filter entry with a double-bit error,
  // and core 1 writes the line if store is set. Core 2's stale request then
  // finds the failing entry first, and core 0's later read must return the
  // line's latest data.
  task automatic stale_filter_request(logic [2:0] op, logic [25:0] line, logic [25:0] blocker, bit store);
    int latency;
    if (op == OP_EVICT) begin
      request(2, OP_READ_SHARED, line);
    end else begin
      request(2, OP_READ_UNIQUE, line);
      core_store(2, line);
    end

    // core 2's request held behind the blocker
    latency = control::slow_latency;
    control::slow_latency = 500;
    control::slow_line[blocker] = 1'b1;
    control::push(3, OP_READ_SHARED, blocker);
    tick(40);
    forget_cycles(2, line);
    control::push(2, OP_READ_SHARED, blocker);
    control::push(2, op, line);
    tick(30);

    // failing entry written by core 1's completion
    model::expect_uncorrectable(3'd5, line[1:0], line, 1'b0, 1'b0, 1'b1);
    reg_write(REG_ERR_INJECT, 32'h20);
    control::push(1, OP_READ_UNIQUE, line);
    wait_core(1, 2000);
    model::inject_used();
    if (store) begin
      core_store(1, line);
    end
    if (control::response_cycle.exists(key(2, line))) begin
      model::fail($sformatf("core 2's op %0d of line %h completed before core 1's ReadUnique, so it was not held", op,
                            line));
    end
    forget_cycles(1, line);
    wait_response(2, line, 2000);
    control::slow_line.delete(blocker);
    control::slow_latency = latency;
    wait_idle();

    // core 1 snooped before core 0 is served
    forget_cycles(0, line);
    request(0, OP_READ_SHARED, line);
    if (!control::snoop_cycle.exists(key(1, line)) || !control::response_cycle.exists(key(0, line)) ||
        control::snoop_cycle[key(1, line)] > control::response_cycle[key(0, line)]) begin
      model::fail($sformatf("line %h served to core 0 with no snoop of core 1, which held it unique", line));
    end
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    release_line(0, line);
    release_line(1, line);
    release_line(3, blocker);
    release_line(2, blocker);
  endtask

  task automatic ecc_stale_filter_error();
    logic [25:0] line;
    configure_shared();
    stale_filter_request(OP_EVICT, line_at(SHARED_TAG + 'hD0, 36, 2), line_at(SHARED_TAG + 'hD8, 37, 2), 1'b1);
    stale_filter_request(OP_WRITE_BACK, line_at(SHARED_TAG + 'hD1, 38, 2), line_at(SHARED_TAG + 'hD9, 39, 2), 1'b1);
    stale_filter_request(OP_WRITE_BACK, line_at(SHARED_TAG + 'hD3, 42, 2), line_at(SHARED_TAG + 'hDA, 43, 2), 1'b0);

    // A WriteBack from the owner that finds the failing entry keeps its data.
    line = line_at(SHARED_TAG + 'hD2, 40, 2);
    model::expect_uncorrectable(3'd5, line[1:0], line, 1'b0, 1'b0, 1'b1);
    reg_write(REG_ERR_INJECT, 32'h20);
    request(2, OP_READ_UNIQUE, line);
    model::inject_used();
    core_store(2, line);
    forget_cycles(2, line);
    request(2, OP_WRITE_BACK, line);
    if (!snooped_unique(2, line)) begin
      model::fail($sformatf("core 2's WriteBack of line %h found a failing filter entry and core 2 was not sent SnpUnique",
                            line));
    end
    request(0, OP_READ_SHARED, line);
    request(2, OP_READ_SHARED, line);
    check_error_registers();
    check_irq();
    reg_write(REG_ERR_STATUS, 32'h1);
    check_irq();
    release_line(0, line);
    release_line(2, line);
    $display("COVER R27 filter entry error found first by a stale Evict, by stale WriteBacks and by the owner's WriteBack");
  endtask

  // ===========================================================
  // Run
  // ===========================================================

  // Each test runs in a process of its own: one process calling every test
  // would inline them all into one function that takes far too long to compile.
  string test_name;
  bit    reset_done = '0;

  task automatic finish_run();
    stop_traffic();
    // cases that other bench files add to the end of this run
    control::extra_cases_due = 1'b1;
    while (control::extra_cases != 0) @(posedge clk);
    check_registers();
    check_irq();
    model::finish();
  endtask

  // ===========================================================
  // Register access across rst_n, one filter error injection
  // ===========================================================

  localparam logic [31:0] MASKS_SPREAD = 32'h0102_0408;
  localparam int          INIT_CYCLES  = 256;

  realtime access_end;
  bit      access_over = '0;

  // An APB access to WAY_MASK is under way when rst_n alone asserts, the
  // given time after its setup phase, and rst_n stays low for 60 cycles.
  // Unless it completed before the assertion, the access waits through the
  // reset and the initialization and is then carried out on the reset values.
  task automatic access_across_rst_n(bit write, real delay_ns);
    logic [31:0] prior;
    logic [31:0] read_data;
    bit          known;
    bit          error;
    bit          done;
    realtime     assertion;
    realtime     release_time;
    string       kind;
    string       what;
    prior = model::register_read(REG_WAY_MASK, known);
    kind = "read";
    if (write) begin
      kind = "write";
    end
    what = $sformatf("APB %s of WAY_MASK with rst_n asserted %0.1f ns after its setup phase", kind, delay_ns);
    access_over = 1'b0;
    fork
      begin
        apb.access(write, REG_WAY_MASK, MASKS_SPREAD, read_data, error, done);
        access_end = $realtime;
        access_over = 1'b1;
      end
    join_none

    @(posedge apb_psel);
    #(delay_ns);
    rst_n = 1'b0;
    assertion = $realtime;
    tick(60);
    model::reset_registers();
    release_rst_n();
    release_time = $realtime;
    wait (access_over);

    if (!done || error) begin
      model::fail($sformatf("%s: done %0d PSLVERR %0d", what, done, error));
    end else if (access_end < assertion) begin
      if (!write && read_data !== prior) begin
        model::fail($sformatf("%s: completed before the assertion with %h, expected %h", what, read_data, prior));
      end
      $display("COVER R23 %s: completed before the assertion", what);
    end else begin
      if (access_end < release_time) begin
        model::fail($sformatf("%s: completed while rst_n was asserted, %0.1f ns after the assertion", what,
                              access_end - assertion));
      end else if (access_end < release_time + INIT_CYCLES * period_ns) begin
        model::fail($sformatf("%s: completed %0.1f ns after rst_n rose, before initialization ended", what,
                              access_end - release_time));
      end else begin
        $display("COVER R23 %s: carried out %0.1f ns after rst_n rose", what, access_end - release_time);
      end
      if (!write && read_data !== MASKS_RESET) begin
        model::fail($sformatf("%s: returned %h, expected the reset value %h", what, read_data, MASKS_RESET));
      end
      if (write) begin
        void'(model::register_write(REG_WAY_MASK, MASKS_SPREAD));
      end
    end
    wait_walk();
    reg_read(REG_WAY_MASK, read_data);
  endtask

  // assertions while the response crosses, and one after the completion
  task automatic reset_register_access();
    real delays [5] = '{26.0, 29.9, 32.5, 35.5, 58.0};
    foreach (delays[i]) begin
      reg_write(REG_WAY_MASK, MASKS_SPREAD);
      wait_walk();
      access_across_rst_n(1'b0, delays[i]);
    end
    foreach (delays[i]) begin
      access_across_rst_n(1'b1, delays[i]);
      reg_write(REG_WAY_MASK, MASKS_RESET);
      wait_walk();
    end
  endtask

  // ERR_INJECT arms one filter double error, and two ReadShared hits of
  // lines in banks 2 and 1 write their filter entries close together. The
  // requests are 0 to 9 cycles apart, so that some rounds write the two
  // entries on consecutive cycles. Exactly one entry must fail: when other
  // cores read the two lines, only one read snoops every other core, and
  // ERR_COUNT[31:16] rises by one.
  task automatic ecc_filter_inject_once();
    logic [25:0] lines [2];
    logic [31:0] count_start;
    logic [31:0] count_end;
    longint      snoops_before [4];
    int          failed;
    int          readers [2] = '{3, 2};
    configure_shared();
    for (int gap = 0; gap < 10; gap++) begin
      lines[0] = line_at(SHARED_TAG + 'h60 + gap, 10 + 2 * gap, 2);
      lines[1] = line_at(SHARED_TAG + 'h70 + gap, 11 + 2 * gap, 1);
      request(2, OP_READ_SHARED, lines[0]);
      request(3, OP_READ_SHARED, lines[1]);
      reg_read(REG_ERR_COUNT, count_start);
      reg_write(REG_ERR_INJECT, 32'h20);
      control::push(0, OP_READ_SHARED, lines[0]);
      tick(gap);
      control::push(1, OP_READ_SHARED, lines[1]);
      wait_idle();
      model::inject_used();

      // A failing entry is logged as the reader's query finds it.
      model::irq_allowed = 1'b1;
      failed = 0;
      for (int i = 0; i < 2; i++) begin
        for (int c = 0; c < 4; c++) snoops_before[c] = control::snoops[c];
        request(readers[i], OP_READ_SHARED, lines[i]);
        for (int c = 0; c < 4; c++) begin
          if (c != readers[i] && control::snoops[c] != snoops_before[c]) begin
            failed++;
            model::expect_uncorrectable(3'd5, lines[i][1:0], lines[i], 1'b0, 1'b0, 1'b0);
            break;
          end
        end
      end
      reg_read(REG_ERR_COUNT, count_end);
      if (failed != 1 || count_end[31:16] - count_start[31:16] != 16'd1) begin
        model::fail($sformatf("one armed filter error, requests %0d cycles apart: %0d entries failed, ERR_COUNT[31:16] rose by %0d, expected 1 and 1",
                              gap, failed, count_end[31:16] - count_start[31:16]));
      end
      check_error_registers();
      check_irq();
      reg_write(REG_ERR_STATUS, 32'h1);
      check_irq();
    end
    $display("COVER R25 one armed filter error in one of two filter entries written close together");
  endtask

  // ===========================================================
  // ERR_INJECT written again as its error is used
  // ===========================================================

  localparam int FIELD_DATA   = 0;
  localparam int FIELD_TAG    = 1;
  localparam int FIELD_FILTER = 2;

  // The south strip gives each bank a slot every fourth cycle, so the
  // latency of a use depends on the cycle in which its request is taken.
  localparam int STRIP_SLOTS = 4;

  realtime pclk_edge_time = 0.0;
  realtime pclk_period = 0.0;

  always @(posedge pclk) begin
    pclk_period = $realtime - pclk_edge_time;
    pclk_edge_time = $realtime;
  end

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Writes ERR_INJECT while core 0 presents a request lead cycles ahead of
  // the first clk edge after the write's setup phase, the earliest edge at
  // which the clk side can see the write. The edge is found from the last
  // edges of both free-running clocks, and the request is kept on one strip
  // slot phase, so each step of lead moves the write by exactly one cycle
  // against the use.
  task automatic write_inject_aimed(logic [31:0] value, logic [2:0] op, logic [25:0] line, int lead);
    longint first_cycle;
    longint start;
    longint clock;
    longint apb_clock;
    longint setup;
    longint sample_edge;
    int     call_wait;
    int     push_wait;

    @(posedge clk);
    start = picoseconds($realtime);
    #(period_ns * 0.25);
    first_cycle = model::cycle;
    clock = picoseconds(period_ns);
    apb_clock = picoseconds(pclk_period);

    // setup and request edges
    setup = picoseconds(pclk_edge_time);
    do begin
      setup += apb_clock;
      sample_edge = (setup + apb_clock - start) / clock + 1;
    end while (sample_edge - lead < 1 || (first_cycle + sample_edge - lead) % STRIP_SLOTS != 0);
    push_wait = int'(sample_edge - lead - 1);
    call_wait = 0;
    while (start + call_wait * clock + clock / 4 <= setup - apb_clock) begin
      call_wait++;
    end

    fork
      begin
        if (call_wait > 0) begin
          repeat (call_wait) @(posedge clk);
          #(period_ns * 0.25);
        end
        reg_write(REG_ERR_INJECT, value);
      end
      begin
        if (push_wait > 0) begin
          repeat (push_wait) @(posedge clk);
          #(period_ns * 0.25);
        end
        control::push(0, op, line);
      end
    join
  endtask

  // One point of a sweep. Core 0's use takes the armed error, a second write
  // of the same value meets it, and core 1's use follows once that write has
  // completed. Gives how many of the two lines then show a corrected error.
  task automatic inject_rearm_point(int field, string name, int point, int lead, output int found);
    logic [25:0] lines [2];
    logic [2:0]  operation;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit          error;
    bit          done;

    // lines and uses of each field
    case (field)
      FIELD_DATA: begin
        value = 32'h81;
        operation = OP_READ_SHARED;
        lines[0] = line_at(SPARE_TAG + 'hC0 + point, 40 + point, 2);
        lines[1] = line_at(SPARE_TAG + 'hC0 + point, 16 + point, 2);
      end
      FIELD_TAG: begin
        value = 32'h04;
        operation = OP_WRITE_BACK;
        lines[0] = line_at(SPARE_TAG + 'hC0 + point, 40 + point, 0);
        lines[1] = line_at(SPARE_TAG + 'hC0 + point, 16 + point, 0);
        for (int i = 0; i < 2; i++) begin
          request(i, OP_READ_UNIQUE, lines[i]);
          core_store(i, lines[i]);
        end
      end
      default: begin
        value = 32'h10;
        operation = OP_READ_SHARED;
        lines[0] = line_at(SHARED_TAG + 'hE0 + point, 40 + point, 0);
        lines[1] = line_at(SHARED_TAG + 'hE0 + point, 16 + point, 3);
        for (int i = 0; i < 2; i++) begin
          request(2, OP_READ_SHARED, lines[i]);
        end
      end
    endcase

    // A failing point can leave the field locked, and a write of zero frees it.
    reg_write(REG_ERR_INJECT, 32'h0);
    reg_write(REG_ERR_INJECT, value);

    // uses around the second write
    write_inject_aimed(value, operation, lines[0], lead);
    wait_idle();
    request(1, operation, lines[1]);
    model::inject_used();
    apb.access(1'b0, REG_ERR_INJECT, 32'h0, data, error, done);
    if (!done) begin
      model::fail("APB read of ERR_INJECT did not complete");
    end else if (data[5:0] != 6'h0) begin
      model::fail($sformatf("%s field: ERR_INJECT reads %h after its second write met the first use, core 0's request %0d cycles ahead, and core 1's use followed, expected the field at zero",
                            name, data, lead));
    end

    // lines that took an error
    reg_read(REG_ERR_COUNT, count_before);
    found = 0;
    for (int i = 0; i < 2; i++) begin
      if (field == FIELD_DATA) begin
        core_drop(i, lines[i]);
      end
      request((field == FIELD_FILTER) ? 3 : i, OP_READ_SHARED, lines[i]);
      apb.access(1'b0, REG_ERR_COUNT, 32'h0, count_after, error, done);
      if (count_after[15:0] != count_before[15:0]) begin
        found++;
        model::expect_corrected();
      end
      count_before = count_after;
    end
  endtask

  // A second write taken ahead of the first use only arms again the error
  // that the use takes, so one line fails. One taken after the use arms
  // another, so both fail. Every point must leave the field at zero, no
  // point may fall back to one line after a point with two, and the sweep
  // must show both outcomes, which proves that it crossed the use.
  task automatic inject_rearm_sweep(int field, int first_lead, int last_lead);
    int    found;
    int    counts [$];
    string name;
    string outcomes;
    name = (field == FIELD_DATA) ? "data" : ((field == FIELD_TAG) ? "tag" : "filter");
    outcomes = "";
    for (int lead = first_lead; lead <= last_lead; lead++) begin
      inject_rearm_point(field, name, lead - first_lead, lead, found);
      if (found == 0 || found > 2) begin
        model::fail($sformatf("%s field: %0d lines took an error with core 0's request %0d cycles ahead of the second write, expected 1 or 2",
                              name, found, lead));
      end else if (found == 1 && counts.size() != 0 && counts[$] == 2) begin
        model::fail($sformatf("%s field: the second write with core 0's request %0d cycles ahead armed no error, though the one a cycle earlier did",
                              name, lead));
      end
      counts.push_back(found);
      outcomes = {outcomes, $sformatf("%0d", found)};
    end
    $display("%s field: lines with an error for leads %0d to %0d: %s", name, first_lead, last_lead, outcomes);
    if (counts[0] != 1 || counts[$] != 2) begin
      model::fail($sformatf("%s field: the sweep did not cross the first use, with %0d lines failing at its first point and %0d at its last, expected 1 and 2",
                            name, counts[0], counts[$]));
    end
    check_error_registers();
    reg_write(REG_ERR_STATUS, 32'h2);
  endtask

  task automatic ecc_inject_rearm();
    int latency_min;
    int latency_max;
    int ready_percent;
    configure_shared();

    // fills at a fixed latency
    latency_min = control::memory_latency_min;
    latency_max = control::memory_latency_max;
    ready_percent = control::memory_ready_percent;
    control::memory_latency_min = 20;
    control::memory_latency_max = 20;
    control::memory_ready_percent = 100;

    // sweeps across the first use
    inject_rearm_sweep(FIELD_FILTER, 19, 27);
    inject_rearm_sweep(FIELD_DATA, 38, 49);
    inject_rearm_sweep(FIELD_TAG, 4, 13);

    // memory restored
    control::memory_latency_min = latency_min;
    control::memory_latency_max = latency_max;
    control::memory_ready_percent = ready_percent;
  endtask

  // The case closes the ecc run and runs alone as inject_rearm.
  initial begin
    wait (reset_done);
    if (test_name == "ecc") begin
      control::extra_cases++;
      while (!control::extra_cases_due) begin
        @(posedge clk);
      end
      while (control::extra_case_busy) begin
        @(posedge clk);
      end
      control::extra_case_busy = 1'b1;
      ecc_inject_rearm();
      control::extra_case_busy = 1'b0;
      control::extra_cases--;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "inject_rearm") begin
      ecc_inject_rearm();
      finish_run();
    end
  end

  // Both cases close the reset and ecc runs, and run alone as apb_reset and filter_inject.
  initial begin
    wait (reset_done);
    if (test_name inside {"reset", "ecc", "apb_reset", "filter_inject"}) begin
      control::extra_cases++;
      while (!control::extra_cases_due) begin
        @(posedge clk);
      end
      // one extra case at a time
      while (control::extra_case_busy) begin
        @(posedge clk);
      end
      control::extra_case_busy = 1'b1;
      if (test_name inside {"reset", "apb_reset"}) begin
        reset_register_access();
      end else begin
        ecc_filter_inject_once();
      end
      control::extra_case_busy = 1'b0;
      control::extra_cases--;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name inside {"apb_reset", "filter_inject"}) begin
      finish_run();
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model::test_name = test_name;
    model::reset_registers();
    initial_reset();
    reset_done = 1'b1;
  end

  initial begin
    wait (reset_done);
    if (!(test_name inside {"workload", "latency", "shared", "walker", "ecc", "reset", "backpressure", "config", "compack", "hits", "blocking", "models",
                          "compack_tag_error", "write_error", "shared_hit_tag_error", "stale_filter_error",
                          "apb_reset", "filter_inject", "stale_write_back", "inject_rearm"})) begin
      model::fail($sformatf("unknown test %s", test_name));
    end
    if ($test$plusargs("walker_limit") && !control::walker_limit_checks) begin
      model::fail("+walker_limit given to a bench without the walker limit checks");
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  // The latency, shared, walker, ecc, blocking and models runs are split over two or three processes for the same reason.
  bit latency_first_done = '0;
  bit shared_first_done = '0;
  bit shared_second_done = '0;

  initial begin
    wait (reset_done);
    if (test_name == "latency") begin
      test_latency();
      latency_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "latency") begin
      wait (latency_first_done);
      victim_order();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "shared") begin
      test_shared();
      shared_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "shared") begin
      wait (shared_first_done);
      test_shared_second();
      shared_second_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "shared") begin
      wait (shared_second_done);
      shared_overtaken_write_back();
      finish_run();
    end
  end

  // Stale WriteBacks, at the end of the shared run and alone
  initial begin
    wait (reset_done);
    if (test_name == "shared") begin
      control::extra_cases++;
      while (!control::extra_cases_due) @(posedge clk);
      while (control::extra_case_busy) @(posedge clk);
      control::extra_case_busy = 1'b1;
      shared_stale_write_back();
      control::extra_case_busy = 1'b0;
      control::extra_cases--;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "stale_write_back") begin
      shared_stale_write_back();
      finish_run();
    end
  end

  bit walker_first_done = '0;
  bit walker_second_done = '0;

  initial begin
    wait (reset_done);
    if (test_name == "walker") begin
      test_walker();
      walker_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "walker") begin
      wait (walker_first_done);
      test_walker_second();
      walker_second_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "walker") begin
      wait (walker_second_done);
      walker_mismatch();
      walker_evict_held_way();
      finish_run();
    end
  end

  bit ecc_first_done = '0;
  bit ecc_second_done = '0;

  initial begin
    wait (reset_done);
    if (test_name == "ecc") begin
      ecc_lost_tag_entry();
      ecc_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "ecc") begin
      wait (ecc_first_done);
      test_ecc();
      ecc_second_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "ecc") begin
      wait (ecc_second_done);
      ecc_queue_flood();
      ecc_recall_without_entry();
      ecc_write_responses();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "reset") begin
      test_reset();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  bit compack_first_done = '0;

  initial begin
    wait (reset_done);
    if (test_name == "compack") begin
      test_compack();
      compack_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "compack") begin
      wait (compack_first_done);
      compack_last_entry_snoop();
      compack_lost_tag_entry();
      shared_hit_lost_tag_entry();
      finish_run();
    end
  end

  // R20 and R21 alone, as in the compack and ecc runs
  initial begin
    wait (reset_done);
    if (test_name == "compack_tag_error") begin
      compack_lost_tag_entry();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "write_error") begin
      ecc_write_responses();
      finish_run();
    end
  end

  // the lost tag entry of a shared hit's way alone, as in the compack run
  initial begin
    wait (reset_done);
    if (test_name == "shared_hit_tag_error") begin
      shared_hit_lost_tag_entry();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "hits") begin
      test_hits();
      finish_run();
    end
  end

  bit blocking_first_done = '0;
  bit blocking_second_done = '0;

  initial begin
    wait (reset_done);
    if (test_name == "blocking") begin
      test_blocking();
      blocking_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "blocking") begin
      wait (blocking_first_done);
      blocking_victims();
      blocking_second_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "blocking") begin
      wait (blocking_second_done);
      blocking_write_order();
      blocking_write_order_stream();
      finish_run();
    end
  end

  bit models_first_done = '0;
  bit models_second_done = '0;

  initial begin
    wait (reset_done);
    if (test_name == "models") begin
      test_models_first();
      models_first_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "models") begin
      wait (models_first_done);
      test_models_second();
      models_second_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "models") begin
      wait (models_second_done);
      models_held_hit();
      finish_run();
    end
  end

  // The stale filter error case at the end of the ecc run, and alone
  initial begin
    wait (reset_done);
    if (test_name == "ecc") begin
      control::extra_cases++;
      while (!control::extra_cases_due) begin
        @(posedge clk);
      end
      while (control::extra_case_busy) begin
        @(posedge clk);
      end
      control::extra_case_busy = 1'b1;
      ecc_stale_filter_error();
      control::extra_case_busy = 1'b0;
      control::extra_cases--;
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "stale_filter_error") begin
      ecc_stale_filter_error();
      finish_run();
    end
  end

endmodule
