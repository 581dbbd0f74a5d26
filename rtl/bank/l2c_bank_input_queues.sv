// ---------------------------------------------------------------
// l2c_bank_input_queues.sv  Core request and snoop-response queues
// ---------------------------------------------------------------

module l2c_bank_input_queues (
  input  logic           clk,
  input  logic           rst_n,

  // up link
  input  logic           up_valid,
  input  logic           up_class,
  input  logic [1:0]     up_core,
  input  logic [2:0]     up_op,
  input  logic [3:0]     up_id,
  input  logic [31:8]    up_addr,
  input  logic [127:0]   up_data,
  input  logic           up_last,
  output logic [3:0]     up_req_credit,
  output logic           up_snprsp_credit,

  // request queue heads
  input  logic [3:0]     request_pop,
  input  logic [3:0]     request_hold,
  input  logic [3:0]     request_mark,
  output logic [3:0]     head_valid,
  output logic [3:0]     head_marked,
  output logic [3:0]     head_overtaken,
  output logic [2:0]     head_op   [4],
  output logic [3:0]     head_id   [4],
  output logic [31:8]    head_addr [4],
  output logic [127:0]   head_data [4],

  // snoop-response queue head
  input  logic           snoop_pop,
  output logic           snoop_valid,
  output logic [1:0]     snoop_kind,
  output logic [1:0]     snoop_core,
  output logic [31:8]    snoop_addr,
  output logic [127:0]   snoop_data,
  output logic           snoop_last
);

  localparam int SNOOP_DEPTH = 4;

  // ---------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------

  for (genvar core = 0; core < 4; core++) begin : g_request
    logic push;
    logic overtake;

    assign push = up_valid && !up_class && (up_core == 2'(core));

    // A snoop response's up_id[0] tells that the core's WriteBack of the
    // line is still behind it in the switch.
    assign overtake = up_valid && up_class && (up_core == 2'(core)) && (up_op[1:0] == l2c_pkg::SR_RESP_DATA);

    l2c_bank_request_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .push            (push),
      .push_op         (up_op),
      .push_id         (up_id),
      .push_addr       (up_addr),
      .push_data       (up_data),
      .push_last       (up_last),
      .pop             (request_pop[core]),
      .hold            (request_hold[core]),
      .mark            (request_mark[core]),
      .overtake        (overtake),
      .overtake_line   (up_addr),
      .overtake_behind (up_id[0]),
      .head_valid      (head_valid[core]),
      .head_marked     (head_marked[core]),
      .head_overtaken  (head_overtaken[core]),
      .head_op         (head_op[core]),
      .head_id         (head_id[core]),
      .head_addr       (head_addr[core]),
      .head_data       (head_data[core]),
      .credit          (up_req_credit[core])
    );
  end

  // ---------------------------------------------------------------
  // Snoop-response and CompAck queue
  // ---------------------------------------------------------------

  logic [1:0]   slot_kind [SNOOP_DEPTH];
  logic [1:0]   slot_core [SNOOP_DEPTH];
  logic [31:8]  slot_addr [SNOOP_DEPTH];
  logic [127:0] slot_data [SNOOP_DEPTH];
  logic         slot_last [SNOOP_DEPTH];

  logic       snoop_push;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  assign snoop_push = up_valid && up_class;

  always_ff @(posedge clk) begin
    if (snoop_push) begin
      slot_data[write_pointer] <= up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SNOOP_DEPTH; slot++) begin
        slot_kind[slot] <= '0;
        slot_core[slot] <= '0;
        slot_addr[slot] <= '0;
        slot_last[slot] <= 1'b0;
      end
    end else if (snoop_push) begin
      slot_kind[write_pointer] <= up_op[1:0];
      slot_core[write_pointer] <= up_core;
      slot_addr[write_pointer] <= up_addr;
      slot_last[write_pointer] <= up_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      count            <= '0;
      up_snprsp_credit <= 1'b0;
    end else begin
      if (snoop_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (snoop_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count            <= count + {2'b0, snoop_push} - {2'b0, snoop_pop};
      up_snprsp_credit <= snoop_pop;
    end
  end

  assign snoop_valid = (count != 3'd0);
  assign snoop_kind  = slot_kind[read_pointer];
  assign snoop_core  = slot_core[read_pointer];
  assign snoop_addr  = slot_addr[read_pointer];
  assign snoop_data  = slot_data[read_pointer];
  assign snoop_last  = slot_last[read_pointer];

endmodule
