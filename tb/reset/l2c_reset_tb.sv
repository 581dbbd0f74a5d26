// ---------------------------------------------------------------
// l2c_reset_tb.sv  Four-state reset test of the top level
// ---------------------------------------------------------------

module l2c_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD  = 1.176;
  localparam real PCLK_PERIOD = 10.0;

  localparam int RESET_PCLK_CYCLES = 4;
  localparam int INIT_CYCLES       = 400;
  localparam int ACCESS_CYCLES     = 200;

  localparam logic [31:0] ID_VALUE = 32'h4C32_0001;
  localparam logic [25:0] LINE     = {18'h00123, 6'd5, 2'd1};

  // ===========================================================
  // Ports of the design
  // ===========================================================

  logic           clk;
  logic           rst_n;
  logic           pclk;
  logic           presetn;
  logic           scan_en;
  logic [19:0]    scan_in;
  logic [19:0]    scan_out;
  logic           err_irq;

  logic           core0_req_valid;
  logic           core0_req_ready;
  logic [2:0]     core0_req_op;
  logic [3:0]     core0_req_id;
  logic [31:6]    core0_req_addr;
  logic [127:0]   core0_req_data;
  logic           core0_req_last;
  logic           core0_rsp_valid;
  logic           core0_rsp_ready;
  logic [3:0]     core0_rsp_id;
  logic           core0_rsp_err;
  logic [2:0]     core0_rsp_state;
  logic           core0_rsp_ack;
  logic [127:0]   core0_rsp_data;
  logic           core0_rsp_last;
  logic           core0_snp_valid;
  logic           core0_snp_ready;
  logic [1:0]     core0_snp_op;
  logic [31:6]    core0_snp_addr;
  logic           core0_snprsp_valid;
  logic           core0_snprsp_ready;
  logic [1:0]     core0_snprsp_kind;
  logic [31:6]    core0_snprsp_addr;
  logic [127:0]   core0_snprsp_data;
  logic           core0_snprsp_last;

  logic           core1_req_valid;
  logic           core1_req_ready;
  logic [2:0]     core1_req_op;
  logic [3:0]     core1_req_id;
  logic [31:6]    core1_req_addr;
  logic [127:0]   core1_req_data;
  logic           core1_req_last;
  logic           core1_rsp_valid;
  logic           core1_rsp_ready;
  logic [3:0]     core1_rsp_id;
  logic           core1_rsp_err;
  logic [2:0]     core1_rsp_state;
  logic           core1_rsp_ack;
  logic [127:0]   core1_rsp_data;
  logic           core1_rsp_last;
  logic           core1_snp_valid;
  logic           core1_snp_ready;
  logic [1:0]     core1_snp_op;
  logic [31:6]    core1_snp_addr;
  logic           core1_snprsp_valid;
  logic           core1_snprsp_ready;
  logic [1:0]     core1_snprsp_kind;
  logic [31:6]    core1_snprsp_addr;
  logic [127:0]   core1_snprsp_data;
  logic           core1_snprsp_last;

  logic           core2_req_valid;
  logic           core2_req_ready;
  logic [2:0]     core2_req_op;
  logic [3:0]     core2_req_id;
  logic [31:6]    core2_req_addr;
  logic [127:0]   core2_req_data;
  logic           core2_req_last;
  logic           core2_rsp_valid;
  logic           core2_rsp_ready;
  logic [3:0]     core2_rsp_id;
  logic           core2_rsp_err;
  logic [2:0]     core2_rsp_state;
  logic           core2_rsp_ack;
  logic [127:0]   core2_rsp_data;
  logic           core2_rsp_last;
  logic           core2_snp_valid;
  logic           core2_snp_ready;
  logic [1:0]     core2_snp_op;
  logic [31:6]    core2_snp_addr;
  logic           core2_snprsp_valid;
  logic           core2_snprsp_ready;
  logic [1:0]     core2_snprsp_kind;
  logic [31:6]    core2_snprsp_addr;
  logic [127:0]   core2_snprsp_data;
  logic           core2_snprsp_last;

  logic           core3_req_valid;
  logic           core3_req_ready;
  logic [2:0]     core3_req_op;
  logic [3:0]     core3_req_id;
  logic [31:6]    core3_req_addr;
  logic [127:0]   core3_req_data;
  logic           core3_req_last;
  logic           core3_rsp_valid;
  logic           core3_rsp_ready;
  logic [3:0]     core3_rsp_id;
  logic           core3_rsp_err;
  logic [2:0]     core3_rsp_state;
  logic           core3_rsp_ack;
  logic [127:0]   core3_rsp_data;
  logic           core3_rsp_last;
  logic           core3_snp_valid;
  logic           core3_snp_ready;
  logic [1:0]     core3_snp_op;
  logic [31:6]    core3_snp_addr;
  logic           core3_snprsp_valid;
  logic           core3_snprsp_ready;
  logic [1:0]     core3_snprsp_kind;
  logic [31:6]    core3_snprsp_addr;
  logic [127:0]   core3_snprsp_data;
  logic           core3_snprsp_last;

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

  l2c dut (.*);

  // ===========================================================
  // Clocks
  // ===========================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid, so the two drift against each other
  initial begin
    pclk = 1'b0;
    #2.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================
  // Control outputs
  // ===========================================================

  // ready and valid outputs of the clk side, low in reset
  logic [20:0] handshake_outputs;

  assign handshake_outputs = {
    core0_req_ready, core0_rsp_valid, core0_snp_valid, core0_snprsp_ready,
    core1_req_ready, core1_rsp_valid, core1_snp_valid, core1_snprsp_ready,
    core2_req_ready, core2_rsp_valid, core2_snp_valid, core2_snprsp_ready,
    core3_req_ready, core3_rsp_valid, core3_snp_valid, core3_snprsp_ready,
    axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready
  };

  // ===========================================================
  // Checks
  // ===========================================================

  int  clk_cycle;
  int  pclk_cycle;
  int  failures;
  bit  in_reset;
  bit  released;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $error("%s", message);
    end
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    if (in_reset) begin
      if (handshake_outputs !== '0) begin
        fail($sformatf("clk cycle %0d in reset: ready or valid not low (%b)", clk_cycle, handshake_outputs));
      end
    end
    if (released) begin
      if ($isunknown(handshake_outputs)) begin
        fail($sformatf("clk cycle %0d after reset: ready or valid unknown (%b)", clk_cycle, handshake_outputs));
      end
      if ($isunknown(err_irq)) begin
        fail($sformatf("clk cycle %0d after reset: err_irq is %b", clk_cycle, err_irq));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("clk cycle %0d after reset: scan_out is %b", clk_cycle, scan_out));
      end
    end
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    if (in_reset && apb_pready !== 1'b0) begin
      fail($sformatf("pclk cycle %0d in reset: apb_pready is %b", pclk_cycle, apb_pready));
    end
    if (released && $isunknown({apb_pready, apb_pslverr})) begin
      fail($sformatf("pclk cycle %0d after reset: apb_pready %b apb_pslverr %b", pclk_cycle, apb_pready,
                     apb_pslverr));
    end
  end

  // Payloads are judged only on a transfer, as a core or memory would take them.
  always @(posedge clk) begin
    if (released && core0_rsp_valid === 1'b1 && core0_rsp_ready === 1'b1 &&
        $isunknown({core0_rsp_id, core0_rsp_err, core0_rsp_state, core0_rsp_ack, core0_rsp_data, core0_rsp_last})) begin
      fail($sformatf("clk cycle %0d: core 0 response beat has unknown bits", clk_cycle));
    end
    if (released && axi_arvalid === 1'b1 && axi_arready === 1'b1 &&
        $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) begin
      fail($sformatf("clk cycle %0d: AXI read address has unknown bits", clk_cycle));
    end
  end

  // ===========================================================
  // Idle inputs
  // ===========================================================

  // Payload inputs stay unknown while their valid is low, so that no
  // control output may depend on them.
  initial begin
    scan_en = 1'b0;
    scan_in = 'x;

    core0_req_valid = 1'b0;
    core1_req_valid = 1'b0;
    core2_req_valid = 1'b0;
    core3_req_valid = 1'b0;
    {core0_req_op, core0_req_id, core0_req_addr, core0_req_data, core0_req_last} = 'x;
    {core1_req_op, core1_req_id, core1_req_addr, core1_req_data, core1_req_last} = 'x;
    {core2_req_op, core2_req_id, core2_req_addr, core2_req_data, core2_req_last} = 'x;
    {core3_req_op, core3_req_id, core3_req_addr, core3_req_data, core3_req_last} = 'x;

    core0_snprsp_valid = 1'b0;
    core1_snprsp_valid = 1'b0;
    core2_snprsp_valid = 1'b0;
    core3_snprsp_valid = 1'b0;
    {core0_snprsp_kind, core0_snprsp_addr, core0_snprsp_data, core0_snprsp_last} = 'x;
    {core1_snprsp_kind, core1_snprsp_addr, core1_snprsp_data, core1_snprsp_last} = 'x;
    {core2_snprsp_kind, core2_snprsp_addr, core2_snprsp_data, core2_snprsp_last} = 'x;
    {core3_snprsp_kind, core3_snprsp_addr, core3_snprsp_data, core3_snprsp_last} = 'x;

    core0_rsp_ready = 1'b1;
    core1_rsp_ready = 1'b1;
    core2_rsp_ready = 1'b1;
    core3_rsp_ready = 1'b1;
    core0_snp_ready = 1'b1;
    core1_snp_ready = 1'b1;
    core2_snp_ready = 1'b1;
    core3_snp_ready = 1'b1;

    axi_awready = 1'b1;
    axi_wready  = 1'b1;
    axi_arready = 1'b1;

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    {apb_pwrite, apb_paddr, apb_pwdata} = 'x;
  end

  // ===========================================================
  // Memory
  // ===========================================================

  // One read burst at a time, four beats, each beat its own pattern.
  logic [5:0] read_id;
  int         read_beat;
  bit         read_open;
  bit         write_response;

  always @(posedge clk) begin
    if (!released) begin
      read_open      <= 1'b0;
      read_beat      <= 0;
      write_response <= 1'b0;
    end else begin
      if (axi_arvalid === 1'b1 && read_open) begin
        fail("a second AXI read while the first is open");
      end
      if (axi_arvalid === 1'b1 && !read_open) begin
        read_id   <= axi_arid;
        read_open <= 1'b1;
        read_beat <= 0;
      end
      if (read_open && axi_rready === 1'b1) begin
        read_beat <= read_beat + 1;
        if (read_beat == 3) begin
          read_open <= 1'b0;
        end
      end
      if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) begin
        write_response <= 1'b1;
      end else if (axi_bready === 1'b1) begin
        write_response <= 1'b0;
      end
    end
  end

  always_comb begin
    axi_rvalid = read_open;
    axi_rid    = read_open ? read_id : 'x;
    axi_rdata  = read_open ? {4{read_beat[7:0], 24'h5A5A5A}} : 'x;
    axi_rresp  = read_open ? 2'b00 : 'x;
    axi_rlast  = read_open ? (read_beat == 3) : 1'bx;
    axi_bvalid = write_response;
    axi_bid    = write_response ? '0 : 'x;
    axi_bresp  = write_response ? 2'b00 : 'x;
  end

  // ===========================================================
  // Accesses after initialization
  // ===========================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    {apb_pwrite, apb_paddr} <= 'x;
  endtask

  task automatic core0_read();
    int beats;
    @(posedge clk);
    core0_req_valid <= 1'b1;
    core0_req_op    <= 3'd0;
    core0_req_id    <= 4'd1;
    core0_req_addr  <= LINE;
    core0_req_last  <= 1'b1;
    do begin
      @(posedge clk);
    end while (core0_req_ready !== 1'b1);
    core0_req_valid <= 1'b0;
    {core0_req_op, core0_req_id, core0_req_addr, core0_req_last} <= 'x;

    beats = 0;
    for (int cycle = 0; cycle < ACCESS_CYCLES && beats < 4; cycle++) begin
      @(posedge clk);
      if (core0_rsp_valid === 1'b1) begin
        if (core0_rsp_data !== {4{beats[7:0], 24'h5A5A5A}}) begin
          fail($sformatf("core 0 beat %0d data %h", beats, core0_rsp_data));
        end
        beats++;
      end
    end
    if (beats != 4) begin
      fail($sformatf("core 0 read returned %0d of 4 beats", beats));
    end
  endtask

  // ===========================================================
  // Sequence
  // ===========================================================

  initial begin
    logic [31:0] data;
    logic        error;

    // Both resets fall from the unknown level at time 0, which is an edge for
    // the synchronizers' asynchronous clear.
    rst_n    = 1'b0;
    presetn  = 1'b0;
    in_reset = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    #(CLK_PERIOD * 0.3);
    in_reset = 1'b0;
    released = 1'b1;
    rst_n    = 1'b1;
    presetn  = 1'b1;

    repeat (INIT_CYCLES) @(posedge clk);

    apb_read(12'h000, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID register read %h, pslverr %b", data, error));
    end

    core0_read();
    repeat (20) @(posedge clk);

    if (failures == 0) begin
      $display("RESET PASS: %0d clk and %0d pclk cycles, no unknown control output after reset", clk_cycle,
               pclk_cycle);
    end else begin
      $display("RESET FAIL: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * (INIT_CYCLES + 4 * ACCESS_CYCLES) + PCLK_PERIOD * 40);
    $error("watchdog: the sequence did not end");
    $display("RESET FAIL: watchdog");
    $finish;
  end

endmodule
