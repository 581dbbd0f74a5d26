// ---------------------------------------------------------------
// l2c_skid_buffer.sv  Two-entry register slice, registered ready
// ---------------------------------------------------------------

module l2c_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             push;

  assign in_ready  = !skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign push      = in_valid && !skid_valid;
  assign main_load = !main_valid || out_ready;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
