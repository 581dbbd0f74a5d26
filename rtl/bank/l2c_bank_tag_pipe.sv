// ---------------------------------------------------------------
// l2c_bank_tag_pipe.sv  Tag array, compare and tag write stages
// ---------------------------------------------------------------

module l2c_bank_tag_pipe
  import l2c_pkg::*;
  import l2c_bank_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // lookup from the issue loop
  input  lookup_t        grant,

  // initialization
  input  logic           init_write,
  input  logic [5:0]     init_set,

  // row write from the decision stage
  input  logic           write_request,
  input  logic [5:0]     write_set,
  input  way_entry_t     write_entries [8],
  input  logic [7:0]     write_poison,

  // pseudo-LRU update from the decision stage
  input  logic           lru_write,
  input  logic [5:0]     lru_set,
  input  logic [6:0]     lru_bits,

  // configuration and injection
  input  logic [79:0]    cfg_range_base,
  input  logic [79:0]    cfg_range_limit,
  input  logic [3:0]     cfg_range_en,
  input  logic [1:0]     inject_mode,
  output logic           inject_used,

  // stage outputs
  output logic           write_pending,
  output lookup_t        tag_stage,
  output lookup_t        decide_stage,
  output way_entry_t     decide_entries [8],
  output logic [7:0]     decide_hit,
  output logic [7:0]     decide_single,
  output logic [7:0]     decide_double,
  output logic [6:0]     decide_lru,
  output logic           decide_in_range,
  output logic           decide_stale
);

  // ---------------------------------------------------------------
  // Tag array
  // ---------------------------------------------------------------

  logic         write_valid;
  logic [5:0]   write_row;
  way_entry_t   write_row_entries [8];
  logic [7:0]   write_row_poison;
  logic [255:0] array_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] array_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         array_enable;
  logic         array_write;
  logic [5:0]   array_address;

  assign array_enable  = init_write || write_valid || grant.valid;
  assign array_write   = init_write || write_valid;
  assign array_address = init_write ? init_set : (write_valid ? write_row : grant.line[13:8]);

  l2c_sram_64x256 u_tag_array (
    .clk        (clk),
    .enable     (array_enable),
    .write      (array_write),
    .address    (array_address),
    .write_data (array_write_data),
    .read_data  (array_read_data)
  );

  // ---------------------------------------------------------------
  // Row encode and injection
  // ---------------------------------------------------------------

  logic [255:0] encoded_row;

  for (genvar way = 0; way < 8; way++) begin : g_encode
    logic [5:0] check;

    l2c_secded_encode #(
      .DATA_BITS  (25),
      .CHECK_BITS (6)
    ) u_encode (
      .data  (write_row_entries[way]),
      .check (check)
    );

    // A lost entry that is kept for a later recall is written back with two
    // check bits flipped, so that it still reads as uncorrectable.
    assign encoded_row[32*way +: 32] = {1'b0, check ^ {4'b0, {2{write_row_poison[way]}}}, write_row_entries[way]};
  end

  // Initialization writes all-invalid entries, whose check bits are zero.
  always_comb begin
    array_write_data = encoded_row;
    if (init_write) begin
      array_write_data = '0;
    end else if (inject_mode == 2'd1) begin
      array_write_data[0] = !encoded_row[0];
    end else if (inject_mode == 2'd2) begin
      array_write_data[1:0] = ~encoded_row[1:0];
    end
  end

  assign inject_used = write_valid && !init_write && (inject_mode != 2'd0) && (inject_mode != 2'd3);

  // pending row write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_row   <= '0;
    end else begin
      write_valid <= write_request;
      write_row   <= write_set;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_row_entries <= write_entries;
      write_row_poison  <= write_poison;
    end
  end

  assign write_pending = write_valid;

  // ---------------------------------------------------------------
  // Tag stage
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_stage <= '0;
    end else begin
      tag_stage <= grant;
    end
  end

  way_entry_t raw_entries       [8];
  way_entry_t corrected_entries [8];
  logic [7:0] hit;
  logic [7:0] single_error;
  logic [7:0] double_error;

  // Compare on the raw entries while the syndrome is formed beside them.
  for (genvar way = 0; way < 8; way++) begin : g_compare
    logic [24:0] corrected;

    assign raw_entries[way] = array_read_data[32*way +: 25];
    assign hit[way] = (raw_entries[way].tag == tag_stage.line[31:14]) && (raw_entries[way].state != ST_I);

    l2c_secded_decode #(
      .DATA_BITS  (25),
      .CHECK_BITS (6)
    ) u_decode (
      .data         (array_read_data[32*way +: 25]),
      .check        (array_read_data[32*way + 25 +: 6]),
      .corrected    (corrected),
      .single_error (single_error[way]),
      .double_error (double_error[way])
    );

    assign corrected_entries[way] = corrected;
  end

  // pseudo-LRU bits
  logic [6:0] lru_table [64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 64; set++) begin
        lru_table[set] <= '0;
      end
    end else if (lru_write) begin
      lru_table[lru_set] <= lru_bits;
    end
  end

  logic in_range;

  l2c_bank_range_check u_range (
    .address      (tag_stage.line[31:12]),
    .range_base   (cfg_range_base),
    .range_limit  (cfg_range_limit),
    .range_enable (cfg_range_en),
    .in_range     (in_range)
  );

  // hit on a line whose stored shared bit no longer matches the ranges
  logic [7:0] stale_hit;

  for (genvar way = 0; way < 8; way++) begin : g_stale
    assign stale_hit[way] = hit[way] && (raw_entries[way].shared != in_range);
  end

  // ---------------------------------------------------------------
  // Decision stage registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_stage  <= '0;
      decide_hit    <= '0;
      decide_single <= '0;
      decide_double <= '0;
      decide_stale  <= 1'b0;
    end else begin
      decide_stage  <= tag_stage;
      decide_hit    <= hit;
      decide_single <= single_error & {8{tag_stage.valid}};
      decide_double <= double_error & {8{tag_stage.valid}};
      decide_stale  <= |stale_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_stage.valid) begin
      decide_entries  <= corrected_entries;
      decide_lru      <= lru_table[tag_stage.line[13:8]];
      decide_in_range <= in_range;
    end
  end

endmodule
