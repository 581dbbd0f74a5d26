// ---------------------------------------------------------------
// l2c_rr_arbiter.sv  Round-robin arbiter with registered pointer
// ---------------------------------------------------------------

module l2c_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // lowest request above the last grant, else lowest request
  assign masked_request = request & mask;
  assign masked_grant   = masked_request & (~masked_request + WIDTH'(1));
  assign plain_grant    = request & (~request + WIDTH'(1));
  assign grant          = (masked_request != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance && (grant != '0)) begin
      mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
