module rec_log (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [7:0]       message_valid,
  input  logic [7:0][2:0]  message_kind,
  input  logic [7:0][6:0]  message_index,
  input  logic [7:0][3:0]  message_flags,
  input  logic             snapshot_error,
  input  logic [9:0]       snapshot_counter,

  input  logic [7:0]       rebuilt_valid,
  input  logic [7:0]       rebuilt_from_zero,
  input  logic [7:0][6:0]  rebuilt_index,
  output logic [7:0]       rebuilt_taken,

  input  logic             reserve,
  output logic             place_free,

  input  logic             pop,
  input  logic             overflow_clear,
  input  logic [5:1]       irq_enable,

  output logic [5:0]       count,
  output logic [7:0]       overflow_count,
  output logic             head_valid,
  output logic [2:0]       head_kind,
  output logic [9:0]       head_counter,
  output logic             overflow_event,
  output logic             irq_pending
);

  localparam int SOURCES = 9;
  localparam logic [6:0] SHARED_LIMIT = 7'd24;

  localparam logic [2:0] KIND_SCRAPE = 3'd0;
  localparam logic [2:0] KIND_CE     = 3'd1;
  localparam logic [2:0] KIND_NOSLOT = 3'd3;

  // record sources: eight lanes and the snapshot bank
  logic [SOURCES-1:0]        record_valid;
  logic [SOURCES-1:0][2:0]   record_kind;
  logic [SOURCES-1:0][9:0]   record_counter;

  logic [SOURCES-1:0]        hold_valid;
  logic [SOURCES-1:0][2:0]   hold_kind;
  logic [SOURCES-1:0][9:0]   hold_counter;
  logic [SOURCES-1:0]        hold_drained;
  logic [SOURCES-1:0]        hold_load;
  logic [SOURCES-1:0]        hold_lost;

  logic [31:0]               entry_valid;
  logic [31:0][2:0]          entry_kind;
  logic [31:0][9:0]          entry_counter;
  logic [4:0]                head;
  logic [4:0]                tail;
  logic [5:0]                held;
  logic [5:0]                reserved;
  logic [2:0]                written;
  logic [2:0]                rebuilt_written;

  logic [3:0]                port_rebuilt;
  logic [3:0][2:0]           port_rebuilt_pool;
  logic [3:0]                port_shared;
  logic [3:0][1:0]           port_position;
  logic [3:0][3:0]           port_source;
  logic [3:0][1:0]           shared_pointer;
  logic [3:0][2:0]           port_candidates;
  logic [3:0]                port_take;
  logic [3:0]                port_write;
  logic [3:0][2:0]           port_kind;
  logic [3:0][9:0]           port_counter;
  logic [3:0]                judged_lost;
  logic [3:0][4:0]           port_slot;

  logic                      pop_taken;
  logic [6:0]                shared_limit;
  logic [5:0]                places;
  logic [2:0]                taken;
  logic [SOURCES+3:0]        lost;
  logic [SOURCES+3:0]        lost_q;
  logic [3:0]                lost_count;
  logic [8:0]                overflow_sum;
  logic [7:0]                enabled;

  function automatic logic [1:0] wrap3(logic [2:0] position);
    return (position >= 3'd3) ? 2'(position - 3'd3) : 2'(position);
  endfunction

  // lane records
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic noslot;
    logic corrected;

    assign noslot = (message_kind[l] == KIND_NOSLOT) | ((message_kind[l] == KIND_SCRAPE) & message_flags[l][0] & ~message_flags[l][2]);
    assign corrected = (message_kind[l] == KIND_CE) | ((message_kind[l] == KIND_SCRAPE) & message_flags[l][3]);
    assign record_valid[l] = message_valid[l] & (noslot | corrected);
    assign record_kind[l] = noslot ? 3'd2 : 3'd1;
    assign record_counter[l] = {3'(l), message_index[l]};
  end

  assign record_valid[8] = snapshot_error;
  assign record_kind[8] = 3'd5;
  assign record_counter[8] = snapshot_counter;

  // drain ports, one per slice: its rebuilt records first, then its two lanes and a bank record in turn
  for (genvar q = 0; q < 4; q++) begin : g_port
    assign port_rebuilt[q] = rebuilt_valid[2*q] | rebuilt_valid[2*q+1];
    assign port_rebuilt_pool[q] = rebuilt_valid[2*q] ? 3'(2*q) : 3'(2*q+1);
    assign port_candidates[q] = {hold_valid[8] & (hold_counter[8][9:8] == 2'(q)), hold_valid[2*q+1], hold_valid[2*q]};

    always_comb begin
      port_shared[q] = 1'b0;
      port_position[q] = '0;
      for (int i = 2; i >= 0; i--) begin
        if (port_candidates[q][wrap3(3'(shared_pointer[q]) + 3'(i))]) begin
          port_shared[q] = ~port_rebuilt[q];
          port_position[q] = wrap3(3'(shared_pointer[q]) + 3'(i));
        end
      end
    end

    assign port_source[q] = (port_position[q] == 2'd2) ? 4'd8 : 4'(2*q + 32'(port_position[q]));
    assign port_kind[q] = port_rebuilt[q] ? (rebuilt_from_zero[port_rebuilt_pool[q]] ? 3'd4 : 3'd3) : hold_kind[port_source[q]];
    assign port_counter[q] = port_rebuilt[q] ? {port_rebuilt_pool[q], rebuilt_index[port_rebuilt_pool[q]]} : hold_counter[port_source[q]];

    always_ff @(posedge clk) begin
      if (reset)
        shared_pointer[q] <= '0;
      else if (port_shared[q])
        shared_pointer[q] <= wrap3(3'(port_position[q]) + 3'd1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_taken
    assign rebuilt_taken[i] = port_rebuilt[i / 2] & (port_rebuilt_pool[i / 2] == 3'(i));
  end

  // shared records never take the last eight places. They are judged on the records held, which is safe
  // because at most eight places are reserved, one for each pool.
  assign pop_taken = pop & (held != 6'd0);
  assign shared_limit = pop_taken ? SHARED_LIMIT + 7'd1 : SHARED_LIMIT;

  always_comb begin
    logic [2:0] ahead;
    logic [4:0] slot;
    ahead = '0;
    slot = tail;
    for (int q = 0; q < 4; q++) begin
      port_take[q] = port_shared[q] & ((7'(held) + 7'(ahead)) < shared_limit);
      ahead = ahead + 3'(port_shared[q]);
      port_write[q] = port_rebuilt[q] | port_take[q];
      port_slot[q] = slot;
      slot = slot + 5'(port_write[q]);
    end
  end

  assign judged_lost = port_shared & ~port_take;

  // hold registers, one record per source
  for (genvar i = 0; i < SOURCES; i++) begin : g_hold
    always_comb begin
      hold_drained[i] = 1'b0;
      for (int q = 0; q < 4; q++)
        hold_drained[i] |= port_shared[q] & (port_source[q] == 4'(i));
    end
    assign hold_load[i] = record_valid[i] & (~hold_valid[i] | hold_drained[i]);
    assign hold_lost[i] = record_valid[i] & hold_valid[i] & ~hold_drained[i];

    always_ff @(posedge clk) begin
      if (reset)
        hold_valid[i] <= 1'b0;
      else if (hold_load[i])
        hold_valid[i] <= 1'b1;
      else if (hold_drained[i])
        hold_valid[i] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (hold_load[i]) begin
        hold_kind[i] <= record_kind[i];
        hold_counter[i] <= record_counter[i];
      end
    end
  end

  // log entries
  for (genvar j = 0; j < 32; j++) begin : g_entry
    logic [3:0] write_here;
    logic       entry_clock;
    logic [2:0] kind;
    logic [9:0] counter;
    logic [2:0] kind_next;
    logic [9:0] counter_next;

    for (genvar q = 0; q < 4; q++) begin : g_write
      assign write_here[q] = port_write[q] & (port_slot[q] == 5'(j));
    end

    always_comb begin
      kind_next = '0;
      counter_next = '0;
      for (int q = 0; q < 4; q++) begin
        kind_next |= port_kind[q] & {3{write_here[q]}};
        counter_next |= port_counter[q] & {10{write_here[q]}};
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        entry_valid[j] <= 1'b0;
      else if (|write_here)
        entry_valid[j] <= 1'b1;
      else if (pop_taken & (head == 5'(j)))
        entry_valid[j] <= 1'b0;
    end

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (|write_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kind <= kind_next;
      counter <= counter_next;
    end

    assign entry_kind[j] = kind;
    assign entry_counter[j] = counter;
  end

  always_comb begin
    written = '0;
    rebuilt_written = '0;
    taken = '0;
    for (int q = 0; q < 4; q++) begin
      written += 3'(port_write[q]);
      rebuilt_written += 3'(port_rebuilt[q]);
      taken += 3'(port_take[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      held <= '0;
      reserved <= '0;
      places <= '0;
    end else begin
      head <= head + 5'(pop_taken);
      tail <= tail + 5'(written);
      held <= held - 6'(pop_taken) + 6'(written);
      reserved <= reserved + 6'(reserve) - 6'(rebuilt_written);
      places <= places + 6'(reserve) + 6'(taken) - 6'(pop_taken);
    end
  end

  assign count = held;
  assign place_free = places < 6'd32;
  assign head_valid = held != 6'd0;
  assign head_kind = entry_kind[head];
  assign head_counter = entry_counter[head];

  // overflow count, one cycle behind the losses
  assign lost = {judged_lost, hold_lost};

  always_ff @(posedge clk) begin
    if (reset)
      lost_q <= '0;
    else
      lost_q <= lost;
  end

  always_comb begin
    lost_count = '0;
    for (int i = 0; i < SOURCES + 4; i++)
      lost_count += 4'(lost_q[i]);
  end

  assign overflow_sum = (overflow_clear ? 9'd0 : 9'(overflow_count)) + 9'(lost_count);

  always_ff @(posedge clk) begin
    if (reset)
      overflow_count <= '0;
    else if (overflow_sum[8])
      overflow_count <= 8'hFF;
    else
      overflow_count <= overflow_sum[7:0];
  end

  assign overflow_event = |lost_q;

  // interrupt
  assign enabled = {2'b00, irq_enable, 1'b0};

  always_comb begin
    irq_pending = overflow_count != 8'd0;
    for (int j = 0; j < 32; j++)
      irq_pending |= entry_valid[j] & enabled[entry_kind[j]];
  end

endmodule
