// ---------------------------------------------------------------
// l2c_secded_decode.sv  Hamming SEC-DED checker and corrector
// ---------------------------------------------------------------

module l2c_secded_decode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  function automatic int data_position(int index);
    int position;
    int seen;
    position = 0;
    seen = -1;
    while (seen < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        seen = seen + 1;
      end
    end
    return position;
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;

  always_comb begin
    syndrome = check[HAMMING_BITS-1:0];
    for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
      for (int data_index = 0; data_index < DATA_BITS; data_index++) begin
        if (((data_position(data_index) >> bit_index) & 1) == 1) begin
          syndrome[bit_index] = syndrome[bit_index] ^ data[data_index];
        end
      end
    end
  end

  assign parity_error = ^{data, check};

  // A syndrome with even overall parity is two flipped bits.
  assign single_error = parity_error;
  assign double_error = !parity_error && (syndrome != '0);

  always_comb begin
    for (int data_index = 0; data_index < DATA_BITS; data_index++) begin
      corrected[data_index] = data[data_index] ^ (parity_error && (syndrome == HAMMING_BITS'(data_position(data_index))));
    end
  end

endmodule
