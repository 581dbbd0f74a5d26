// ---------------------------------------------------------------
// l2c_bank_line_buffer.sv  Clock-gated line buffer of one entry
// ---------------------------------------------------------------

module l2c_bank_line_buffer (
  input  logic           clk,
  input  logic           scan_en,
  input  logic [3:0]     write_beat,
  input  logic [127:0]   write_data,
  output logic [511:0]   line
);

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic         beat_clk;
    logic [127:0] beat_data;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_beat[beat]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= write_data;
    end

    assign line[128*beat +: 128] = beat_data;
  end

endmodule
