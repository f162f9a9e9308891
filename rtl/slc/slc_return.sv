module slc_return #(
  parameter int SLOT_BITS = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [1:0]                message_valid,
  input  logic [1:0][2:0]           message_kind,
  input  logic [1:0][6:0]           message_index,
  input  logic [1:0][SLOT_BITS-1:0] message_slot,
  input  logic [1:0][3:0]           message_flags,
  input  logic [1:0][113:0]         message_data,

  output logic                      ret0_valid,
  output logic [2:0]                ret0_kind,
  output logic [6:0]                ret0_index,
  output logic [SLOT_BITS-1:0]      ret0_slot,
  output logic [3:0]                ret0_flags,
  output logic                      ret1_valid,
  output logic [2:0]                ret1_kind,
  output logic [6:0]                ret1_index,
  output logic [SLOT_BITS-1:0]      ret1_slot,
  output logic [3:0]                ret1_flags,
  output logic [113:0]              ret_data
);

  localparam logic [2:0] KIND_SCRAPE = 3'd0;

  logic [1:0] answer;
  logic       data_clock;

  // one lane per pool, fields held at zero between messages
  always_ff @(posedge clk)
    if (reset) begin
      ret0_valid <= 1'b0;
      ret1_valid <= 1'b0;
    end else begin
      ret0_valid <= message_valid[0];
      ret1_valid <= message_valid[1];
    end

  always_ff @(posedge clk) begin
    ret0_kind <= message_kind[0] & {3{message_valid[0]}};
    ret0_index <= message_index[0] & {7{message_valid[0]}};
    ret0_slot <= message_slot[0] & {SLOT_BITS{message_valid[0]}};
    ret0_flags <= message_flags[0] & {4{message_valid[0]}};
    ret1_kind <= message_kind[1] & {3{message_valid[1]}};
    ret1_index <= message_index[1] & {7{message_valid[1]}};
    ret1_slot <= message_slot[1] & {SLOT_BITS{message_valid[1]}};
    ret1_flags <= message_flags[1] & {4{message_valid[1]}};
  end

  // shared scrape data, one scrape at a time per slice
  assign answer[0] = message_valid[0] && message_kind[0] == KIND_SCRAPE;
  assign answer[1] = message_valid[1] && message_kind[1] == KIND_SCRAPE;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (|answer),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock)
    ret_data <= answer[0] ? message_data[0] : message_data[1];

endmodule
