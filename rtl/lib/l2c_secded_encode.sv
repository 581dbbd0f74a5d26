// ---------------------------------------------------------------
// l2c_secded_encode.sv  Hamming SEC-DED check bit generator
// ---------------------------------------------------------------

module l2c_secded_encode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Codeword position of data bit index: positions that are powers of two hold check bits.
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

  logic [HAMMING_BITS-1:0] hamming;

  always_comb begin
    hamming = '0;
    for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
      for (int data_index = 0; data_index < DATA_BITS; data_index++) begin
        if (((data_position(data_index) >> bit_index) & 1) == 1) begin
          hamming[bit_index] = hamming[bit_index] ^ data[data_index];
        end
      end
    end
  end

  // overall parity over data and Hamming bits
  assign check = {^{data, hamming}, hamming};

endmodule
