// ---------------------------------------------------------------
// l2c_fifo.sv  Flip-flop FIFO with registered count
// ---------------------------------------------------------------

module l2c_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       not_empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    do_push;
  logic                    do_pop;

  assign not_empty = (count != '0);
  assign full      = (count == ($clog2(DEPTH+1))'(DEPTH));
  assign do_push   = push && !full;
  assign do_pop    = pop && not_empty;

  // head select, safe for any depth
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head = head | entry[index];
      end
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + ($clog2(DEPTH+1))'(do_push) - ($clog2(DEPTH+1))'(do_pop);
    end
  end

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] value;

    if (GATED) begin : g_gated
      logic entry_enable;
      logic entry_clk;

      // The gate opens on the free write slot alone, so a late push needs no enable path.
      assign entry_enable = (write_pointer == POINTER_BITS'(index)) && !full;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      always_ff @(posedge clk) begin
        if (do_push && (write_pointer == POINTER_BITS'(index))) begin
          value <= push_data;
        end
      end
    end

    assign entry[index] = value;
  end

endmodule
