module ecc_decode
  import ecc_pkg::*;
#(
  parameter int DATA_BITS = 57,
  parameter int CHECK_BITS = check_bits(DATA_BITS),
  parameter int WORD_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 single_error,
  output logic                 double_error
);

  logic [DATA_BITS-1:0]  stored;
  logic [CHECK_BITS-1:0] terms [DATA_BITS];
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  parity_error;

  assign stored = word[DATA_BITS-1:0];
  assign parity_error = ^word;

  for (genvar j = 0; j < DATA_BITS; j++) begin : g_bit
    localparam logic [CHECK_BITS-1:0] POSITION = CHECK_BITS'(data_position(j));
    assign terms[j] = POSITION & {CHECK_BITS{stored[j]}};
    assign flip[j] = syndrome == POSITION;
    assign data[j] = stored[j] ^ (parity_error & flip[j]);
  end

  always_comb begin
    syndrome = word[DATA_BITS +: CHECK_BITS];
    for (int j = 0; j < DATA_BITS; j++)
      syndrome ^= terms[j];
  end

  // an odd flip count whose syndrome names no bit of the word is three flips or more;
  // a zero or one-hot syndrome with odd parity is a flip of a check or parity bit
  assign single_error = parity_error & (((syndrome & (syndrome - 1'b1)) == '0) | (|flip));
  assign double_error = ((|syndrome) | parity_error) & ~single_error;

endmodule
