// ---------------------------------------------------------------
// l2c_bank_victim_select.sv  Masked tree pseudo-LRU victim choice
// ---------------------------------------------------------------

module l2c_bank_victim_select (
  input  logic [7:0]     allowed,
  input  logic [7:0]     invalid,
  input  logic [6:0]     lru,
  input  logic [2:0]     touch_way,
  output logic           found,
  output logic [2:0]     victim,
  output logic [6:0]     lru_touched
);

  // invalid ways first
  logic [7:0] free_ways;
  logic       free_found;
  logic [2:0] free_way;

  assign free_ways = allowed & invalid;

  always_comb begin
    free_found = 1'b0;
    free_way   = '0;
    for (int way = 7; way >= 0; way--) begin
      if (free_ways[way]) begin
        free_found = 1'b1;
        free_way   = 3'(way);
      end
    end
  end

  // Tree bits are [0] the root, [1] ways 0-3, [2] ways 4-7 and [3] to [6] the
  // pairs 0-1, 2-3, 4-5 and 6-7. A bit at 0 points the victim to the lower half.
  logic [2:0] tree_way;

  always_comb begin
    logic       upper;
    logic       pair_upper;
    logic       member_upper;
    logic [3:0] half;
    logic [1:0] pair;

    upper        = allowed[7:4] != 4'b0 && (lru[0] || allowed[3:0] == 4'b0);
    half         = upper ? allowed[7:4] : allowed[3:0];
    pair_upper   = half[3:2] != 2'b0 && ((upper ? lru[2] : lru[1]) || half[1:0] == 2'b0);
    pair         = pair_upper ? half[3:2] : half[1:0];
    member_upper = pair[1] && (lru[{1'b0, upper, pair_upper} + 3'd3] || !pair[0]);
    tree_way     = {upper, pair_upper, member_upper};
  end

  assign found  = allowed != 8'b0;
  assign victim = free_found ? free_way : tree_way;

  // Touching a way points every node on its path away from it.
  always_comb begin
    lru_touched    = lru;
    lru_touched[0] = !touch_way[2];
    if (touch_way[2]) begin
      lru_touched[2] = !touch_way[1];
    end else begin
      lru_touched[1] = !touch_way[1];
    end
    lru_touched[{1'b0, touch_way[2], touch_way[1]} + 3'd3] = !touch_way[0];
  end

endmodule
