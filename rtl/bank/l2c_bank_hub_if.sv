// ---------------------------------------------------------------
// l2c_bank_hub_if.sv  Memory, fill and snoop filter links to the hub
// ---------------------------------------------------------------

module l2c_bank_hub_if
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_in_n,
  input  logic [1:0]     bank_index,
  input  tracker_entry_t [TRACKER_ENTRIES-1:0] entries,

  // memory reads
  output logic           mem_rd_valid,
  output logic [31:6]    mem_rd_addr,
  output logic [3:0]     mem_rd_entry,
  input  logic           mem_rd_credit,
  output logic           read_sent,
  output logic [3:0]     read_entry,

  // memory writes
  input  logic           memory_spend,
  input  logic           memory_valid,
  input  logic [31:8]    memory_line,
  input  logic [127:0]   memory_data,
  input  logic           memory_last,
  output logic           memory_credit_ready,

  // memory write notices
  input  logic           notice_valid,
  input  logic [3:0]     notice_entry,
  input  logic [1:0]     notice_notify,
  output logic           written_valid,
  output logic [3:0]     written_entry,
  output logic [1:0]     written_notify,
  output logic           mem_wr_valid,
  output logic [31:6]    mem_wr_addr,
  output logic [127:0]   mem_wr_data,
  output logic           mem_wr_last,
  input  logic           mem_wr_credit,

  // fill beats
  input  logic           fill_valid,
  input  logic [3:0]     fill_entry,
  input  logic [127:0]   fill_data,
  input  logic           fill_err,
  output logic           fill_write,
  output logic [3:0]     fill_write_entry,
  output logic [1:0]     fill_write_beat,
  output logic [127:0]   fill_write_data,
  output logic           fill_write_error,

  // filter requests
  input  logic           filter_push,
  input  filter_request_t filter_request,
  output logic [2:0]     filter_queue_free,
  output logic           flt_valid,
  output logic [1:0]     flt_op,
  output logic [1:0]     flt_kind,
  output logic [5:0]     flt_set,
  output logic [2:0]     flt_way,
  output logic [17:0]    flt_tag,
  output logic [1:0]     flt_core,
  output logic [3:0]     flt_entry,
  output logic [3:0]     flt_presence,
  output logic [1:0]     flt_owner,
  output logic           flt_owner_valid,
  input  logic           flt_credit,

  // filter results
  input  logic           fltr_valid,
  input  logic [3:0]     fltr_entry,
  input  logic [3:0]     fltr_presence,
  input  logic [1:0]     fltr_owner,
  input  logic           fltr_owner_valid,
  input  logic [3:0]     fltr_snooped,
  input  logic           fltr_err,
  output logic           result_valid,
  output logic [3:0]     result_entry,
  output logic [3:0]     result_presence,
  output logic [1:0]     result_owner,
  output logic           result_owner_valid,
  output logic [3:0]     result_snooped,
  output logic           result_err
);

  // ---------------------------------------------------------------
  // Memory reads
  // ---------------------------------------------------------------

  logic       read_credit_in;
  logic [1:0] read_credits;

  // Entries take turns, so a busy low index never starves a high one.
  logic [3:0]                 read_turn;
  logic [TRACKER_ENTRIES-1:0] read_ready;
  logic [31:8]                read_line;

  always_comb begin
    logic after_turn;
    read_sent  = 1'b0;
    read_entry = '0;
    after_turn = 1'b0;
    for (int index = TRACKER_ENTRIES - 1; index >= 0; index--) begin
      read_ready[index] = (entries[index].state == TS_READ);
      if (read_ready[index] && (!after_turn || (4'(index) >= read_turn))) begin
        read_entry = 4'(index);
        after_turn = 4'(index) >= read_turn;
      end
    end
    read_sent = (|read_ready) && (read_credits != 2'd0);
  end

  always_comb begin
    read_line = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (read_entry == 4'(index)) begin
        read_line = entries[index].line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= '0;
    end else if (read_sent) begin
      read_turn <= (read_entry == 4'(TRACKER_ENTRIES - 1)) ? 4'd0 : read_entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credit_in <= 1'b0;
      read_credits   <= 2'd2;
      mem_rd_valid   <= 1'b0;
      mem_rd_addr    <= '0;
      mem_rd_entry   <= '0;
    end else begin
      read_credit_in <= mem_rd_credit;
      read_credits   <= read_credits - {1'b0, read_sent} + {1'b0, read_credit_in};
      mem_rd_valid   <= read_sent;
      if (read_sent) begin
        mem_rd_addr  <= {read_line, bank_index};
        mem_rd_entry <= read_entry;
      end
    end
  end

  // ---------------------------------------------------------------
  // Memory writes
  // ---------------------------------------------------------------

  // Write credits count beats of the hub's staging buffer, and a line starts
  // only with all four in hand.
  logic       write_credit_in;
  logic [2:0] write_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credit_in <= 1'b0;
      write_credits   <= 3'd4;
      mem_wr_valid    <= 1'b0;
      mem_wr_addr     <= '0;
      mem_wr_last     <= 1'b0;
    end else begin
      write_credit_in <= mem_wr_credit;
      write_credits   <= write_credits - (memory_spend ? 3'd4 : 3'd0) + {2'b0, write_credit_in};
      mem_wr_valid    <= memory_valid;
      if (memory_valid) begin
        mem_wr_addr <= {memory_line, bank_index};
        mem_wr_last <= memory_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (memory_valid) begin
      mem_wr_data <= memory_data;
    end
  end

  assign memory_credit_ready = (write_credits + {2'b0, write_credit_in}) >= 3'd4;

  // A written line reaches the writeback buffer, and its read-after-write
  // hold, only when the credit of its last beat returns. The next line
  // starts only then, so one notice waits at a time.
  logic notice_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_held    <= 1'b0;
      written_entry  <= '0;
      written_notify <= NOTE_NONE;
    end else begin
      if (written_valid) begin
        notice_held <= 1'b0;
      end
      if (notice_valid) begin
        notice_held    <= 1'b1;
        written_entry  <= notice_entry;
        written_notify <= notice_notify;
      end
    end
  end

  assign written_valid = notice_held && memory_credit_ready;

  single_notice : assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n)
    notice_valid |-> !notice_held);

  // ---------------------------------------------------------------
  // Fill beats, counted per entry
  // ---------------------------------------------------------------

  logic [1:0] fill_count [TRACKER_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write       <= 1'b0;
      fill_write_entry <= '0;
      fill_write_error <= 1'b0;
    end else begin
      fill_write       <= fill_valid;
      fill_write_entry <= fill_entry;
      fill_write_error <= fill_err;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_write_data <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (!rst_n) begin
        fill_count[index] <= '0;
      end else if (fill_write && (fill_write_entry == 4'(index))) begin
        fill_count[index] <= fill_write_beat + 2'd1;
      end
    end
  end

  always_comb begin
    fill_write_beat = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (fill_write_entry == 4'(index)) begin
        fill_write_beat = fill_count[index];
      end
    end
  end

  // ---------------------------------------------------------------
  // Filter requests
  // ---------------------------------------------------------------

  localparam int FILTER_DEPTH = 4;

  filter_request_t filter_queue [FILTER_DEPTH];
  logic [1:0]      filter_write;
  logic [1:0]      filter_read;
  logic [2:0]      filter_count;
  logic            filter_credit_in;
  logic [1:0]      filter_credits;
  logic            filter_send;
  filter_request_t filter_head;

  assign filter_head = filter_queue[filter_read];
  assign filter_send = (filter_count != 3'd0) && ((filter_credits != 2'd0) || filter_credit_in);

  always_ff @(posedge clk) begin
    if (filter_push) begin
      filter_queue[filter_write] <= filter_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_write     <= '0;
      filter_read      <= '0;
      filter_count     <= '0;
      filter_credit_in <= 1'b0;
      filter_credits   <= 2'd2;
    end else begin
      if (filter_push) begin
        filter_write <= filter_write + 2'd1;
      end
      if (filter_send) begin
        filter_read <= filter_read + 2'd1;
      end
      filter_count     <= filter_count + {2'b0, filter_push} - {2'b0, filter_send};
      filter_credit_in <= flt_credit;
      filter_credits   <= filter_credits - {1'b0, filter_send} + {1'b0, filter_credit_in};
    end
  end

  assign filter_queue_free = 3'(FILTER_DEPTH) - filter_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_valid       <= 1'b0;
      flt_op          <= '0;
      flt_kind        <= '0;
      flt_set         <= '0;
      flt_way         <= '0;
      flt_tag         <= '0;
      flt_core        <= '0;
      flt_entry       <= '0;
      flt_presence    <= '0;
      flt_owner       <= '0;
      flt_owner_valid <= 1'b0;
    end else begin
      flt_valid <= filter_send;
      if (filter_send) begin
        flt_op          <= filter_head.op;
        flt_kind        <= filter_head.kind;
        flt_set         <= filter_head.set;
        flt_way         <= filter_head.way;
        flt_tag         <= filter_head.tag;
        flt_core        <= filter_head.core;
        flt_entry       <= filter_head.entry;
        flt_presence    <= filter_head.presence;
        flt_owner       <= filter_head.owner;
        flt_owner_valid <= filter_head.owner_valid;
      end
    end
  end

  // ---------------------------------------------------------------
  // Filter results
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid       <= 1'b0;
      result_entry       <= '0;
      result_presence    <= '0;
      result_owner       <= '0;
      result_owner_valid <= 1'b0;
      result_snooped     <= '0;
      result_err         <= 1'b0;
    end else begin
      result_valid       <= fltr_valid;
      result_entry       <= fltr_entry;
      result_presence    <= fltr_presence;
      result_owner       <= fltr_owner;
      result_owner_valid <= fltr_owner_valid;
      result_snooped     <= fltr_snooped;
      result_err         <= fltr_err;
    end
  end

endmodule
