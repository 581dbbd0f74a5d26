// ---------------------------------------------------------------
// l2c_up_arbiter.sv  Per-bank arbiter of the switch up link
// ---------------------------------------------------------------

module l2c_up_arbiter
  import l2c_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // core heads: request {last, data, addr[31:6], id, op}
  input  logic [3:0]          req_valid,
  input  logic [3:0][161:0]   req_flit,
  output logic [3:0]          req_grant,

  // core heads: snoop response {last, data, addr[31:6], kind}
  input  logic [3:0]          snprsp_valid,
  input  logic [3:0][156:0]   snprsp_flit,
  output logic [3:0]          snprsp_grant,
  // the core's WriteBack of the response's line is still in the switch
  input  logic [3:0]          snprsp_behind,

  // up link
  output logic                up_valid,
  output logic                up_class,
  output logic [1:0]          up_core,
  output logic [2:0]          up_op,
  output logic [3:0]          up_id,
  output logic [31:8]         up_addr,
  output logic [127:0]        up_data,
  output logic                up_last,
  input  logic [3:0]          up_req_credit,
  input  logic                up_snprsp_credit
);

  localparam logic [2:0] QUEUE_CREDITS = 3'd4;

  logic [3:0]       req_credit_return;
  logic             snprsp_credit_return;
  logic [3:0][2:0]  req_credit;
  logic [2:0]       snprsp_credit;
  logic             locked;
  logic [1:0]       lock_core;

  logic [3:0]       req_here;
  logic [3:0]       snprsp_here;
  logic [3:0]       snprsp_is_data;
  logic [3:0]       snprsp_request;
  logic [3:0]       req_request;
  logic [3:0]       snprsp_pick;
  logic [3:0]       req_pick;
  logic             use_snprsp;
  logic             any_grant;
  logic [1:0]       grant_core;
  logic [161:0]     req_selected;
  logic [156:0]     snprsp_selected;

  // A SnpRespData waiting for its four credits holds back single flits of the
  // class, or a steady stream of CompAcks could keep it waiting.
  logic data_waiting;

  always_comb begin
    data_waiting = 1'b0;
    for (int core = 0; core < 4; core++) begin
      if (snprsp_valid[core] && (snprsp_flit[core][3:2] == 2'(BANK)) && (snprsp_flit[core][1:0] == SR_RESP_DATA)) begin
        data_waiting = 1'b1;
      end
    end
  end

  // candidates
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      req_here[core]       = req_valid[core] && (req_flit[core][8:7] == 2'(BANK));
      snprsp_here[core]    = snprsp_valid[core] && (snprsp_flit[core][3:2] == 2'(BANK));
      snprsp_is_data[core] = (snprsp_flit[core][1:0] == SR_RESP_DATA);
      req_request[core]    = !locked && req_here[core] && (req_credit[core] != 3'd0);
      if (locked) begin
        snprsp_request[core] = snprsp_here[core] && (lock_core == 2'(core)) && (snprsp_credit != 3'd0);
      end else if (snprsp_is_data[core]) begin
        // A SnpRespData starts only with a credit for each of its four flits.
        snprsp_request[core] = snprsp_here[core] && (snprsp_credit == QUEUE_CREDITS);
      end else begin
        snprsp_request[core] = snprsp_here[core] && (snprsp_credit != 3'd0) && !data_waiting;
      end
    end
  end

  // snoop responses ahead of requests
  assign use_snprsp = (snprsp_request != 4'd0);

  l2c_rr_arbiter #(
    .WIDTH (4)
  ) u_snprsp_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (snprsp_request),
    .advance (use_snprsp),
    .grant   (snprsp_pick)
  );

  l2c_rr_arbiter #(
    .WIDTH (4)
  ) u_req_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (req_request),
    .advance (!use_snprsp),
    .grant   (req_pick)
  );

  assign snprsp_grant = snprsp_pick;
  assign req_grant    = use_snprsp ? 4'd0 : req_pick;
  assign any_grant    = (snprsp_grant != 4'd0) || (req_grant != 4'd0);

  // payload select
  always_comb begin
    req_selected    = '0;
    snprsp_selected = '0;
    grant_core      = 2'd0;
    for (int core = 0; core < 4; core++) begin
      if (req_grant[core]) begin
        req_selected = req_selected | req_flit[core];
      end
      if (snprsp_grant[core]) begin
        snprsp_selected = snprsp_selected | snprsp_flit[core];
      end
      if (req_grant[core] || snprsp_grant[core]) begin
        grant_core = grant_core | 2'(core);
      end
    end
  end

  // link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= any_grant;
    end
  end

  always_ff @(posedge clk) begin
    up_class <= use_snprsp;
    up_core  <= grant_core;
    if (use_snprsp) begin
      up_op   <= {1'b0, snprsp_selected[1:0]};
      up_id   <= {3'd0, |(snprsp_grant & snprsp_behind)};
      up_addr <= snprsp_selected[27:4];
      up_data <= snprsp_selected[155:28];
      up_last <= snprsp_selected[156];
    end else begin
      up_op   <= req_selected[2:0];
      up_id   <= req_selected[6:3];
      up_addr <= req_selected[32:9];
      up_data <= req_selected[160:33];
      up_last <= req_selected[161];
    end
  end

  // SnpRespData lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      lock_core <= 2'd0;
    end else if (use_snprsp) begin
      if (locked) begin
        locked <= !snprsp_selected[156];
      end else begin
        locked <= (snprsp_selected[1:0] == SR_RESP_DATA) && !snprsp_selected[156];
      end
      lock_core <= grant_core;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_return    <= 4'd0;
      snprsp_credit_return <= 1'b0;
      snprsp_credit        <= QUEUE_CREDITS;
      for (int core = 0; core < 4; core++) begin
        req_credit[core] <= QUEUE_CREDITS;
      end
    end else begin
      req_credit_return    <= up_req_credit;
      snprsp_credit_return <= up_snprsp_credit;
      snprsp_credit        <= snprsp_credit + 3'(snprsp_credit_return) - 3'(use_snprsp);
      for (int core = 0; core < 4; core++) begin
        req_credit[core] <= req_credit[core] + 3'(req_credit_return[core]) - 3'(req_grant[core]);
      end
    end
  end

endmodule
