module slc_slots #(
  parameter int DELTA_SLOTS = 8,
  parameter int SLOT_BITS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [6:0]             lookup_index,
  output logic [DELTA_SLOTS-1:0] lookup_hit,

  input  logic [DELTA_SLOTS-1:0] read_select,
  output logic [56:0]            read_byte,
  output logic [56:0]            read_packet,

  output logic                   free_valid,
  output logic [SLOT_BITS-1:0]   free_slot,

  input  logic                   allocate,
  input  logic [SLOT_BITS-1:0]   allocate_slot,
  input  logic [6:0]             allocate_index,

  input  logic                   retire,
  input  logic [SLOT_BITS-1:0]   retire_slot,

  input  logic                   write,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [56:0]            write_byte,
  input  logic [56:0]            write_packet,

  input  logic                   rebuild_request,
  input  logic [SLOT_BITS-1:0]   rebuild_request_slot,
  input  logic [113:0]           rebuild_request_data,

  output logic                   rebuild_waiting,
  output logic [SLOT_BITS-1:0]   rebuild_slot,
  output logic [6:0]             rebuild_index,
  input  logic                   rebuild_taken,

  output logic [56:0]            addend_byte,
  output logic [56:0]            addend_packet
);

  logic [DELTA_SLOTS-1:0] held;
  logic [DELTA_SLOTS-1:0] pending;
  logic [DELTA_SLOTS-1:0] pending_next;
  logic [DELTA_SLOTS-1:0] rebuild_select;
  logic [DELTA_SLOTS-1:0] next_select;
  logic [SLOT_BITS-1:0]   next_slot;
  logic [6:0]             next_index;
  logic [6:0]             held_index [DELTA_SLOTS];
  logic [56:0]            delta_byte [DELTA_SLOTS];
  logic [56:0]            delta_packet [DELTA_SLOTS];
  logic                   value_clock;
  logic [113:0]           rebuild_value;

  // slot state
  for (genvar k = 0; k < DELTA_SLOTS; k++) begin : g_slot
    logic        delta_clock;
    logic [56:0] byte_delta;
    logic [56:0] packet_delta;

    always_ff @(posedge clk)
      if (reset)
        held[k] <= 1'b0;
      else if (allocate && allocate_slot == SLOT_BITS'(k))
        held[k] <= 1'b1;
      else if (retire && retire_slot == SLOT_BITS'(k))
        held[k] <= 1'b0;

    always_ff @(posedge clk)
      if (allocate && allocate_slot == SLOT_BITS'(k))
        held_index[k] <= allocate_index;

    assign pending_next[k] = (rebuild_request && rebuild_request_slot == SLOT_BITS'(k)) || (pending[k] && !(rebuild_taken && rebuild_select[k]));

    clock_gate u_delta_gate (
      .clk       (clk),
      .enable    (write && write_slot == SLOT_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (delta_clock)
    );

    always_ff @(posedge delta_clock) begin
      byte_delta <= write_byte;
      packet_delta <= write_packet;
    end

    assign delta_byte[k] = byte_delta;
    assign delta_packet[k] = packet_delta;
    assign lookup_hit[k] = held[k] && held_index[k] == lookup_index;
  end

  // delta read for the base select
  always_comb begin
    read_byte = '0;
    read_packet = '0;
    for (int k = 0; k < DELTA_SLOTS; k++) begin
      read_byte |= delta_byte[k] & {57{read_select[k]}};
      read_packet |= delta_packet[k] & {57{read_select[k]}};
    end
  end

  // lowest free slot
  always_comb begin
    free_valid = 1'b0;
    free_slot = '0;
    for (int k = DELTA_SLOTS - 1; k >= 0; k--)
      if (!held[k]) begin
        free_valid = 1'b1;
        free_slot = SLOT_BITS'(k);
      end
  end

  // next rebuild, registered to keep the slot search out of the read address path
  always_comb begin
    next_select = '0;
    next_slot = '0;
    for (int k = DELTA_SLOTS - 1; k >= 0; k--)
      if (pending_next[k]) begin
        next_select = '0;
        next_select[k] = 1'b1;
        next_slot = SLOT_BITS'(k);
      end
  end

  always_comb begin
    next_index = '0;
    for (int k = 0; k < DELTA_SLOTS; k++)
      next_index |= held_index[k] & {7{next_select[k]}};
  end

  always_ff @(posedge clk)
    if (reset) begin
      pending <= '0;
      rebuild_waiting <= 1'b0;
    end else begin
      pending <= pending_next;
      rebuild_waiting <= |pending_next;
    end

  always_ff @(posedge clk) begin
    rebuild_select <= next_select;
    rebuild_slot <= next_slot;
    rebuild_index <= next_index;
  end

  // rebuild value, one per pool because the REC keeps one rebuild write outstanding a pool
  clock_gate u_value_gate (
    .clk       (clk),
    .enable    (rebuild_request),
    .scan_en   (scan_en),
    .gated_clk (value_clock)
  );

  always_ff @(posedge value_clock)
    rebuild_value <= rebuild_request_data;

  assign addend_byte = rebuild_value[56:0];
  assign addend_packet = rebuild_value[113:57];

endmodule
