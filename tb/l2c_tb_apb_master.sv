// ---------------------------------------------------------------
// l2c_tb_apb_master.sv  APB master driver on pclk
// ---------------------------------------------------------------

module l2c_tb_apb_master (
  input  logic           pclk,
  input  logic           presetn,
  output logic           psel,
  output logic           penable,
  output logic           pwrite,
  output logic [11:0]    paddr,
  output logic [31:0]    pwdata,
  input  logic [31:0]    prdata,
  input  logic           pready,
  input  logic           pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 4000;

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} phase_t;

  // The bus is driven from a clocked block, like the design, so that the
  // design and this driver sample each other on the same side of an edge.
  phase_t      phase;
  bit          start = '0;
  bit          start_write = '0;
  logic [11:0] start_address;
  logic [31:0] start_data;
  int          finished = '0;
  logic [31:0] result_data;
  bit          result_error = '0;
  bit          result_done = '0;
  int          wait_states = '0;
  int          cycles = '0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
    phase = IDLE;
  end

  always @(posedge pclk) begin
    case (phase)
      IDLE: begin
        if (start && presetn) begin
          start = 1'b0;
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= start_write;
          paddr <= start_address;
          pwdata <= start_data;
          wait_states = 0;
          cycles = 0;
          phase = SETUP;
        end
      end
      SETUP: begin
        penable <= 1'b1;
        phase = ACCESS;
      end
      default: begin
        // The access stays presented on the first edge of presetn, then is dropped.
        if (!presetn || pready || cycles > TIMEOUT_CYCLES) begin
          result_done = presetn && pready;
          result_data = prdata;
          result_error = pslverr;
          psel <= 1'b0;
          penable <= 1'b0;
          phase = IDLE;
          finished++;
        end else begin
          wait_states++;
          cycles++;
        end
      end
    endcase
  end

  // One access. done is low when presetn abandoned it or it timed out.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit done);
    int count;
    count = finished;
    start_write = write;
    start_address = address;
    start_data = data;
    start = 1'b1;
    wait (finished != count);
    read_data = result_data;
    error = result_error;
    done = result_done;
  endtask

endmodule
