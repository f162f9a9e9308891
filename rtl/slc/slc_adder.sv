module slc_adder #(
  parameter int WIDTH = 57
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // the carry levels are kept so that logic optimization cannot fold the tree back into a ripple chain
  (* keep *)
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign carry_generate[0] = a & b;
  assign carry_propagate[0] = a ^ b;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i-SPAN]);
        assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i-SPAN];
      end else begin : g_pass
        assign carry_generate[level+1][i] = carry_generate[level][i];
        assign carry_propagate[level+1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
