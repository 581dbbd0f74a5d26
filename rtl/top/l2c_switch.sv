// ---------------------------------------------------------------
// l2c_switch.sv  Core-side switch between core ports and banks
// ---------------------------------------------------------------

module l2c_switch #(
  parameter int SNOOP_QUEUE_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                system_ready,

  // core request and snoop-response links
  input  logic [3:0]          core_req_valid,
  output logic [3:0]          core_req_ready,
  input  logic [3:0][161:0]   core_req_flit,
  input  logic [3:0]          core_snprsp_valid,
  output logic [3:0]          core_snprsp_ready,
  input  logic [3:0][156:0]   core_snprsp_flit,

  // core response and snoop links
  output logic [3:0]          core_rsp_valid,
  input  logic [3:0]          core_rsp_ready,
  output logic [3:0][137:0]   core_rsp_data,
  output logic [3:0]          core_snp_valid,
  input  logic [3:0]          core_snp_ready,
  output logic [3:0][27:0]    core_snp_data,

  // snoops from the filter
  input  logic [3:0]          snoop_valid,
  input  logic [1:0]          snoop_op,
  input  logic [31:6]         snoop_addr,
  output logic [3:0]          snoop_credit,

  // bank up links
  output logic [3:0]          up_valid,
  output logic [3:0]          up_class,
  output logic [3:0][1:0]     up_core,
  output logic [3:0][2:0]     up_op,
  output logic [3:0][3:0]     up_id,
  output logic [3:0][31:8]    up_addr,
  output logic [3:0][127:0]   up_data,
  output logic [3:0]          up_last,
  input  logic [3:0][3:0]     up_req_credit,
  input  logic [3:0]          up_snprsp_credit,

  // bank dn links {last, data, ack, state, err, id, core}
  input  logic [3:0]          dn_valid,
  input  logic [3:0][139:0]   dn_flit,
  output logic [3:0]          dn_credit
);

  // ---------------------------------------------------------------
  // Port input stages
  // ---------------------------------------------------------------

  logic [3:0]          req_head_valid;
  logic [3:0][161:0]   req_head;
  logic [3:0]          req_pop;
  logic [3:0]          req_stage_ready;
  logic [3:0]          snprsp_head_valid;
  logic [3:0][156:0]   snprsp_head;
  logic [3:0]          snprsp_pop;
  logic [3:0]          snprsp_stage_ready;
  logic [3:0][3:0]     req_grant;
  logic [3:0][3:0]     snprsp_grant;
  logic [3:0]          write_back_behind;

  for (genvar core = 0; core < 4; core++) begin : g_port_in
    logic port_open;

    // Each port keeps its own copy of the hub's ready flag, so that the ready
    // pin sees only this flop, the stage's flop and the reset gate.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_open <= 1'b0;
      end else begin
        port_open <= system_ready;
      end
    end

    l2c_skid_buffer #(
      .WIDTH (162)
    ) u_req_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (core_req_valid[core] && port_open),
      .in_ready  (req_stage_ready[core]),
      .in_data   (core_req_flit[core]),
      .out_valid (req_head_valid[core]),
      .out_ready (req_pop[core]),
      .out_data  (req_head[core])
    );

    l2c_skid_buffer #(
      .WIDTH (157)
    ) u_snprsp_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (core_snprsp_valid[core] && port_open),
      .in_ready  (snprsp_stage_ready[core]),
      .in_data   (core_snprsp_flit[core]),
      .out_valid (snprsp_head_valid[core]),
      .out_ready (snprsp_pop[core]),
      .out_data  (snprsp_head[core])
    );

    assign core_req_ready[core]    = req_stage_ready[core] && port_open;
    assign core_snprsp_ready[core] = snprsp_stage_ready[core] && port_open;

    // a head targets one bank, so at most one grant
    assign req_pop[core]    = req_grant[0][core] || req_grant[1][core] || req_grant[2][core] || req_grant[3][core];
    assign snprsp_pop[core] = snprsp_grant[0][core] || snprsp_grant[1][core] || snprsp_grant[2][core] || snprsp_grant[3][core];

    // WriteBack whose first flit the core has presented and the switch has
    // not yet sent to its bank. A snoop response of that line from the core
    // then tells the bank that the WriteBack is still behind it. The line is
    // taken at the port, because a full stage holds the presented flit in no
    // register.
    logic        port_first;
    logic        head_first;
    logic        write_back_open;
    logic [31:6] write_back_line;
    logic        write_back_presented;

    assign write_back_presented = core_req_valid[core] && port_open && port_first
                                  && (core_req_flit[core][2:0] == l2c_pkg::OP_WRITE_BACK);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_first      <= 1'b1;
        head_first      <= 1'b1;
        write_back_open <= 1'b0;
      end else begin
        if (core_req_valid[core] && core_req_ready[core]) begin
          port_first <= core_req_flit[core][161];
        end
        if (req_pop[core]) begin
          head_first <= req_head[core][161];
        end
        if (write_back_presented) begin
          write_back_open <= 1'b1;
        end else if (req_pop[core] && head_first && (req_head[core][2:0] == l2c_pkg::OP_WRITE_BACK)) begin
          write_back_open <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_back_presented) begin
        write_back_line <= core_req_flit[core][32:7];
      end
    end

    assign write_back_behind[core] = write_back_open && (write_back_line == snprsp_head[core][27:2]);
  end

  // ---------------------------------------------------------------
  // Up links
  // ---------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_up
    logic         link_valid;
    logic [162:0] link_flit;

    l2c_up_arbiter #(
      .BANK (bank)
    ) u_up_arbiter (
      .clk              (clk),
      .rst_n            (rst_n),
      .req_valid        (req_head_valid),
      .req_flit         (req_head),
      .req_grant        (req_grant[bank]),
      .snprsp_valid     (snprsp_head_valid),
      .snprsp_flit      (snprsp_head),
      .snprsp_grant     (snprsp_grant[bank]),
      .snprsp_behind    (write_back_behind),
      .up_valid         (link_valid),
      .up_class         (link_flit[162]),
      .up_core          (link_flit[161:160]),
      .up_op            (link_flit[159:157]),
      .up_id            (link_flit[156:153]),
      .up_addr          (link_flit[152:129]),
      .up_data          (link_flit[128:1]),
      .up_last          (link_flit[0]),
      .up_req_credit    (up_req_credit[bank]),
      .up_snprsp_credit (up_snprsp_credit[bank])
    );

    // The outer banks' pins lie too far from the switch for one cycle, so
    // their links get a stage placed between the two. A flit in the stage
    // holds its credit, which only lengthens the credit loop by a cycle.
    if (bank == 0 || bank == 3) begin : g_outer_stage
      logic         up_stage_valid;
      logic [162:0] up_stage_flit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          up_stage_valid <= 1'b0;
        end else begin
          up_stage_valid <= link_valid;
        end
      end

      always_ff @(posedge clk) begin
        up_stage_flit <= link_flit;
      end

      assign up_valid[bank] = up_stage_valid;
      assign {up_class[bank], up_core[bank], up_op[bank], up_id[bank], up_addr[bank], up_data[bank], up_last[bank]} = up_stage_flit;
    end else begin : g_direct
      assign up_valid[bank] = link_valid;
      assign {up_class[bank], up_core[bank], up_op[bank], up_id[bank], up_addr[bank], up_data[bank], up_last[bank]} = link_flit;
    end
  end

  // ---------------------------------------------------------------
  // Response buffers, eight beats a bank
  // ---------------------------------------------------------------

  logic [3:0]          dn_head_valid;
  logic [3:0][139:0]   dn_head;
  logic [3:0]          dn_pop;
  logic [3:0][3:0]     rsp_bank_grant;

  for (genvar bank = 0; bank < 4; bank++) begin : g_dn
    logic       unused_full;
    logic [3:0] unused_count;

    // Written straight from the link: the bank's credits keep a slot free.
    l2c_fifo #(
      .WIDTH (140),
      .DEPTH (8),
      .GATED (1'b1)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (dn_valid[bank]),
      .push_data (dn_flit[bank]),
      .pop       (dn_pop[bank]),
      .head      (dn_head[bank]),
      .not_empty (dn_head_valid[bank]),
      .full      (unused_full),
      .count     (unused_count)
    );

    assign dn_pop[bank] = rsp_bank_grant[0][bank] || rsp_bank_grant[1][bank] || rsp_bank_grant[2][bank] || rsp_bank_grant[3][bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dn_credit[bank] <= 1'b0;
      end else begin
        dn_credit[bank] <= dn_pop[bank];
      end
    end
  end

  // ---------------------------------------------------------------
  // Per-core response arbiters and port output stages
  // ---------------------------------------------------------------

  for (genvar core = 0; core < 4; core++) begin : g_rsp
    logic         stage_ready;
    logic         stage_valid;
    logic [137:0] stage_data;

    l2c_rsp_arbiter #(
      .CORE (core)
    ) u_rsp_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .bank_valid (dn_head_valid),
      .bank_head  (dn_head),
      .bank_grant (rsp_bank_grant[core]),
      .out_ready  (stage_ready),
      .out_valid  (stage_valid),
      .out_data   (stage_data)
    );

    l2c_skid_buffer #(
      .WIDTH (138)
    ) u_rsp_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid),
      .in_ready  (stage_ready),
      .in_data   (stage_data),
      .out_valid (core_rsp_valid[core]),
      .out_ready (core_rsp_ready[core]),
      .out_data  (core_rsp_data[core])
    );
  end

  // ---------------------------------------------------------------
  // Snoop queues and port output stages
  // ---------------------------------------------------------------

  for (genvar core = 0; core < 4; core++) begin : g_snoop
    logic                                   queue_valid;
    logic [27:0]                            queue_head;
    logic                                   stage_ready;
    logic                                   queue_pop;
    logic                                   unused_full;
    logic [$clog2(SNOOP_QUEUE_DEPTH+1)-1:0] unused_count;

    // The filter holds a credit for every slot, so a push always finds room.
    l2c_fifo #(
      .WIDTH (28),
      .DEPTH (SNOOP_QUEUE_DEPTH),
      .GATED (1'b0)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (snoop_valid[core]),
      .push_data ({snoop_addr, snoop_op}),
      .pop       (queue_pop),
      .head      (queue_head),
      .not_empty (queue_valid),
      .full      (unused_full),
      .count     (unused_count)
    );

    assign queue_pop = queue_valid && stage_ready;

    l2c_skid_buffer #(
      .WIDTH (28)
    ) u_snp_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (queue_valid),
      .in_ready  (stage_ready),
      .in_data   (queue_head),
      .out_valid (core_snp_valid[core]),
      .out_ready (core_snp_ready[core]),
      .out_data  (core_snp_data[core])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snoop_credit[core] <= 1'b0;
      end else begin
        snoop_credit[core] <= queue_pop;
      end
    end
  end

endmodule
