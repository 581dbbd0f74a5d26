// ---------------------------------------------------------------
// l2c_trace.sv  Port trace recorder of the top level
// ---------------------------------------------------------------

module l2c_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         scan_en,
  input logic [19:0]  scan_in,
  input logic [19:0]  scan_out,
  input logic         err_irq,
  input logic         core0_req_valid,
  input logic         core0_req_ready,
  input logic [2:0]   core0_req_op,
  input logic [3:0]   core0_req_id,
  input logic [31:6]  core0_req_addr,
  input logic [127:0] core0_req_data,
  input logic         core0_req_last,
  input logic         core0_rsp_valid,
  input logic         core0_rsp_ready,
  input logic [3:0]   core0_rsp_id,
  input logic         core0_rsp_err,
  input logic [2:0]   core0_rsp_state,
  input logic         core0_rsp_ack,
  input logic [127:0] core0_rsp_data,
  input logic         core0_rsp_last,
  input logic         core0_snp_valid,
  input logic         core0_snp_ready,
  input logic [1:0]   core0_snp_op,
  input logic [31:6]  core0_snp_addr,
  input logic         core0_snprsp_valid,
  input logic         core0_snprsp_ready,
  input logic [1:0]   core0_snprsp_kind,
  input logic [31:6]  core0_snprsp_addr,
  input logic [127:0] core0_snprsp_data,
  input logic         core0_snprsp_last,
  input logic         core1_req_valid,
  input logic         core1_req_ready,
  input logic [2:0]   core1_req_op,
  input logic [3:0]   core1_req_id,
  input logic [31:6]  core1_req_addr,
  input logic [127:0] core1_req_data,
  input logic         core1_req_last,
  input logic         core1_rsp_valid,
  input logic         core1_rsp_ready,
  input logic [3:0]   core1_rsp_id,
  input logic         core1_rsp_err,
  input logic [2:0]   core1_rsp_state,
  input logic         core1_rsp_ack,
  input logic [127:0] core1_rsp_data,
  input logic         core1_rsp_last,
  input logic         core1_snp_valid,
  input logic         core1_snp_ready,
  input logic [1:0]   core1_snp_op,
  input logic [31:6]  core1_snp_addr,
  input logic         core1_snprsp_valid,
  input logic         core1_snprsp_ready,
  input logic [1:0]   core1_snprsp_kind,
  input logic [31:6]  core1_snprsp_addr,
  input logic [127:0] core1_snprsp_data,
  input logic         core1_snprsp_last,
  input logic         core2_req_valid,
  input logic         core2_req_ready,
  input logic [2:0]   core2_req_op,
  input logic [3:0]   core2_req_id,
  input logic [31:6]  core2_req_addr,
  input logic [127:0] core2_req_data,
  input logic         core2_req_last,
  input logic         core2_rsp_valid,
  input logic         core2_rsp_ready,
  input logic [3:0]   core2_rsp_id,
  input logic         core2_rsp_err,
  input logic [2:0]   core2_rsp_state,
  input logic         core2_rsp_ack,
  input logic [127:0] core2_rsp_data,
  input logic         core2_rsp_last,
  input logic         core2_snp_valid,
  input logic         core2_snp_ready,
  input logic [1:0]   core2_snp_op,
  input logic [31:6]  core2_snp_addr,
  input logic         core2_snprsp_valid,
  input logic         core2_snprsp_ready,
  input logic [1:0]   core2_snprsp_kind,
  input logic [31:6]  core2_snprsp_addr,
  input logic [127:0] core2_snprsp_data,
  input logic         core2_snprsp_last,
  input logic         core3_req_valid,
  input logic         core3_req_ready,
  input logic [2:0]   core3_req_op,
  input logic [3:0]   core3_req_id,
  input logic [31:6]  core3_req_addr,
  input logic [127:0] core3_req_data,
  input logic         core3_req_last,
  input logic         core3_rsp_valid,
  input logic         core3_rsp_ready,
  input logic [3:0]   core3_rsp_id,
  input logic         core3_rsp_err,
  input logic [2:0]   core3_rsp_state,
  input logic         core3_rsp_ack,
  input logic [127:0] core3_rsp_data,
  input logic         core3_rsp_last,
  input logic         core3_snp_valid,
  input logic         core3_snp_ready,
  input logic [1:0]   core3_snp_op,
  input logic [31:6]  core3_snp_addr,
  input logic         core3_snprsp_valid,
  input logic         core3_snprsp_ready,
  input logic [1:0]   core3_snprsp_kind,
  input logic [31:6]  core3_snprsp_addr,
  input logic [127:0] core3_snprsp_data,
  input logic         core3_snprsp_last,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [5:0]   axi_awid,
  input logic [31:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [127:0] axi_wdata,
  input logic [15:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [5:0]   axi_bid,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [5:0]   axi_arid,
  input logic [31:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [5:0]   axi_rid,
  input logic [127:0] axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  // column names, in the order of the samples below
  localparam string CLK_COLUMNS = {
    "rst_n scan_en scan_in scan_out err_irq", " ",
    "core0_req_valid core0_req_ready core0_req_op core0_req_id core0_req_addr core0_req_data core0_req_last", " ",
    "core0_rsp_valid core0_rsp_ready core0_rsp_id core0_rsp_err core0_rsp_state core0_rsp_ack core0_rsp_data core0_rsp_last", " ",
    "core0_snp_valid core0_snp_ready core0_snp_op core0_snp_addr", " ",
    "core0_snprsp_valid core0_snprsp_ready core0_snprsp_kind core0_snprsp_addr core0_snprsp_data core0_snprsp_last", " ",
    "core1_req_valid core1_req_ready core1_req_op core1_req_id core1_req_addr core1_req_data core1_req_last", " ",
    "core1_rsp_valid core1_rsp_ready core1_rsp_id core1_rsp_err core1_rsp_state core1_rsp_ack core1_rsp_data core1_rsp_last", " ",
    "core1_snp_valid core1_snp_ready core1_snp_op core1_snp_addr", " ",
    "core1_snprsp_valid core1_snprsp_ready core1_snprsp_kind core1_snprsp_addr core1_snprsp_data core1_snprsp_last", " ",
    "core2_req_valid core2_req_ready core2_req_op core2_req_id core2_req_addr core2_req_data core2_req_last", " ",
    "core2_rsp_valid core2_rsp_ready core2_rsp_id core2_rsp_err core2_rsp_state core2_rsp_ack core2_rsp_data core2_rsp_last", " ",
    "core2_snp_valid core2_snp_ready core2_snp_op core2_snp_addr", " ",
    "core2_snprsp_valid core2_snprsp_ready core2_snprsp_kind core2_snprsp_addr core2_snprsp_data core2_snprsp_last", " ",
    "core3_req_valid core3_req_ready core3_req_op core3_req_id core3_req_addr core3_req_data core3_req_last", " ",
    "core3_rsp_valid core3_rsp_ready core3_rsp_id core3_rsp_err core3_rsp_state core3_rsp_ack core3_rsp_data core3_rsp_last", " ",
    "core3_snp_valid core3_snp_ready core3_snp_op core3_snp_addr", " ",
    "core3_snprsp_valid core3_snprsp_ready core3_snprsp_kind core3_snprsp_addr core3_snprsp_data core3_snprsp_last", " ",
    "axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst", " ",
    "axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast", " ",
    "axi_bvalid axi_bready axi_bid axi_bresp", " ",
    "axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst", " ",
    "axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast"
  };

  localparam string PCLK_COLUMNS = {
    "presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr"
  };

  int     clk_file;
  int     pclk_file;
  longint clk_cycle;
  longint pclk_cycle;
  string  prefix;

  initial begin
    if ($value$plusargs("trace=%s", prefix)) begin
      clk_file  = $fopen({prefix, ".clk"}, "w");
      pclk_file = $fopen({prefix, ".pclk"}, "w");
      if (clk_file == 0 || pclk_file == 0) begin
        $fatal(1, "trace: cannot open %s.clk or %s.pclk", prefix, prefix);
      end
      $fwrite(clk_file, "cycle %s\n", CLK_COLUMNS);
      $fwrite(pclk_file, "cycle %s\n", PCLK_COLUMNS);
    end
  end

  // ===========================================================
  // Samples
  // ===========================================================

  // Values are taken at the rising edge, before that edge's updates land.
  // Each line is flushed, because a failing bench stops without closing files.
  always @(posedge clk) begin
    if (clk_file != 0) begin
      $fwrite(clk_file, "%0d", clk_cycle);
      $fwrite(clk_file, " %h %h %h %h %h", rst_n, scan_en, scan_in, scan_out, err_irq);
      $fwrite(clk_file, " %h %h %h %h %h %h %h", core0_req_valid, core0_req_ready, core0_req_op, core0_req_id, core0_req_addr, core0_req_data, core0_req_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h %h", core0_rsp_valid, core0_rsp_ready, core0_rsp_id, core0_rsp_err, core0_rsp_state, core0_rsp_ack, core0_rsp_data, core0_rsp_last);
      $fwrite(clk_file, " %h %h %h %h", core0_snp_valid, core0_snp_ready, core0_snp_op, core0_snp_addr);
      $fwrite(clk_file, " %h %h %h %h %h %h", core0_snprsp_valid, core0_snprsp_ready, core0_snprsp_kind, core0_snprsp_addr, core0_snprsp_data, core0_snprsp_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h", core1_req_valid, core1_req_ready, core1_req_op, core1_req_id, core1_req_addr, core1_req_data, core1_req_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h %h", core1_rsp_valid, core1_rsp_ready, core1_rsp_id, core1_rsp_err, core1_rsp_state, core1_rsp_ack, core1_rsp_data, core1_rsp_last);
      $fwrite(clk_file, " %h %h %h %h", core1_snp_valid, core1_snp_ready, core1_snp_op, core1_snp_addr);
      $fwrite(clk_file, " %h %h %h %h %h %h", core1_snprsp_valid, core1_snprsp_ready, core1_snprsp_kind, core1_snprsp_addr, core1_snprsp_data, core1_snprsp_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h", core2_req_valid, core2_req_ready, core2_req_op, core2_req_id, core2_req_addr, core2_req_data, core2_req_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h %h", core2_rsp_valid, core2_rsp_ready, core2_rsp_id, core2_rsp_err, core2_rsp_state, core2_rsp_ack, core2_rsp_data, core2_rsp_last);
      $fwrite(clk_file, " %h %h %h %h", core2_snp_valid, core2_snp_ready, core2_snp_op, core2_snp_addr);
      $fwrite(clk_file, " %h %h %h %h %h %h", core2_snprsp_valid, core2_snprsp_ready, core2_snprsp_kind, core2_snprsp_addr, core2_snprsp_data, core2_snprsp_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h", core3_req_valid, core3_req_ready, core3_req_op, core3_req_id, core3_req_addr, core3_req_data, core3_req_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h %h", core3_rsp_valid, core3_rsp_ready, core3_rsp_id, core3_rsp_err, core3_rsp_state, core3_rsp_ack, core3_rsp_data, core3_rsp_last);
      $fwrite(clk_file, " %h %h %h %h", core3_snp_valid, core3_snp_ready, core3_snp_op, core3_snp_addr);
      $fwrite(clk_file, " %h %h %h %h %h %h", core3_snprsp_valid, core3_snprsp_ready, core3_snprsp_kind, core3_snprsp_addr, core3_snprsp_data, core3_snprsp_last);
      $fwrite(clk_file, " %h %h %h %h %h %h %h", axi_awvalid, axi_awready, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
      $fwrite(clk_file, " %h %h %h %h %h", axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_wlast);
      $fwrite(clk_file, " %h %h %h %h", axi_bvalid, axi_bready, axi_bid, axi_bresp);
      $fwrite(clk_file, " %h %h %h %h %h %h %h", axi_arvalid, axi_arready, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      $fwrite(clk_file, " %h %h %h %h %h %h", axi_rvalid, axi_rready, axi_rid, axi_rdata, axi_rresp, axi_rlast);
      $fwrite(clk_file, "\n");
      $fflush(clk_file);
    end
    clk_cycle++;
  end

  always @(posedge pclk) begin
    if (pclk_file != 0) begin
      $fwrite(pclk_file, "%0d", pclk_cycle);
      $fwrite(pclk_file, " %h %h %h %h %h %h %h %h %h", presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr);
      $fwrite(pclk_file, "\n");
      $fflush(pclk_file);
    end
    pclk_cycle++;
  end

  // A trace that lacks this line was cut short.
  final begin
    if (clk_file != 0) begin
      $fwrite(clk_file, "end %0d\n", clk_cycle);
      $fwrite(pclk_file, "end %0d\n", pclk_cycle);
      $fclose(clk_file);
      $fclose(pclk_file);
    end
  end

endmodule

bind l2c l2c_trace u_trace (.*);
