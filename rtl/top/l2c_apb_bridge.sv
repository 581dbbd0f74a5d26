// ---------------------------------------------------------------
// l2c_apb_bridge.sv  APB slave, pclk side of the register bridge
// ---------------------------------------------------------------

module l2c_apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  // reset of the clk side, released on pclk
  input  logic        clk_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request toward the clk side, held stable while request is high
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,

  // acknowledge and response from the clk side, stable while acknowledge is high
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       acknowledge_sync;
  logic       ready_reg;
  logic       reset_n;

  // A reset of the clk side drops the access, whose acknowledge and response
  // would not survive it. The master still holds the access, so it is taken
  // again once both sides are out of reset.
  assign reset_n = prst_n && clk_rst_n;

  l2c_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The synchronizer reads low for two cycles after reset whatever the
  // acknowledge is, so the first request waits until it shows the real level.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state        <= SETTLE;
      settle_count <= 2'd0;
      request      <= 1'b0;
      ready_reg    <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= 32'd0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (apb_psel && !acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request     <= 1'b0;
            ready_reg   <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_rdata;
            state       <= DONE;
          end
        end
        default: begin
          ready_reg   <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // access capture
  always_ff @(posedge pclk) begin
    if ((state == IDLE) && apb_psel) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
    end
  end

  // The access is taken from its setup phase, so the enable is not needed.
  logic       unused_penable;
  logic [1:0] unused_paddr;

  assign unused_penable = apb_penable;
  assign unused_paddr   = apb_paddr[1:0];

  // falls at once when either reset asserts
  assign apb_pready = ready_reg && reset_n;

endmodule
