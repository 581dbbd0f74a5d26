// ---------------------------------------------------------------
// l2c_bank_errors.sv  Error report merge toward the hub
// ---------------------------------------------------------------

module l2c_bank_errors (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     bank_index,

  input  logic           tag_valid,
  input  logic [2:0]     tag_kind,
  input  logic [31:8]    tag_line,

  input  logic           data_valid,
  input  logic [2:0]     data_kind,
  input  logic           data_no_requester,
  input  logic [31:8]    data_line,

  output logic           err_valid,
  output logic [2:0]     err_kind,
  output logic           err_no_requester,
  output logic [31:6]    err_addr
);

  // one held report a source
  logic        tag_held;
  logic [2:0]  tag_held_kind;
  logic [31:8] tag_held_line;
  logic        data_held;
  logic [2:0]  data_held_kind;
  logic        data_held_no_requester;
  logic [31:8] data_held_line;

  logic send_tag;
  logic send_data;

  // Tag reports come in bursts of at most three and go first.
  assign send_tag  = tag_held;
  assign send_data = data_held && !tag_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_held               <= 1'b0;
      tag_held_kind          <= '0;
      tag_held_line          <= '0;
      data_held              <= 1'b0;
      data_held_kind         <= '0;
      data_held_no_requester <= 1'b0;
      data_held_line         <= '0;
    end else begin
      if (tag_valid) begin
        tag_held      <= 1'b1;
        tag_held_kind <= tag_kind;
        tag_held_line <= tag_line;
      end else if (send_tag) begin
        tag_held <= 1'b0;
      end
      if (data_valid) begin
        data_held              <= 1'b1;
        data_held_kind         <= data_kind;
        data_held_no_requester <= data_no_requester;
        data_held_line         <= data_line;
      end else if (send_data) begin
        data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid        <= 1'b0;
      err_kind         <= '0;
      err_no_requester <= 1'b0;
      err_addr         <= '0;
    end else begin
      err_valid        <= send_tag || send_data;
      err_no_requester <= send_data && data_held_no_requester;
      if (send_tag) begin
        err_kind <= tag_held_kind;
        err_addr <= {tag_held_line, bank_index};
      end else if (send_data) begin
        err_kind <= data_held_kind;
        err_addr <= {data_held_line, bank_index};
      end
    end
  end

endmodule
