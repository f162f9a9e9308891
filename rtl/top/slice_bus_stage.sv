module slice_bus_stage (
  input  logic         clk,
  input  logic         enable,

  input  logic         rec_req_valid,
  input  logic [1:0]   rec_req_op,
  input  logic         rec_req_pool,
  input  logic [6:0]   rec_req_index,
  input  logic [3:0]   rec_req_slot,
  input  logic [113:0] rec_req_data,
  output logic         slice_req_valid,
  output logic [1:0]   slice_req_op,
  output logic         slice_req_pool,
  output logic [6:0]   slice_req_index,
  output logic [3:0]   slice_req_slot,
  output logic [113:0] slice_req_data,

  input  logic         slice_ret0_valid,
  input  logic [2:0]   slice_ret0_kind,
  input  logic [6:0]   slice_ret0_index,
  input  logic [3:0]   slice_ret0_slot,
  input  logic [3:0]   slice_ret0_flags,
  input  logic         slice_ret1_valid,
  input  logic [2:0]   slice_ret1_kind,
  input  logic [6:0]   slice_ret1_index,
  input  logic [3:0]   slice_ret1_slot,
  input  logic [3:0]   slice_ret1_flags,
  input  logic [113:0] slice_ret_data,
  output logic         rec_ret0_valid,
  output logic [2:0]   rec_ret0_kind,
  output logic [6:0]   rec_ret0_index,
  output logic [3:0]   rec_ret0_slot,
  output logic [3:0]   rec_ret0_flags,
  output logic         rec_ret1_valid,
  output logic [2:0]   rec_ret1_kind,
  output logic [6:0]   rec_ret1_index,
  output logic [3:0]   rec_ret1_slot,
  output logic [3:0]   rec_ret1_flags,
  output logic [113:0] rec_ret_data
);

  // request to the slice
  always_ff @(posedge clk) begin
    slice_req_valid <= rec_req_valid & enable;
    slice_req_op <= rec_req_op;
    slice_req_pool <= rec_req_pool;
    slice_req_index <= rec_req_index;
    slice_req_slot <= rec_req_slot;
    slice_req_data <= rec_req_data;
  end

  // return to the rec
  always_ff @(posedge clk) begin
    rec_ret0_valid <= slice_ret0_valid & enable;
    rec_ret0_kind <= slice_ret0_kind;
    rec_ret0_index <= slice_ret0_index;
    rec_ret0_slot <= slice_ret0_slot;
    rec_ret0_flags <= slice_ret0_flags;
    rec_ret1_valid <= slice_ret1_valid & enable;
    rec_ret1_kind <= slice_ret1_kind;
    rec_ret1_index <= slice_ret1_index;
    rec_ret1_slot <= slice_ret1_slot;
    rec_ret1_flags <= slice_ret1_flags;
    rec_ret_data <= slice_ret_data;
  end

endmodule
