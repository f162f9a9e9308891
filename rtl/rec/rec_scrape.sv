module rec_scrape #(
  parameter int SLICE = 0,
  parameter int DELTA_SLOTS = 8,
  parameter int SLOT_BITS = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        start,
  input  logic [9:0]                  first,
  input  logic [9:0]                  last,

  input  logic                        sweep_done,
  input  logic                        bank_locked,
  input  logic                        bank_read_pending,

  output logic                        request,
  output logic                        request_pool,
  output logic [6:0]                  request_index,
  input  logic                        grant,

  input  logic [1:0]                  answer_valid,
  input  logic [1:0][3:0]             answer_flags,
  input  logic [1:0][SLOT_BITS-1:0]   answer_slot,
  input  logic [1:0][DELTA_SLOTS-1:0] slot_held,

  output logic                        write,
  output logic [7:0]                  write_address,
  output logic                        outstanding,
  output logic                        active,
  output logic                        busy
);

  localparam logic [9:0] BASE = 10'(256 * SLICE);
  localparam logic [9:0] TOP = 10'(256 * SLICE + 255);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    HOLD
  } state_t;

  state_t                state;
  logic [7:0]            pointer;
  logic [7:0]            last_address;
  logic                  hold_on_slot;
  logic [SLOT_BITS-1:0]  hold_slot;

  logic [9:0]            low;
  logic [9:0]            high;
  logic                  answer;
  logic [3:0]            flags;
  logic                  recovering;
  logic                  slot_valid;
  logic [DELTA_SLOTS-1:0] pool_slots;
  logic                  slot_free;
  logic                  pool_free;
  logic                  release_hold;

  // part of the range in this slice
  assign low = (first > BASE) ? first : BASE;
  assign high = (last < TOP) ? last : TOP;

  // answer of the outstanding scrape
  assign answer = (state == WAIT) & answer_valid[pointer[7]];
  assign flags = answer_flags[pointer[7]];
  assign recovering = flags[0];
  assign slot_valid = flags[2];

  assign write = answer & ~recovering;
  assign write_address = pointer;

  // retry condition after a recovering answer
  assign pool_slots = slot_held[pointer[7]];
  assign pool_free = ~&pool_slots;

  always_comb begin
    slot_free = 1'b1;
    for (int k = 0; k < DELTA_SLOTS; k++)
      if (hold_slot == SLOT_BITS'(k))
        slot_free = ~pool_slots[k];
  end

  assign release_hold = hold_on_slot ? slot_free : pool_free;

  assign request = (state == ISSUE) & sweep_done & ~bank_locked & ~bank_read_pending;
  assign request_pool = pointer[7];
  assign request_index = pointer[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start & (low <= high))
            state <= ISSUE;
        end
        ISSUE: begin
          if (request & grant)
            state <= WAIT;
        end
        WAIT: begin
          if (answer & recovering)
            state <= HOLD;
          else if (answer & (pointer == last_address))
            state <= IDLE;
          else if (answer)
            state <= ISSUE;
        end
        HOLD: begin
          if (release_hold)
            state <= ISSUE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & start) begin
      pointer <= low[7:0];
      last_address <= high[7:0];
    end else if (write) begin
      pointer <= pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer & recovering) begin
      hold_on_slot <= slot_valid;
      hold_slot <= answer_slot[pointer[7]];
    end
  end

  assign outstanding = state == WAIT;
  assign active = (state == ISSUE) | (state == WAIT);
  assign busy = state != IDLE;

endmodule
