module rec_slice_port #(
  parameter int SLOT_BITS = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  output logic                       req_valid,
  output logic [1:0]                 req_op,
  output logic                       req_pool,
  output logic [6:0]                 req_index,
  output logic [SLOT_BITS-1:0]       req_slot,
  output logic [113:0]               req_data,
  input  logic                       ret0_valid,
  input  logic [2:0]                 ret0_kind,
  input  logic [6:0]                 ret0_index,
  input  logic [SLOT_BITS-1:0]       ret0_slot,
  input  logic [3:0]                 ret0_flags,
  input  logic                       ret1_valid,
  input  logic [2:0]                 ret1_kind,
  input  logic [6:0]                 ret1_index,
  input  logic [SLOT_BITS-1:0]       ret1_slot,
  input  logic [3:0]                 ret1_flags,
  input  logic [113:0]               ret_data,

  output logic [1:0]                 message_valid,
  output logic [1:0][2:0]            message_kind,
  output logic [1:0][6:0]            message_index,
  output logic [1:0][SLOT_BITS-1:0]  message_slot,
  output logic [1:0][3:0]            message_flags,
  output logic [113:0]               message_data,

  input  logic                       rebuild_request,
  input  logic                       rebuild_pool,
  input  logic [6:0]                 rebuild_index,
  input  logic [SLOT_BITS-1:0]       rebuild_slot,
  input  logic [113:0]               rebuild_data,
  input  logic                       inject_request,
  input  logic                       inject_pool,
  input  logic [6:0]                 inject_index,
  input  logic [17:0]                inject_data,
  output logic                       inject_grant,
  input  logic                       scrape_request,
  input  logic                       scrape_clear,
  input  logic                       scrape_pool,
  input  logic [6:0]                 scrape_index,
  output logic                       scrape_grant
);

  logic                 issue;
  logic [1:0]           issue_op;
  logic                 issue_pool;
  logic [6:0]           issue_index;
  logic [113:0]         issue_data;
  logic                 request_clock;

  // return bus
  always_ff @(posedge clk) begin
    if (reset)
      message_valid <= '0;
    else
      message_valid <= {ret1_valid, ret0_valid};
  end

  always_ff @(posedge clk) begin
    message_kind <= {ret1_kind, ret0_kind};
    message_index <= {ret1_index, ret0_index};
    message_slot <= {ret1_slot, ret0_slot};
    message_flags <= {ret1_flags, ret0_flags};
    message_data <= ret_data;
  end

  // request bus: rebuild, then injection, then scrape
  assign inject_grant = inject_request & ~rebuild_request;
  assign scrape_grant = scrape_request & ~rebuild_request & ~inject_request;
  assign issue = rebuild_request | inject_request | scrape_request;

  always_comb begin
    if (rebuild_request) begin
      issue_op = 2'd3;
      issue_pool = rebuild_pool;
      issue_index = rebuild_index;
      issue_data = rebuild_data;
    end else if (inject_request) begin
      issue_op = 2'd2;
      issue_pool = inject_pool;
      issue_index = inject_index;
      issue_data = {96'b0, inject_data};
    end else begin
      issue_op = {1'b0, scrape_clear};
      issue_pool = scrape_pool;
      issue_index = scrape_index;
      issue_data = {96'b0, inject_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      req_valid <= 1'b0;
    else
      req_valid <= issue;
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_op <= issue_op;
    req_pool <= issue_pool;
    req_index <= issue_index;
    req_slot <= rebuild_slot;
    req_data <= issue_data;
  end

endmodule
