// ---------------------------------------------------------------
// fakeregfile_64x64.sv  Model of the 64x64 1R1W register file
// ---------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        wclk
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read returns the stored row; a write to that row on the same edge is not seen
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
