// ---------------------------------------------------------------
// l2c_strip_slot.sv  Bank flit queue with slotted chain insert
// ---------------------------------------------------------------

module l2c_strip_slot #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot,
  input  logic             allow,

  // from the bank
  input  logic             bank_valid,
  input  logic [WIDTH-1:0] bank_payload,

  // onto the chain, zero when not inserting
  output logic             insert,
  output logic [WIDTH-1:0] insert_payload
);

  logic                           queue_valid;
  logic [WIDTH-1:0]               queue_head;
  logic                           queue_full;
  logic                           direct;
  logic                           push;
  logic                           pop;
  logic [$clog2(DEPTH+1)-1:0]     unused_count;

  // An empty queue passes a flit that arrives in the slot straight on.
  assign direct = slot && allow && bank_valid && !queue_valid;
  assign pop    = slot && allow && queue_valid;
  assign push   = bank_valid && !direct;
  assign insert = direct || pop;

  l2c_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .GATED (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (bank_payload),
    .pop       (pop),
    .head      (queue_head),
    .not_empty (queue_valid),
    .full      (queue_full),
    .count     (unused_count)
  );

  // The chain is an OR bus, so an idle station drives zero.
  assign insert_payload = pop ? queue_head : (direct ? bank_payload : '0);

  // The bank's credits cover this queue.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_full));

endmodule
