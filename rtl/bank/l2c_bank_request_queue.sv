// ---------------------------------------------------------------
// l2c_bank_request_queue.sv  Request flit queue of one core
// ---------------------------------------------------------------

module l2c_bank_request_queue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           push,
  input  logic [2:0]     push_op,
  input  logic [3:0]     push_id,
  input  logic [31:8]    push_addr,
  input  logic [127:0]   push_data,
  input  logic           push_last,
  input  logic           pop,
  input  logic           hold,
  input  logic           mark,
  input  logic           overtake,
  input  logic [31:8]    overtake_line,
  input  logic           overtake_behind,
  output logic           head_valid,
  output logic           head_marked,
  output logic           head_overtaken,
  output logic [2:0]     head_op,
  output logic [3:0]     head_id,
  output logic [31:8]    head_addr,
  output logic [127:0]   head_data,
  output logic           credit
);

  localparam int DEPTH = 4;

  logic [2:0]   slot_op   [DEPTH];
  logic [3:0]   slot_id   [DEPTH];
  logic [31:8]  slot_addr [DEPTH];
  logic [127:0] slot_data [DEPTH];
  logic         slot_last [DEPTH];

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       held;

  // flit storage
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        slot_op[slot]   <= '0;
        slot_id[slot]   <= '0;
        slot_addr[slot] <= '0;
        slot_last[slot] <= 1'b0;
      end
    end else if (push) begin
      slot_op[write_pointer]   <= push_op;
      slot_id[write_pointer]   <= push_id;
      slot_addr[write_pointer] <= push_addr;
      slot_last[write_pointer] <= push_last;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // A held head belongs to a lookup until its last flit leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (pop && slot_last[read_pointer]) begin
      held <= 1'b0;
    end else if (hold) begin
      held <= 1'b1;
    end
  end

  // A head that found a lost tag entry keeps the mark until it leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_marked <= 1'b0;
    end else if (pop && slot_last[read_pointer]) begin
      head_marked <= 1'b0;
    end else if (mark) begin
      head_marked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // WriteBacks overtaken by a snoop. A WriteBack fills the queue, so at most
  // one whose lookup is still to come is queued, and it is the last one
  // pushed. A SnpRespData of its line from this core marks it. When the
  // switch reports the WriteBack's first flit still behind the response, the
  // next WriteBack to arrive is marked instead.
  logic       push_first;
  logic       push_write_back;
  logic       overtake_armed;
  logic [1:0] write_back_slot;
  logic       write_back_overtaken;

  assign push_write_back = push && push_first && (push_op == l2c_pkg::OP_WRITE_BACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_first           <= 1'b1;
      overtake_armed       <= 1'b0;
      write_back_slot      <= '0;
      write_back_overtaken <= 1'b0;
    end else begin
      if (push) begin
        push_first <= push_last;
      end
      if (push_write_back) begin
        overtake_armed       <= 1'b0;
        write_back_slot      <= write_pointer;
        write_back_overtaken <= overtake_armed;
      end else if (overtake) begin
        overtake_armed <= overtake_armed || overtake_behind;
        if (slot_addr[write_back_slot] == overtake_line) begin
          write_back_overtaken <= 1'b1;
        end
      end
    end
  end

  // head request
  assign head_op   = slot_op[read_pointer];
  assign head_id   = slot_id[read_pointer];
  assign head_addr = slot_addr[read_pointer];
  assign head_data = slot_data[read_pointer];

  assign head_overtaken = write_back_overtaken && (read_pointer == write_back_slot);

  // A write-back is complete once all four of its flits are queued.
  assign head_valid = (count != 3'd0) && !held && (slot_last[read_pointer] || (count == 3'd4));

endmodule
