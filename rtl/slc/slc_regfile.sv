module slc_regfile (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_word,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_word
);

  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

  // read register beside the macro pins
  always_ff @(posedge clk)
    read_word <= macro_data;

endmodule
