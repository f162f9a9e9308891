module event_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [6:0]  in_index,
  input  logic [13:0] in_length,
  output logic        out_valid,
  output logic [6:0]  out_index,
  output logic [13:0] out_length
);

  logic        pin_valid;
  logic [6:0]  pin_index;
  logic [13:0] pin_length;

  // pin stage
  always_ff @(posedge clk) begin
    pin_valid <= in_valid & enable;
    pin_index <= in_index;
    pin_length <= in_length;
  end

  // slice stage
  always_ff @(posedge clk) begin
    out_valid <= pin_valid;
    out_index <= pin_index;
    out_length <= pin_length;
  end

endmodule
