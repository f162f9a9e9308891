module ecc_encode
  import ecc_pkg::*;
#(
  parameter int DATA_BITS = 57,
  parameter int CHECK_BITS = check_bits(DATA_BITS),
  parameter int WORD_BITS = DATA_BITS + CHECK_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [CHECK_BITS-1:0] terms [DATA_BITS];
  logic [CHECK_BITS-1:0] check;
  logic                  parity;

  for (genvar j = 0; j < DATA_BITS; j++) begin : g_term
    localparam logic [CHECK_BITS-1:0] POSITION = CHECK_BITS'(data_position(j));
    assign terms[j] = POSITION & {CHECK_BITS{data[j]}};
  end

  always_comb begin
    check = '0;
    for (int j = 0; j < DATA_BITS; j++)
      check ^= terms[j];
  end

  assign parity = ^{check, data};
  assign word = {parity, check, data};

endmodule
