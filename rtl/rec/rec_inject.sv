module rec_inject (
  input  logic            clk,
  input  logic            reset,

  input  logic            start,
  input  logic [9:0]      counter,
  input  logic            target,
  input  logic [17:0]     bits,
  output logic            busy,

  output logic [3:0]      slice_request,
  output logic            request_pool,
  output logic [6:0]      request_index,
  output logic [17:0]     request_data,
  input  logic [3:0]      slice_grant,
  input  logic [7:0]      slice_done,

  output logic [3:0]      bank_request,
  output logic [7:0]      bank_address,
  output logic [127:0]    mask,
  input  logic [3:0]      bank_done
);

  logic        sent;
  logic        snapshot_target;
  logic [9:0]  target_counter;
  logic [17:0] target_bits;
  logic        done;

  assign done = snapshot_target ? |bank_done : sent & slice_done[target_counter[9:7]];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      sent <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      sent <= 1'b0;
    end else begin
      if (|(slice_request & slice_grant))
        sent <= 1'b1;
      if (busy & done)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      snapshot_target <= target;
      target_counter <= counter;
      target_bits <= bits;
    end
  end

  // counter memory target
  for (genvar s = 0; s < 4; s++) begin : g_request
    assign slice_request[s] = busy & ~snapshot_target & ~sent & (target_counter[9:8] == 2'(s));
    assign bank_request[s] = busy & snapshot_target & (target_counter[9:8] == 2'(s));
  end

  assign request_pool = target_counter[7];
  assign request_index = target_counter[6:0];
  assign request_data = target_bits;

  // snapshot target
  assign bank_address = target_counter[7:0];

  always_comb begin
    mask = '0;
    for (int j = 0; j < 128; j++)
      mask[j] = (target_bits[7] & (target_bits[6:0] == 7'(j))) ^ (target_bits[15] & (target_bits[14:8] == 7'(j)));
  end

endmodule
