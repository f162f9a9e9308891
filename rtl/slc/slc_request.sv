module slc_request #(
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 req_valid,
  input  logic [1:0]           req_op,
  input  logic                 req_pool,
  input  logic [6:0]           req_index,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic [113:0]         req_data,

  output logic [1:0]           scrape_waiting,
  output logic [6:0]           scrape_index,
  output logic                 scrape_clear,
  input  logic [1:0]           scrape_taken,

  output logic [1:0]           inject_waiting,
  output logic [6:0]           inject_index,
  output logic [15:0]          inject_flips,
  input  logic [1:0]           inject_taken,

  output logic [1:0]           rebuild_request,
  output logic [SLOT_BITS-1:0] rebuild_slot,
  output logic [113:0]         rebuild_data
);

  localparam logic [1:0] OP_SCRAPE_CLEAR = 2'd1;
  localparam logic [1:0] OP_INJECT = 2'd2;
  localparam logic [1:0] OP_REBUILD = 2'd3;

  logic                 request_valid;
  logic [1:0]           request_op;
  logic                 request_pool;
  logic [6:0]           request_index;
  logic [SLOT_BITS-1:0] request_slot;
  logic [113:0]         request_data;
  logic                 scrape_request;
  logic                 inject_request;
  logic                 scrape_held;
  logic                 scrape_pool;
  logic                 inject_held;
  logic                 inject_pool;

  // port register
  always_ff @(posedge clk)
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= req_valid;

  always_ff @(posedge clk) begin
    request_op <= req_op;
    request_pool <= req_pool;
    request_index <= req_index;
    request_slot <= req_slot;
    request_data <= req_data;
  end

  assign scrape_request = request_valid && !request_op[1];
  assign inject_request = request_valid && request_op == OP_INJECT;

  // scrape
  always_ff @(posedge clk)
    if (reset)
      scrape_held <= 1'b0;
    else if (scrape_request)
      scrape_held <= 1'b1;
    else if (|scrape_taken)
      scrape_held <= 1'b0;

  always_ff @(posedge clk)
    if (scrape_request) begin
      scrape_pool <= request_pool;
      scrape_index <= request_index;
      scrape_clear <= request_op == OP_SCRAPE_CLEAR;
    end

  assign scrape_waiting[0] = scrape_held && !scrape_pool;
  assign scrape_waiting[1] = scrape_held && scrape_pool;

  // injection, the flips stay until the next request
  always_ff @(posedge clk)
    if (reset)
      inject_held <= 1'b0;
    else if (inject_request)
      inject_held <= 1'b1;
    else if (|inject_taken)
      inject_held <= 1'b0;

  always_ff @(posedge clk)
    if (inject_request) begin
      inject_pool <= request_pool;
      inject_index <= request_index;
      inject_flips <= {request_data[17:15], request_data[13:7], request_data[5:0]};
    end

  assign inject_waiting[0] = inject_held && !inject_pool;
  assign inject_waiting[1] = inject_held && inject_pool;

  // rebuild writes go straight to the pool slots
  assign rebuild_request[0] = request_valid && request_op == OP_REBUILD && !request_pool;
  assign rebuild_request[1] = request_valid && request_op == OP_REBUILD && request_pool;
  assign rebuild_slot = request_slot;
  assign rebuild_data = request_data;

endmodule
