// ---------------------------------------------------------------
// l2c_pkg.sv  Shared constants and encodings of Sousse-L2C
// ---------------------------------------------------------------

package l2c_pkg;

  // address split
  localparam int LINE_BITS  = 6;
  localparam int BANK_BITS  = 2;
  localparam int SET_BITS   = 6;
  localparam int TAG_BITS   = 18;
  localparam int WAYS       = 8;
  localparam int CORES      = 4;
  localparam int BANKS      = 4;
  localparam int BEATS      = 4;
  localparam int DATA_BITS  = 128;
  localparam int RANGES     = 4;

  // request operations (coreN_req_op)
  localparam logic [2:0] OP_READ_SHARED  = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE  = 3'd1;
  localparam logic [2:0] OP_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] OP_WRITE_BACK   = 3'd3;
  localparam logic [2:0] OP_EVICT        = 3'd4;

  // granted state (coreN_rsp_state) and stored line state
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_E = 3'd2;
  localparam logic [2:0] ST_O = 3'd3;
  localparam logic [2:0] ST_M = 3'd4;

  // snoop operations (coreN_snp_op)
  localparam logic [1:0] SNP_SHARED = 2'd0;
  localparam logic [1:0] SNP_UNIQUE = 2'd1;

  // snoop-response link kinds (coreN_snprsp_kind)
  localparam logic [1:0] SR_RESP      = 2'd0;
  localparam logic [1:0] SR_RESP_DATA = 2'd1;
  localparam logic [1:0] SR_COMP_ACK  = 2'd2;

  // filter requests from a bank (flt_op)
  localparam logic [1:0] FLT_QUERY  = 2'd0;
  localparam logic [1:0] FLT_UPDATE = 2'd1;

  // filter query kinds (flt_kind): which snoops the hub sends
  localparam logic [1:0] FQ_SHARED  = 2'd0;  // SnpShared to an owner other than the requester
  localparam logic [1:0] FQ_UNIQUE  = 2'd1;  // SnpUnique to every holder but the requester
  localparam logic [1:0] FQ_BACKINV = 2'd2;  // SnpUnique to every holder (victim)
  localparam logic [1:0] FQ_READ    = 2'd3;  // no snoop, entry returned

  // error reports (err_kind)
  localparam logic [2:0] ERR_DATA_CORR   = 3'd0;
  localparam logic [2:0] ERR_DATA_UNCORR = 3'd1;
  localparam logic [2:0] ERR_TAG_CORR    = 3'd2;
  localparam logic [2:0] ERR_TAG_UNCORR  = 3'd3;
  localparam logic [2:0] ERR_FLT_CORR    = 3'd4;
  localparam logic [2:0] ERR_FLT_UNCORR  = 3'd5;

endpackage
