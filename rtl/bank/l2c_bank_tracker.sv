// ---------------------------------------------------------------
// l2c_bank_tracker.sv  In-flight tracker entries and line buffers
// ---------------------------------------------------------------

module l2c_bank_tracker
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // decision stage
  input  logic           entry_write,
  input  logic [3:0]     entry_index,
  input  tracker_entry_t entry_value,

  // filter results
  input  logic           result_valid,
  input  logic [3:0]     result_entry,
  input  logic [3:0]     result_presence,
  input  logic [1:0]     result_owner,
  input  logic           result_owner_valid,
  input  logic [3:0]     result_snooped,
  input  logic           result_err,

  // snoop-response queue head
  input  logic           snoop_valid,
  input  logic [1:0]     snoop_kind,
  input  logic [1:0]     snoop_core,
  input  logic [31:8]    snoop_addr,
  input  logic [127:0]   snoop_data,
  input  logic           snoop_last,
  output logic           snoop_pop,

  // memory side
  input  logic           read_sent,
  input  logic [3:0]     read_entry,
  input  logic           fill_write,
  input  logic [3:0]     fill_entry,
  input  logic [1:0]     fill_beat,
  input  logic [127:0]   fill_data,
  input  logic           fill_error,

  // data pipeline
  input  logic           done_valid,
  input  logic [3:0]     done_entry,
  input  logic [1:0]     done_notify,
  input  logic           done_to_memory,
  input  logic           written_valid,
  input  logic [3:0]     written_entry,
  input  logic [1:0]     written_notify,
  input  logic [3:0]     buffer_entry,
  input  logic [1:0]     buffer_beat,
  output logic [127:0]   buffer_data,

  output tracker_entry_t [TRACKER_ENTRIES-1:0] entries,
  output logic [3:0]     free_index,
  output logic           released
);

  // ---------------------------------------------------------------
  // Snoop-response match
  // ---------------------------------------------------------------

  logic [TRACKER_ENTRIES-1:0] line_match;
  logic [TRACKER_ENTRIES-1:0] set_match;
  logic [TRACKER_ENTRIES-1:0] snoop_match;
  logic [TRACKER_ENTRIES-1:0] ack_match;

  always_comb begin
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      logic [31:8] snoop_line;
      snoop_line        = (entries[index].hit || entries[index].walker) ? entries[index].line : entries[index].victim;
      line_match[index] = (entries[index].state == TS_FILTER) && !entries[index].line_unknown && (snoop_line == snoop_addr);
      set_match[index]  = (entries[index].state == TS_FILTER) && entries[index].line_unknown
                          && (entries[index].line[13:8] == snoop_addr[13:8]);
      ack_match[index]  = (entries[index].state == TS_RETIRE) && entries[index].ack_needed && !entries[index].ack_received
                          && (entries[index].core == snoop_core) && (entries[index].line == snoop_addr);
    end
  end

  // A recall of a lost tag entry knows only its set, so it takes the responses
  // in that set that no other entry claims. One recall a set runs at a time.
  assign snoop_match = (|line_match) ? line_match : set_match;

  // Fill beats own the buffer write port, so snoop data waits for a free cycle.
  logic snoop_is_data;
  logic snoop_write;

  assign snoop_is_data = (snoop_kind == SR_RESP_DATA);
  assign snoop_pop     = snoop_valid && !(snoop_is_data && fill_write);
  assign snoop_write   = snoop_pop && snoop_is_data && (|snoop_match);

  // ---------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------

  logic [127:0] write_data;
  logic [511:0] lines [TRACKER_ENTRIES];

  assign write_data = fill_write ? fill_data : snoop_data;

  for (genvar index = 0; index < TRACKER_ENTRIES; index++) begin : g_buffer
    logic [3:0] write_beat;

    always_comb begin
      write_beat = '0;
      if (fill_write && (fill_entry == 4'(index))) begin
        write_beat[fill_beat] = 1'b1;
      end else if (snoop_write && snoop_match[index]) begin
        write_beat[entries[index].snoop_beat] = 1'b1;
      end
    end

    l2c_bank_line_buffer u_buffer (
      .clk        (clk),
      .scan_en    (scan_en),
      .write_beat (write_beat),
      .write_data (write_data),
      .line       (lines[index])
    );
  end

  logic [511:0] buffer_line;

  always_comb begin
    buffer_line = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (buffer_entry == 4'(index)) begin
        buffer_line = lines[index];
      end
    end
  end

  assign buffer_data = buffer_line[128*buffer_beat +: 128];

  // ---------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------

  logic [TRACKER_ENTRIES-1:0] retiring;

  always_comb begin
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      retiring[index] = (entries[index].state == TS_RETIRE) && entries[index].op_done && !entries[index].block_victim
                       && (!entries[index].ack_needed || entries[index].ack_received);
    end
  end

  assign released = |retiring;

  for (genvar index = 0; index < TRACKER_ENTRIES; index++) begin : g_entry
    tracker_entry_t next;

    always_comb begin
      next = entries[index];

      if (entry_write && (entry_index == 4'(index))) begin
        next = entry_value;
      end

      if (result_valid && (result_entry == 4'(index))) begin
        next.filter_done     = 1'b1;
        next.presence        = result_presence;
        next.owner           = result_owner;
        next.owner_valid     = result_owner_valid;
        next.filter_error    = result_err;
        next.snoops_expected = popcount4(result_snooped);
      end

      if (snoop_pop && !snoop_is_data && (snoop_kind != SR_COMP_ACK) && snoop_match[index]) begin
        next.snoops_received = next.snoops_received + 3'd1;
      end

      if (snoop_write && snoop_match[index]) begin
        next.snoop_data = 1'b1;
        next.snoop_beat = next.snoop_beat + 2'd1;
        if (snoop_last) begin
          next.snoops_received = next.snoops_received + 3'd1;
        end
      end

      if (snoop_pop && (snoop_kind == SR_COMP_ACK) && ack_match[index]) begin
        next.ack_received = 1'b1;
      end

      // the recalled line, for the write of its returned data
      if (snoop_pop && (snoop_kind != SR_COMP_ACK) && set_match[index] && !(|line_match)) begin
        next.line = snoop_addr;
      end

      if (read_sent && (read_entry == 4'(index))) begin
        next.state = TS_FILL;
      end

      if (fill_write && (fill_entry == 4'(index))) begin
        next.fill_error = next.fill_error || fill_error;
        if (fill_beat == 2'd3) begin
          next.state = TS_FILL_DONE;
        end
      end

      // A line written to memory stays blocked until its last write credit.
      if (done_valid && (done_entry == 4'(index))) begin
        if ((done_notify == NOTE_VICTIM) && (next.state == TS_VICTIM_WAIT)) begin
          next.state = TS_READ;
        end else if ((done_notify == NOTE_FINAL) && !done_to_memory) begin
          next.op_done = 1'b1;
        end
      end

      if (written_valid && (written_entry == 4'(index))) begin
        if (written_notify == NOTE_VICTIM) begin
          next.block_victim = 1'b0;
        end else if (written_notify == NOTE_FINAL) begin
          next.op_done = 1'b1;
        end
      end

      // all announced snoop responses in
      if ((entries[index].state == TS_FILTER) && entries[index].filter_done
          && (entries[index].snoops_received == entries[index].snoops_expected)) begin
        next.state = TS_SNOOP_DONE;
      end

      if (retiring[index]) begin
        next = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entries[index] <= '0;
      end else begin
        entries[index] <= next;
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int index = TRACKER_ENTRIES - 1; index >= 0; index--) begin
      if (entries[index].state == TS_IDLE) begin
        free_index = 4'(index);
      end
    end
  end

endmodule
