// ---------------------------------------------------------------
// l2c_snoop_filter.sv  Snoop filter with SEC-DED entries
// ---------------------------------------------------------------

module l2c_snoop_filter
  import l2c_pkg::*;
#(
  parameter int QUEUE_DEPTH       = 2,
  parameter int SNOOP_QUEUE_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // bank requests {owner_valid, owner, presence, entry, core, tag, way, set, kind, op}
  input  logic [3:0]         flt_valid,
  input  logic [3:0][43:0]   flt_request,
  output logic [3:0]         flt_credit,

  // query results
  output logic [3:0]         fltr_valid,
  output logic [3:0]         fltr_entry,
  output logic [3:0]         fltr_presence,
  output logic [1:0]         fltr_owner,
  output logic               fltr_owner_valid,
  output logic [3:0]         fltr_snooped,
  output logic               fltr_err,

  // snoops toward the switch
  output logic [3:0]         snoop_valid,
  output logic [1:0]         snoop_op,
  output logic [31:6]        snoop_addr,
  input  logic [3:0]         snoop_credit,

  // error reports and injection
  output logic               err_valid,
  output logic               err_uncorrectable,
  output logic [1:0]         err_bank,
  output logic [31:6]        err_addr,
  input  logic [1:0]         inject,
  output logic               inject_done,

  output logic               init_done
);

  localparam int CREDIT_BITS = $clog2(SNOOP_QUEUE_DEPTH + 1);

  // A recall back-invalidates the holders of the line that the entry holds,
  // whatever its tag. A bank sends it when it has lost the tag of that way.
  localparam logic [1:0] FLT_RECALL = 2'd2;

  // ---------------------------------------------------------------
  // Bank queues
  // ---------------------------------------------------------------

  // The bank holds one credit a queue entry, so a push always finds room.
  logic [3:0]        queue_valid;
  logic [3:0][43:0]  queue_head;
  logic [3:0]        queue_pop;
  logic [3:0]        queue_full;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic [$clog2(QUEUE_DEPTH+1)-1:0] unused_count;

    l2c_fifo #(
      .WIDTH (44),
      .DEPTH (QUEUE_DEPTH),
      .GATED (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (flt_valid[bank]),
      .push_data (flt_request[bank]),
      .pop       (queue_pop[bank]),
      .head      (queue_head[bank]),
      .not_empty (queue_valid[bank]),
      .full      (queue_full[bank]),
      .count     (unused_count)
    );

    assert property (@(posedge clk) disable iff (!rst_n) !(flt_valid[bank] && queue_full[bank]));
  end

  // ---------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------

  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
    end else if (init_active) begin
      init_row    <= init_row + 8'd1;
      init_active <= (init_row != 8'd255);
    end
  end

  assign init_done = !init_active;

  // ---------------------------------------------------------------
  // Stage 0: select a bank and read its row
  // ---------------------------------------------------------------

  logic [3:0][CREDIT_BITS-1:0] snoop_available;
  logic                        credits_ok;
  logic [3:0]                  eligible;
  logic [3:0]                  pick;
  logic                        s0_valid;
  logic [1:0]                  s0_bank;
  logic [43:0]                 s0_request;
  logic                        s0_macro;
  logic [7:0]                  s0_row;
  logic                        s0_query;

  logic                        s2_valid;
  logic                        s2_write;
  logic                        s2_macro;

  always_comb begin
    credits_ok = 1'b1;
    for (int core = 0; core < 4; core++) begin
      if (snoop_available[core] == '0) begin
        credits_ok = 1'b0;
      end
    end
  end

  // A macro being written this cycle cannot be read.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      eligible[bank] = queue_valid[bank] && !init_active;
      if (s2_valid && s2_write && (s2_macro == queue_head[bank][4])) begin
        eligible[bank] = 1'b0;
      end
      if ((queue_head[bank][1:0] != FLT_UPDATE) && !credits_ok) begin
        eligible[bank] = 1'b0;
      end
    end
  end

  l2c_rr_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (pick)
  );

  assign queue_pop = pick;
  assign s0_valid  = (pick != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_credit <= 4'd0;
    end else begin
      flt_credit <= queue_pop;
    end
  end

  always_comb begin
    s0_request = '0;
    s0_bank    = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (pick[bank]) begin
        s0_request = s0_request | queue_head[bank];
        s0_bank    = s0_bank | 2'(bank);
      end
    end
  end

  // macro = set[0], row = {bank, set[5:1], way[2]}
  assign s0_macro = s0_request[4];
  assign s0_row   = {s0_bank, s0_request[9:5], s0_request[12]};
  assign s0_query = s0_valid && (s0_request[1:0] != FLT_UPDATE);

  // ---------------------------------------------------------------
  // Stage 1: check the entry
  // ---------------------------------------------------------------

  logic         s1_valid;
  logic [1:0]   s1_bank;
  logic [43:0]  s1_request;
  logic         s1_macro;
  logic [7:0]   s1_row;
  logic [127:0] read_data [2];
  logic [127:0] s1_row_data;
  logic [31:0]  s1_word;
  logic [24:0]  s1_corrected;
  logic         unused_word_top;
  logic         s1_single;
  logic         s1_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_bank    <= s0_bank;
    s1_request <= s0_request;
    s1_macro   <= s0_macro;
    s1_row     <= s0_row;
  end

  assign s1_row_data = s1_macro ? read_data[1] : read_data[0];
  assign s1_word     = s1_row_data[32 * s1_request[11:10] +: 32];
  assign unused_word_top = s1_word[31];

  l2c_secded_decode #(
    .DATA_BITS  (25),
    .CHECK_BITS (6)
  ) u_decode (
    .data         (s1_word[24:0]),
    .check        (s1_word[30:25]),
    .corrected    (s1_corrected),
    .single_error (s1_single),
    .double_error (s1_double)
  );

  // ---------------------------------------------------------------
  // Stage 2: result, snoops and write-back
  // ---------------------------------------------------------------

  logic [1:0]   s2_bank;
  logic [43:0]  s2_request;
  logic [7:0]   s2_row;
  logic [127:0] s2_row_data;
  logic [24:0]  s2_entry;
  logic         s2_single;
  logic         s2_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_valid && ((s1_request[1:0] == FLT_UPDATE) || s1_single || s1_double);
    end
  end

  always_ff @(posedge clk) begin
    s2_bank     <= s1_bank;
    s2_request  <= s1_request;
    s2_macro    <= s1_macro;
    s2_row      <= s1_row;
    s2_row_data <= s1_row_data;
    s2_entry    <= s1_corrected;
    s2_single   <= s1_single;
    s2_double   <= s1_double;
  end

  // request fields
  logic [1:0]  request_op;
  logic [1:0]  request_kind;
  logic [5:0]  request_set;
  logic [1:0]  request_slot;
  logic [17:0] request_tag;
  logic [1:0]  request_core;
  logic [3:0]  request_entry;
  logic [3:0]  request_presence;
  logic [1:0]  request_owner;
  logic        request_owner_valid;
  logic        unused_way_high;

  assign request_op          = s2_request[1:0];
  assign request_kind        = s2_request[3:2];
  assign request_set         = s2_request[9:4];
  assign request_slot        = s2_request[11:10];
  assign request_tag         = s2_request[30:13];
  assign request_core        = s2_request[32:31];
  assign request_entry       = s2_request[36:33];
  assign request_presence    = s2_request[40:37];
  assign request_owner       = s2_request[42:41];
  assign request_owner_valid = s2_request[43];
  assign unused_way_high     = s2_request[12];

  // Bypass from the write of the previous cycle: this request read its row
  // one cycle before that write reached the macro.
  logic         last_valid;
  logic         last_macro;
  logic [7:0]   last_row;
  logic [1:0]   last_slot;
  logic [127:0] last_row_data;
  logic [24:0]  last_entry;
  logic         bypass_row;
  logic         bypass_slot;
  logic [127:0] base_row;
  logic [24:0]  entry;
  logic         entry_single;
  logic         entry_double;

  assign bypass_row   = last_valid && (last_macro == s2_macro) && (last_row == s2_row);
  assign bypass_slot  = bypass_row && (last_slot == request_slot);
  assign base_row     = bypass_row ? last_row_data : s2_row_data;
  assign entry        = bypass_slot ? last_entry : s2_entry;
  assign entry_single = s2_single && !bypass_slot;
  assign entry_double = s2_double && !bypass_slot;

  // holders before the request
  logic        recall;
  logic        tag_hit;
  logic [3:0]  holders;
  logic        owner_known;
  logic [3:0]  requester_bit;
  logic [3:0]  owner_bit;
  logic [3:0]  targets;
  logic [17:0] snoop_tag;

  assign recall        = (request_op == FLT_RECALL);
  assign tag_hit       = (entry[17:0] == request_tag) || recall;
  assign holders       = entry_double ? 4'hF : (tag_hit ? entry[21:18] : 4'h0);
  assign owner_known   = !entry_double && tag_hit && entry[24];
  assign snoop_tag     = recall ? entry[17:0] : request_tag;
  assign requester_bit = 4'b0001 << request_core;
  assign owner_bit     = 4'b0001 << entry[23:22];

  // snoop targets by query kind
  always_comb begin
    targets = 4'h0;
    if (recall) begin
      targets = holders;
    end else if (request_op == FLT_QUERY) begin
      case (request_kind)
        FQ_SHARED: begin
          if (entry_double) begin
            // No owner is known, so every other core is asked for its copy.
            targets = ~requester_bit;
          end else if (owner_known && (entry[23:22] != request_core)) begin
            targets = owner_bit;
          end
        end
        FQ_UNIQUE: begin
          targets = holders & ~requester_bit;
        end
        FQ_BACKINV: begin
          targets = holders;
        end
        default: begin
          // A WriteBack or Evict that finds a failing entry snoops every core,
          // its own included. Only that core's answer shows whether its
          // WriteBack still carries the line's latest data.
          targets = entry_double ? 4'hF : 4'h0;
        end
      endcase
    end
  end

  // new entry
  logic [24:0]  write_entry;
  logic [5:0]   write_check;
  logic [31:0]  write_word;
  logic [127:0] write_row;
  logic         inject_now;

  always_comb begin
    if (request_op == FLT_UPDATE) begin
      write_entry = {request_owner_valid, request_owner, request_presence, request_tag};
    end else if (entry_double) begin
      write_entry = {1'b0, 2'd0, 4'hF, request_tag};
    end else begin
      write_entry = entry;
    end
  end

  l2c_secded_encode #(
    .DATA_BITS  (25),
    .CHECK_BITS (6)
  ) u_encode (
    .data  (write_entry),
    .check (write_check)
  );

  // error injection on the lowest entry bits
  logic       inject_spent;
  logic [1:0] inject_mode;

  // A used field is ignored until it reads zero again, because the hub
  // clears it only after the done pulse and a filter write in between would
  // take a second error.
  assign inject_mode = inject_spent ? 2'd0 : inject;
  assign inject_now  = s2_valid && s2_write && (inject_mode != 2'd0);

  always_comb begin
    write_word = {1'b0, write_check, write_entry};
    if (inject_now && (inject_mode == 2'd1)) begin
      write_word[0] = !write_word[0];
    end
    if (inject_now && (inject_mode == 2'd2)) begin
      write_word[1:0] = ~write_word[1:0];
    end
  end

  // The slot is written at constant offsets. A variable-offset write is
  // netlisted as a select that starts below bit 0, and the simulator reads
  // that select as zero for slots 1 to 3.
  always_comb begin
    write_row = base_row;
    for (int slot = 0; slot < 4; slot++) begin
      if (request_slot == 2'(slot)) begin
        write_row[32*slot +: 32] = write_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid   <= 1'b0;
      inject_done  <= 1'b0;
      inject_spent <= 1'b0;
    end else begin
      last_valid   <= s2_valid && s2_write;
      inject_done  <= inject_now;
      inject_spent <= (inject_spent || inject_now) && (inject != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    last_macro    <= s2_macro;
    last_row      <= s2_row;
    last_slot     <= request_slot;
    last_row_data <= write_row;
    last_entry    <= write_entry;
  end

  // ---------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------

  for (genvar macro = 0; macro < 2; macro++) begin : g_ram
    logic       read_here;
    logic       write_here;
    logic       ram_enable;
    logic       ram_write;
    logic [7:0] ram_address;

    assign read_here   = s0_valid && (s0_macro == 1'(macro));
    assign write_here  = s2_valid && s2_write && (s2_macro == 1'(macro));
    assign ram_enable  = init_active || read_here || write_here;
    assign ram_write   = init_active || write_here;
    assign ram_address = init_active ? init_row : (write_here ? s2_row : s0_row);

    // An all-zero entry is empty and its check bits are zero.
    l2c_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (init_active ? 128'd0 : write_row),
      .read_data  (read_data[macro])
    );
  end

  // ---------------------------------------------------------------
  // Results, snoops and errors
  // ---------------------------------------------------------------

  logic s2_query;

  assign s2_query = s2_valid && (request_op != FLT_UPDATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fltr_valid  <= 4'd0;
      snoop_valid <= 4'd0;
      err_valid   <= 1'b0;
    end else begin
      fltr_valid  <= s2_query ? (4'b0001 << s2_bank) : 4'd0;
      snoop_valid <= s2_query ? targets : 4'd0;
      err_valid   <= s2_valid && (entry_single || entry_double);
    end
  end

  always_ff @(posedge clk) begin
    fltr_entry        <= request_entry;
    fltr_presence     <= holders;
    fltr_owner        <= owner_known ? entry[23:22] : 2'd0;
    fltr_owner_valid  <= owner_known;
    fltr_snooped      <= targets;
    fltr_err          <= entry_double;
    snoop_op          <= (request_kind == FQ_SHARED) ? SNP_SHARED : SNP_UNIQUE;
    snoop_addr        <= {snoop_tag, request_set, s2_bank};
    err_uncorrectable <= entry_double;
    err_bank          <= s2_bank;
    err_addr          <= {snoop_tag, request_set, s2_bank};
  end

  // Snoop credits: a query reserves one a core, and the cores it does not snoop
  // get theirs back when it completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int core = 0; core < 4; core++) begin
        snoop_available[core] <= CREDIT_BITS'(SNOOP_QUEUE_DEPTH);
      end
    end else begin
      for (int core = 0; core < 4; core++) begin
        snoop_available[core] <= snoop_available[core]
                               - CREDIT_BITS'(s0_query)
                               + CREDIT_BITS'(s2_query && !targets[core])
                               + CREDIT_BITS'(snoop_credit[core]);
      end
    end
  end

endmodule
