module slc #(
  parameter int DELTA_SLOTS = 16,
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 evt0_valid,
  input  logic [6:0]           evt0_index,
  input  logic [13:0]          evt0_length,
  input  logic                 evt1_valid,
  input  logic [6:0]           evt1_index,
  input  logic [13:0]          evt1_length,

  input  logic                 req_valid,
  input  logic [1:0]           req_op,
  input  logic                 req_pool,
  input  logic [6:0]           req_index,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic [113:0]         req_data,

  output logic                 ret0_valid,
  output logic [2:0]           ret0_kind,
  output logic [6:0]           ret0_index,
  output logic [SLOT_BITS-1:0] ret0_slot,
  output logic [3:0]           ret0_flags,
  output logic                 ret1_valid,
  output logic [2:0]           ret1_kind,
  output logic [6:0]           ret1_index,
  output logic [SLOT_BITS-1:0] ret1_slot,
  output logic [3:0]           ret1_flags,
  output logic [113:0]         ret_data,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic                      reset_sample;
  logic                      reset;
  logic [1:0]                p0_valid;
  logic [1:0][6:0]           p0_index;
  logic [1:0][13:0]          p0_length;
  logic [1:0]                scrape_waiting;
  logic [6:0]                scrape_index;
  logic                      scrape_clear;
  logic [1:0]                scrape_taken;
  logic [1:0]                inject_waiting;
  logic [6:0]                inject_index;
  logic [15:0]               inject_flips;
  logic [1:0]                inject_taken;
  logic [1:0]                rebuild_request;
  logic [SLOT_BITS-1:0]      rebuild_slot;
  logic [113:0]              rebuild_data;
  logic [1:0]                message_valid;
  logic [1:0][2:0]           message_kind;
  logic [1:0][6:0]           message_index;
  logic [1:0][SLOT_BITS-1:0] message_slot;
  logic [1:0][3:0]           message_flags;
  logic [1:0][113:0]         message_data;

  // reset, held released in test mode
  always_ff @(posedge clk)
    reset_sample <= rst_n;

  assign reset = !reset_sample && !test_mode;

  // P0 port registers. The valid bits are not reset, because the first event after a reset lands here on the edge that releases the slice.
  always_ff @(posedge clk) begin
    p0_valid[0] <= evt0_valid;
    p0_index[0] <= evt0_index;
    p0_length[0] <= evt0_length;
    p0_valid[1] <= evt1_valid;
    p0_index[1] <= evt1_index;
    p0_length[1] <= evt1_length;
  end

  slc_request #(
    .SLOT_BITS (SLOT_BITS)
  ) u_request (
    .clk             (clk),
    .reset           (reset),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_pool        (req_pool),
    .req_index       (req_index),
    .req_slot        (req_slot),
    .req_data        (req_data),
    .scrape_waiting  (scrape_waiting),
    .scrape_index    (scrape_index),
    .scrape_clear    (scrape_clear),
    .scrape_taken    (scrape_taken),
    .inject_waiting  (inject_waiting),
    .inject_index    (inject_index),
    .inject_flips    (inject_flips),
    .inject_taken    (inject_taken),
    .rebuild_request (rebuild_request),
    .rebuild_slot    (rebuild_slot),
    .rebuild_data    (rebuild_data)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pool
    slc_pool #(
      .DELTA_SLOTS (DELTA_SLOTS),
      .SLOT_BITS   (SLOT_BITS)
    ) u_pool (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .event_valid          (p0_valid[p]),
      .event_index          (p0_index[p]),
      .event_length         (p0_length[p]),
      .scrape_waiting       (scrape_waiting[p]),
      .scrape_index         (scrape_index),
      .scrape_clear         (scrape_clear),
      .scrape_taken         (scrape_taken[p]),
      .inject_waiting       (inject_waiting[p]),
      .inject_index         (inject_index),
      .inject_flips         (inject_flips),
      .inject_taken         (inject_taken[p]),
      .rebuild_request      (rebuild_request[p]),
      .rebuild_request_slot (rebuild_slot),
      .rebuild_request_data (rebuild_data),
      .message_valid        (message_valid[p]),
      .message_kind         (message_kind[p]),
      .message_index        (message_index[p]),
      .message_slot         (message_slot[p]),
      .message_flags        (message_flags[p]),
      .message_data         (message_data[p])
    );
  end

  slc_return #(
    .SLOT_BITS (SLOT_BITS)
  ) u_return (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .message_valid (message_valid),
    .message_kind  (message_kind),
    .message_index (message_index),
    .message_slot  (message_slot),
    .message_flags (message_flags),
    .message_data  (message_data),
    .ret0_valid    (ret0_valid),
    .ret0_kind     (ret0_kind),
    .ret0_index    (ret0_index),
    .ret0_slot     (ret0_slot),
    .ret0_flags    (ret0_flags),
    .ret1_valid    (ret1_valid),
    .ret1_kind     (ret1_kind),
    .ret1_index    (ret1_index),
    .ret1_slot     (ret1_slot),
    .ret1_flags    (ret1_flags),
    .ret_data      (ret_data)
  );

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
