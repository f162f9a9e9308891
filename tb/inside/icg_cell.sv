module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
