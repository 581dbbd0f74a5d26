// ---------------------------------------------------------------
// l2c_bank_pkg.sv  Internal types of the bank partition
// ---------------------------------------------------------------

package l2c_bank_pkg;

  // lookup kinds
  localparam logic [2:0] LK_CORE       = 3'd0;
  localparam logic [2:0] LK_SNOOP      = 3'd1;
  localparam logic [2:0] LK_FILL       = 3'd2;
  localparam logic [2:0] LK_WALK_SCAN  = 3'd3;
  localparam logic [2:0] LK_WALK_EVICT = 3'd4;

  // tracker entry states
  localparam logic [2:0] TS_IDLE        = 3'd0;
  localparam logic [2:0] TS_FILTER      = 3'd1;
  localparam logic [2:0] TS_SNOOP_DONE  = 3'd2;
  localparam logic [2:0] TS_VICTIM_WAIT = 3'd3;
  localparam logic [2:0] TS_READ        = 3'd4;
  localparam logic [2:0] TS_FILL        = 3'd5;
  localparam logic [2:0] TS_FILL_DONE   = 3'd6;
  localparam logic [2:0] TS_RETIRE      = 3'd7;

  // data operation sources
  localparam logic [1:0] SRC_NONE    = 2'd0;
  localparam logic [1:0] SRC_WAY     = 2'd1;
  localparam logic [1:0] SRC_BUFFER  = 2'd2;
  localparam logic [1:0] SRC_REQUEST = 2'd3;

  // data operation responses
  localparam logic [1:0] RSP_NONE   = 2'd0;
  localparam logic [1:0] RSP_SINGLE = 2'd1;
  localparam logic [1:0] RSP_DATA   = 2'd2;

  // data operation completion notices
  localparam logic [1:0] NOTE_NONE   = 2'd0;
  localparam logic [1:0] NOTE_VICTIM = 2'd1;
  localparam logic [1:0] NOTE_FINAL  = 2'd2;

  // Filter request that back-invalidates the holders of an entry's own line,
  // whatever its tag. It is sent when a tag entry is lost, so the bank does
  // not know the line. Codes 0 and 1 are l2c_pkg::FLT_QUERY and FLT_UPDATE.
  localparam logic [1:0] FLT_RECALL = 2'd2;

  // tag way entry, bits [24:0] of the 32-bit slot
  typedef struct packed {
    logic        fill_pending;
    logic [1:0]  owner;
    logic        shared;
    logic [2:0]  state;
    logic [17:0] tag;
  } way_entry_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [1:0]  core;
    logic [2:0]  op;
    logic [3:0]  id;
    logic [31:8] line;
    logic [3:0]  entry;
    logic [2:0]  way;
  } lookup_t;

  typedef struct packed {
    logic [1:0]  source;
    logic        write_way;
    logic        drain_request;
    logic        to_memory;
    logic [1:0]  response;
    logic [2:0]  way;
    logic [3:0]  entry;
    logic [1:0]  notify;
    logic [1:0]  core;
    logic [3:0]  id;
    logic [2:0]  state;
    logic        ack;
    logic        poison;
    logic        response_error;
    logic [31:8] line;
  } data_op_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  kind;
    logic [5:0]  set;
    logic [2:0]  way;
    logic [17:0] tag;
    logic [1:0]  core;
    logic [3:0]  entry;
    logic [3:0]  presence;
    logic [1:0]  owner;
    logic        owner_valid;
  } filter_request_t;

  typedef struct packed {
    logic [2:0]  state;
    logic        walker;
    logic        hit;
    logic [1:0]  core;
    logic [3:0]  id;
    logic [2:0]  op;
    logic [31:8] line;
    logic [31:8] victim;
    logic        block_line;
    logic        block_victim;
    logic        holds_way;
    logic [2:0]  way;
    logic [2:0]  way_state;
    logic        shared;
    logic        victim_shared;
    logic        victim_dirty;
    logic        filter_done;
    logic [3:0]  presence;
    logic [1:0]  owner;
    logic        owner_valid;
    logic        filter_error;
    logic [2:0]  snoops_expected;
    logic [2:0]  snoops_received;
    logic        snoop_data;
    logic [1:0]  snoop_beat;
    logic        fill_error;
    logic        ack_needed;
    logic        ack_received;
    logic        op_done;
    logic        line_unknown;
    logic        response_error;
  } tracker_entry_t;

  // Line state as the L2 sees it: E or M while one core holds the line
  // unique, S or O while cores hold at most shared copies. M and O are dirty
  // in the L2. Private lines use E when clean and O when dirty.
  function automatic logic state_dirty(input logic [2:0] state);
    return (state == l2c_pkg::ST_O) || (state == l2c_pkg::ST_M);
  endfunction

  function automatic logic [2:0] popcount4(input logic [3:0] bits);
    return {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

endpackage
