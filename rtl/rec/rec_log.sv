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

  logic [1:0]                port_rebuilt;
  logic [1:0][2:0]           port_rebuilt_pool;
  logic [1:0]                port_shared;
  logic [1:0][2:0]           port_position;
  logic [1:0][3:0]           port_source;
  logic [1:0][2:0]           shared_pointer;
  logic [1:0]                port_take;
  logic [1:0]                port_write;
  logic [1:0][2:0]           port_kind;
  logic [1:0][9:0]           port_counter;
  logic [1:0]                judged_lost;

  logic                      pop_taken;
  logic [6:0]                places_base;
  logic [4:0]                second_position;
  logic [SOURCES+1:0]        lost;
  logic [SOURCES+1:0]        lost_q;
  logic [3:0]                lost_count;
  logic [8:0]                overflow_sum;
  logic [7:0]                enabled;

  // port 0 takes lanes 0 to 3 and the bank record in turn
  function automatic logic [2:0] wrap5(logic [3:0] position);
    return (position >= 4'd5) ? 3'(position - 4'd5) : 3'(position);
  endfunction

  function automatic logic [3:0] port0_source(logic [2:0] position);
    return (position == 3'd4) ? 4'd8 : 4'(position);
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

  // drain ports: port 0 serves slices 0 and 1 and the bank, port 1 slices 2 and 3
  always_comb begin
    port_rebuilt = '0;
    port_rebuilt_pool = '0;
    for (int i = 3; i >= 0; i--) begin
      if (rebuilt_valid[i]) begin
        port_rebuilt[0] = 1'b1;
        port_rebuilt_pool[0] = 3'(i);
      end
      if (rebuilt_valid[i + 4]) begin
        port_rebuilt[1] = 1'b1;
        port_rebuilt_pool[1] = 3'(i + 4);
      end
    end
  end

  always_comb begin
    port_shared = '0;
    port_position = '0;
    for (int i = 4; i >= 0; i--) begin
      if (hold_valid[port0_source(wrap5(4'(shared_pointer[0]) + 4'(i)))]) begin
        port_shared[0] = 1'b1;
        port_position[0] = wrap5(4'(shared_pointer[0]) + 4'(i));
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (hold_valid[4 + 2'(shared_pointer[1] + 3'(i))]) begin
        port_shared[1] = 1'b1;
        port_position[1] = 3'(2'(shared_pointer[1] + 3'(i)));
      end
    end
    port_shared &= ~port_rebuilt;
  end

  assign port_source[0] = port0_source(port_position[0]);
  assign port_source[1] = 4'(4 + port_position[1]);

  // shared records never take the last eight places
  assign pop_taken = pop & (held != 6'd0);
  assign places_base = 7'(held) + 7'(reserved) - 7'(pop_taken) + 7'(reserve);
  assign port_take[0] = port_shared[0] & (places_base < SHARED_LIMIT);
  assign port_take[1] = port_shared[1] & ((places_base + 7'(port_take[0])) < SHARED_LIMIT);
  assign judged_lost = port_shared & ~port_take;
  assign port_write = port_rebuilt | port_take;

  for (genvar q = 0; q < 2; q++) begin : g_port
    assign port_kind[q] = port_rebuilt[q] ? (rebuilt_from_zero[port_rebuilt_pool[q]] ? 3'd4 : 3'd3) : hold_kind[port_source[q]];
    assign port_counter[q] = port_rebuilt[q] ? {port_rebuilt_pool[q], rebuilt_index[port_rebuilt_pool[q]]} : hold_counter[port_source[q]];
  end

  for (genvar i = 0; i < 8; i++) begin : g_taken
    assign rebuilt_taken[i] = port_rebuilt[i / 4] & (port_rebuilt_pool[i / 4] == 3'(i));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shared_pointer <= '0;
    end else begin
      if (port_shared[0])
        shared_pointer[0] <= wrap5(4'(port_position[0]) + 4'd1);
      if (port_shared[1])
        shared_pointer[1] <= 3'(2'(port_position[1] + 3'd1));
    end
  end

  // hold registers, one record per source
  for (genvar i = 0; i < SOURCES; i++) begin : g_hold
    assign hold_drained[i] = (port_shared[0] & (port_source[0] == 4'(i))) | (port_shared[1] & (port_source[1] == 4'(i)));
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
  assign second_position = tail + 5'(port_write[0]);

  for (genvar j = 0; j < 32; j++) begin : g_entry
    logic       write_first;
    logic       write_second;
    logic       entry_clock;
    logic [2:0] kind;
    logic [9:0] counter;

    assign write_first = port_write[0] & (tail == 5'(j));
    assign write_second = port_write[1] & (second_position == 5'(j));

    always_ff @(posedge clk) begin
      if (reset)
        entry_valid[j] <= 1'b0;
      else if (write_first | write_second)
        entry_valid[j] <= 1'b1;
      else if (pop_taken & (head == 5'(j)))
        entry_valid[j] <= 1'b0;
    end

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_first | write_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kind <= write_first ? port_kind[0] : port_kind[1];
      counter <= write_first ? port_counter[0] : port_counter[1];
    end

    assign entry_kind[j] = kind;
    assign entry_counter[j] = counter;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      held <= '0;
      reserved <= '0;
    end else begin
      head <= head + 5'(pop_taken);
      tail <= tail + 5'(port_write[0]) + 5'(port_write[1]);
      held <= held - 6'(pop_taken) + 6'(port_write[0]) + 6'(port_write[1]);
      reserved <= reserved + 6'(reserve) - 6'(port_rebuilt[0]) - 6'(port_rebuilt[1]);
    end
  end

  assign count = held;
  assign place_free = (7'(held) + 7'(reserved)) < 7'd32;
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
    for (int i = 0; i < SOURCES + 2; i++)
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
