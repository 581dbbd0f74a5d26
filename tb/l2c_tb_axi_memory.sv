// ---------------------------------------------------------------
// l2c_tb_axi_memory.sv  AXI4 slave memory behind the cache
// ---------------------------------------------------------------

module l2c_tb_axi_memory
  import l2c_tb_model_pkg::*;
  import l2c_tb_control_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           awvalid,
  output logic           awready,
  input  logic [5:0]     awid,
  input  logic [31:0]    awaddr,
  input  logic [7:0]     awlen,
  input  logic [2:0]     awsize,
  input  logic [1:0]     awburst,
  input  logic           wvalid,
  output logic           wready,
  input  logic [127:0]   wdata,
  input  logic [15:0]    wstrb,
  input  logic           wlast,
  output logic           bvalid,
  input  logic           bready,
  output logic [5:0]     bid,
  output logic [1:0]     bresp,
  input  logic           arvalid,
  output logic           arready,
  input  logic [5:0]     arid,
  input  logic [31:0]    araddr,
  input  logic [7:0]     arlen,
  input  logic [2:0]     arsize,
  input  logic [1:0]     arburst,
  output logic           rvalid,
  input  logic           rready,
  output logic [5:0]     rid,
  output logic [127:0]   rdata,
  output logic [1:0]     rresp,
  output logic           rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
  end

  typedef l2c_tb_model   model;
  typedef l2c_tb_control control;
  typedef logic [511:0]  line_t;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Contents survive rst_n; only lines written over AXI are stored.
  line_t contents [logic [25:0]];

  function automatic line_t read_line(logic [25:0] line);
    if (contents.exists(line)) return contents[line];
    return model::initial_line(line);
  endfunction

  function automatic void export_lines();
    foreach (contents[line]) begin
      model::memory_line(line, contents[line]);
    end
  endfunction

  typedef struct {
    logic [5:0]  id;
    logic [25:0] line;
    longint      due;
    line_t       data;
    logic [1:0]  response;
  } burst_t;

  burst_t reads [$];
  burst_t writes [$];
  burst_t responses [$];
  int     pending_writes [logic [25:0]];
  line_t  write_data;
  int     write_beat = '0;
  longint cycle = '0;

  bit     read_active = '0;
  burst_t read_burst;
  int     read_beat = '0;
  bit     write_response_active = '0;
  int     response_index = '0;

  // handshake checks
  bit     ar_waiting = '0;
  logic [50:0] ar_payload = '0;
  bit     aw_waiting = '0;
  logic [50:0] aw_payload = '0;
  bit     w_waiting = '0;
  logic [144:0] w_payload = '0;

  function automatic int latency(logic [25:0] line);
    if (control::slow_line.exists(line)) return control::slow_latency;
    return $urandom_range(control::memory_latency_max, control::memory_latency_min);
  endfunction

  function automatic bit check_burst(string channel, logic [31:0] address, logic [7:0] length,
                                     logic [2:0] size, logic [1:0] burst);
    if (address[5:0] != 0 || length != 8'd3 || size != 3'd4 || burst != 2'b01) begin
      model::fail($sformatf("AXI %s burst addr %h len %0d size %0d burst %0d, expected a line in INCR 4x16 bytes",
                            channel, address, length, size, burst));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Picks a burst that is due and has no older burst of the same ID.
  function automatic int next_due(ref burst_t bursts [$]);
    int candidates [$];
    for (int i = 0; i < bursts.size(); i++) begin
      bit older;
      older = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (bursts[j].id == bursts[i].id) older = 1'b1;
      end
      if (!older && bursts[i].due <= cycle) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int next_response();
    if (control::write_reorder) return next_due(responses);
    if (responses.size() != 0 && responses[0].due <= cycle) return 0;
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      pending_writes.delete();
      write_beat = 0;
      read_active = 1'b0;
      write_response_active = 1'b0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
    end else begin

      // A second write of a line waits for the first write's B response.
      if (awvalid && !aw_waiting && pending_writes.exists(awaddr[31:6])) begin
        model::fail($sformatf("AXI write of line %h presented before the B response of its earlier write",
                              awaddr[31:6]));
      end

      // handshake rules on the master
      if (ar_waiting && (!arvalid || ar_payload != {arid, araddr, arlen, arsize, arburst})) begin
        model::fail("AXI arvalid or payload changed before the transfer");
      end
      if (aw_waiting && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize, awburst})) begin
        model::fail("AXI awvalid or payload changed before the transfer");
      end
      if (w_waiting && (!wvalid || w_payload != {wdata, wstrb, wlast})) begin
        model::fail("AXI wvalid or payload changed before the transfer");
      end
      ar_waiting = arvalid && !arready;
      ar_payload = {arid, araddr, arlen, arsize, arburst};
      aw_waiting = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid && !wready;
      w_payload = {wdata, wstrb, wlast};

      // read address
      if (arvalid && arready) begin
        burst_t burst;
        void'(check_burst("read", araddr, arlen, arsize, arburst));
        burst.id = arid;
        burst.line = araddr[31:6];
        burst.due = cycle + latency(burst.line);
        if (pending_writes.exists(burst.line)) begin
          model::fail($sformatf("AXI read of line %h before the B response of its write", burst.line));
        end else if (control::write_first.exists(burst.line)) begin
          model::fail($sformatf("AXI read of line %h ahead of the write that the test expects first",
                                burst.line));
        end
        reads.push_back(burst);
        control::memory_reads++;
        if (control::reads_of.exists(burst.line)) begin
          control::reads_of[burst.line]++;
        end else begin
          control::reads_of[burst.line] = 1;
        end
      end

      // read data
      if (read_active && rready) begin
        read_beat++;
        if (read_beat == 4) begin
          read_active = 1'b0;
        end
      end
      if (!read_active) begin
        int index;
        index = next_due(reads);
        if (index >= 0 && $urandom_range(99) < control::memory_ready_percent) begin
          read_burst = reads[index];
          reads.delete(index);
          read_active = 1'b1;
          read_beat = 0;
        end
      end
      if (read_active) begin
        line_t value;
        value = read_line(read_burst.line);
        rid <= read_burst.id;
        rdata <= value[read_beat*128 +: 128];
        rresp <= RESP_OKAY;
        if (control::error_line.exists(read_burst.line)) begin
          rresp <= RESP_SLVERR;
          if (control::error_first_beat.exists(read_burst.line)) begin
            if (read_beat < control::error_first_beat[read_burst.line]) rresp <= RESP_OKAY;
          end
        end
        rlast <= read_beat == 3;
      end
      rvalid <= read_active;

      // write address and data
      if (awvalid && awready) begin
        burst_t burst;
        void'(check_burst("write", awaddr, awlen, awsize, awburst));
        burst.id = awid;
        burst.line = awaddr[31:6];
        burst.due = 0;
        writes.push_back(burst);
        if (control::writes_of.exists(burst.line)) begin
          control::writes_of[burst.line]++;
        end else begin
          control::writes_of[burst.line] = 1;
        end
        if (pending_writes.exists(burst.line)) begin
          pending_writes[burst.line]++;
        end else begin
          pending_writes[burst.line] = 1;
        end
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF) begin
          model::fail($sformatf("AXI write strobes %h, expected all set", wstrb));
        end
        if (write_beat < 4) begin
          write_data[write_beat*128 +: 128] = wdata;
        end
        write_beat++;
        if (wlast != (write_beat == 4)) begin
          model::fail($sformatf("AXI wlast %0d on beat %0d", wlast, write_beat));
        end
        if (wlast) begin
          if (writes.size() == 0) begin
            model::fail("AXI write data ahead of its address is not expected from this master");
          end else begin
            burst_t burst;
            burst = writes.pop_front();
            burst.data = write_data;
            burst.response = RESP_OKAY;
            if (control::write_response.exists(burst.line)) begin
              burst.response = control::write_response[burst.line];
              control::write_response.delete(burst.line);
            end
            if (!control::write_reorder && burst.response == RESP_OKAY) begin
              contents[burst.line] = write_data;
            end
            burst.due = cycle + $urandom_range(control::memory_latency_max / 2, 1);
            if (control::slow_write.exists(burst.line)) begin
              burst.due = cycle + control::slow_write_latency;
              control::slow_write.delete(burst.line);
            end
            responses.push_back(burst);
            control::memory_writes++;
          end
          write_beat = 0;
        end
      end

      // write response
      if (write_response_active && bready) begin
        burst_t burst;
        burst = responses[response_index];
        responses.delete(response_index);
        if (burst.response != RESP_OKAY) begin
          model::expect_write_error(burst.line, read_line(burst.line));
          control::write_errors++;
        end else if (control::write_reorder) begin
          contents[burst.line] = burst.data;
        end
        pending_writes[burst.line]--;
        if (pending_writes[burst.line] == 0) begin
          pending_writes.delete(burst.line);
        end
        if (control::write_first.exists(burst.line)) begin
          control::write_first.delete(burst.line);
        end
        write_response_active = 1'b0;
      end
      if (!write_response_active) begin
        response_index = next_response();
        if (response_index >= 0) begin
          write_response_active = 1'b1;
          bid <= responses[response_index].id;
          bresp <= responses[response_index].response;
        end
      end
      bvalid <= write_response_active;

      arready <= $urandom_range(99) < control::memory_ready_percent;
      awready <= $urandom_range(99) < control::memory_ready_percent;
      wready <= writes.size() != 0 && $urandom_range(99) < control::memory_ready_percent;
    end
  end

endmodule
