module rec_rebuild #(
  parameter int DELTA_SLOTS = 8,
  parameter int SLOT_BITS = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [7:0]                  message_valid,
  input  logic [7:0][2:0]             message_kind,
  input  logic [7:0][6:0]             message_index,
  input  logic [7:0][SLOT_BITS-1:0]   message_slot,
  input  logic [7:0][3:0]             message_flags,

  input  logic                        place_free,
  input  logic                        second_place_free,
  output logic                        reserve,

  output logic [3:0]                  bank_request,
  output logic [7:0]                  bank_address,
  input  logic                        result_valid,
  input  logic [114:0]                result_data,
  input  logic                        result_uncorrectable,

  output logic [3:0]                  slice_request,
  output logic                        request_pool,
  output logic [6:0]                  request_index,
  output logic [SLOT_BITS-1:0]        request_slot,
  output logic [113:0]                request_data,

  output logic [7:0]                  rebuilt_valid,
  output logic [7:0]                  rebuilt_from_zero,
  output logic [7:0][6:0]             rebuilt_index,
  input  logic [7:0]                  rebuilt_taken,

  output logic                        rebuild_waiting,
  output logic                        recovering,
  output logic [7:0][DELTA_SLOTS-1:0] slot_held
);

  localparam logic [2:0] KIND_SCRAPE  = 3'd0;
  localparam logic [2:0] KIND_UE      = 3'd2;
  localparam logic [2:0] KIND_REBUILT = 3'd4;

  logic [7:0][DELTA_SLOTS-1:0]      row_valid;
  logic [7:0][DELTA_SLOTS-1:0][6:0] row_index;
  logic [7:0][DELTA_SLOTS-1:0]      row_set;
  logic [7:0][DELTA_SLOTS-1:0]      row_clear;

  logic [7:0]                 pool_busy;
  logic [7:0]                 pool_done;
  logic [7:0][SLOT_BITS-1:0]  pool_slot;
  logic [7:0]                 pool_from_zero;
  logic [7:0][6:0]            pool_index;

  logic                       choosing;
  logic                       reading;
  logic [2:0]                 current_pool;
  logic [SLOT_BITS-1:0]       current_slot;
  logic [6:0]                 current_index;
  logic [2:0]                 pointer;

  logic [7:0]                 eligible;
  logic                       any_eligible;
  logic [7:0]                 in_flight;
  logic                       others_eligible;
  logic [2:0]                 pick_pool;
  logic [7:0][SLOT_BITS-1:0]  first_slot;
  logic [7:0][6:0]            first_index;
  logic [SLOT_BITS-1:0]       pick_slot;
  logic [6:0]                 pick_index;
  logic                       start;

  // pending rows
  for (genvar p = 0; p < 8; p++) begin : g_pool
    logic new_error;
    logic done;

    assign new_error = message_valid[p] & ((message_kind[p] == KIND_UE) | ((message_kind[p] == KIND_SCRAPE) & (&message_flags[p][2:0])));
    assign done = message_valid[p] & (message_kind[p] == KIND_REBUILT);

    for (genvar k = 0; k < DELTA_SLOTS; k++) begin : g_row
      logic       row_clock;
      logic [6:0] index;

      assign row_set[p][k] = new_error & (message_slot[p] == SLOT_BITS'(k));
      assign row_clear[p][k] = done & (message_slot[p] == SLOT_BITS'(k));

      always_ff @(posedge clk) begin
        if (reset)
          row_valid[p][k] <= 1'b0;
        else if (row_set[p][k])
          row_valid[p][k] <= 1'b1;
        else if (row_clear[p][k])
          row_valid[p][k] <= 1'b0;
      end

      clock_gate u_row_gate (
        .clk       (clk),
        .enable    (row_set[p][k]),
        .scan_en   (scan_en),
        .gated_clk (row_clock)
      );

      always_ff @(posedge row_clock)
        index <= message_index[p];

      assign row_index[p][k] = index;
    end

    // rebuild in flight, one per pool
    always_ff @(posedge clk) begin
      if (reset) begin
        pool_busy[p] <= 1'b0;
        pool_done[p] <= 1'b0;
      end else if (result_valid & reading & (current_pool == 3'(p))) begin
        pool_busy[p] <= 1'b1;
        pool_done[p] <= 1'b0;
      end else if (rebuilt_taken[p]) begin
        pool_busy[p] <= 1'b0;
        pool_done[p] <= 1'b0;
      end else if (done & pool_busy[p] & (message_slot[p] == pool_slot[p])) begin
        pool_done[p] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid & reading & (current_pool == 3'(p))) begin
        pool_slot[p] <= current_slot;
        pool_index[p] <= current_index;
        pool_from_zero[p] <= result_uncorrectable;
      end
    end

    assign eligible[p] = ~pool_busy[p] & (|row_valid[p]);
    assign rebuilt_valid[p] = pool_busy[p] & pool_done[p];
  end

  assign rebuilt_from_zero = pool_from_zero;
  assign rebuilt_index = pool_index;
  assign slot_held = row_valid;
  assign recovering = |row_valid;
  assign any_eligible = |eligible;

  // round robin over the pools
  always_comb begin
    pick_pool = pointer;
    for (int i = 7; i >= 0; i--)
      if (eligible[3'(pointer + 3'(i))])
        pick_pool = 3'(pointer + 3'(i));
  end

  // The slot of the chosen pool is picked in the following cycle. Every pool finds its first held slot
  // from its own rows, so the registered pool only selects among eight results.
  for (genvar p = 0; p < 8; p++) begin : g_first
    always_comb begin
      first_slot[p] = '0;
      for (int k = DELTA_SLOTS - 1; k >= 0; k--)
        if (row_valid[p][k])
          first_slot[p] = SLOT_BITS'(k);
    end

    assign first_index[p] = row_index[p][first_slot[p]];
  end

  assign pick_slot = first_slot[current_pool];
  assign pick_index = first_index[current_pool];

  // a place in the log is reserved before the snapshot read, from a register to keep the pick off the log
  assign start = ~choosing & ~reading & any_eligible & place_free;
  assign reserve = choosing;

  // A pool waits while it has a held slot, is not the one being rebuilt, and the log has no place for it.
  // The place count takes a reservation only after the pick cycle, so until then the rebuild being
  // started already owns one of the free places.
  assign in_flight = start ? 8'b1 << pick_pool : {7'b0, choosing | reading} << current_pool;
  assign others_eligible = |(eligible & ~in_flight);
  assign rebuild_waiting = others_eligible & ((start | choosing) ? ~second_place_free : ~place_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      choosing <= 1'b0;
      reading <= 1'b0;
      pointer <= '0;
    end else if (start) begin
      choosing <= 1'b1;
      pointer <= pick_pool + 3'd1;
    end else if (choosing) begin
      choosing <= 1'b0;
      reading <= 1'b1;
    end else if (result_valid) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      current_pool <= pick_pool;
  end

  always_ff @(posedge clk) begin
    if (choosing) begin
      current_slot <= pick_slot;
      current_index <= pick_index;
    end
  end

  // snapshot read
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign bank_request[s] = reading & (current_pool[2:1] == 2'(s));
    assign slice_request[s] = reading & result_valid & (current_pool[2:1] == 2'(s));
  end

  assign bank_address = {current_pool[0], current_index};

  // rebuild write, zero after a clear or for an uncorrectable snapshot word
  assign request_pool = current_pool[0];
  assign request_index = current_index;
  assign request_slot = current_slot;
  assign request_data = (result_data[114] | result_uncorrectable) ? '0 : result_data[113:0];

endmodule
