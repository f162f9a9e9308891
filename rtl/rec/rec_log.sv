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
  output logic             second_place_free,

  input  logic             read_record,
  input  logic             commit,
  input  logic             cancel,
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
  localparam int PORTS = SOURCES + 1;
  localparam logic [5:0] SHARED_LIMIT = 6'd24;

  localparam logic [2:0] KIND_SCRAPE = 3'd0;
  localparam logic [2:0] KIND_CE     = 3'd1;
  localparam logic [2:0] KIND_NOSLOT = 3'd3;

  // record sources: eight lanes and the snapshot bank
  logic [SOURCES-1:0]        record_valid;
  logic [SOURCES-1:0][2:0]   record_kind;
  logic [SOURCES-1:0][9:0]   record_counter;
  logic [SOURCES-1:0][3:0]   record_offset;
  logic [3:0]                record_total;
  logic                      rebuilt_offer;
  logic [2:0]                rebuilt_pool;

  // arrival registers, written into the log in the next cycle
  logic [SOURCES-1:0]        arrived_valid;
  logic [SOURCES-1:0][2:0]   arrived_kind;
  logic [SOURCES-1:0][9:0]   arrived_counter;
  logic [SOURCES-1:0][3:0]   arrived_offset;
  logic [3:0]                arrived_total;
  logic                      arrived_rebuilt;
  logic [2:0]                arrived_rebuilt_kind;
  logic [9:0]                arrived_rebuilt_counter;

  logic [31:0]               entry_valid;
  logic [31:0][2:0]          entry_kind;
  logic [31:0][9:0]          entry_counter;
  logic [4:0]                head;
  logic [4:0]                tail;
  logic [5:0]                held;
  logic [5:0]                places;
  logic [4:0]                read_head;
  logic [5:0]                unread;
  logic [1:0]                pending;
  logic                      commit_arrived;
  logic                      commit_seen;
  logic                      cancel_arrived;
  logic                      take_ok;

  logic                      pop_taken;
  logic [5:0]                room;
  logic [5:0]                room_after_pop;
  logic [5:0]                limit;
  logic [5:0]                limit_after_pop;
  logic [SOURCES-1:0]        take;
  logic [3:0]                taken;
  logic [4:0]                written;
  logic [PORTS-1:0]          port_valid;
  logic [PORTS-1:0]          port_write;
  logic [PORTS-1:0][4:0]     port_slot;
  logic [PORTS-1:0][2:0]     port_kind;
  logic [PORTS-1:0][9:0]     port_counter;
  logic [15:0][2:0]          column_kind;
  logic [15:0][9:0]          column_counter;

  logic [SOURCES-1:0]        lost;
  logic [SOURCES-1:0]        lost_q;
  logic [3:0]                lost_count;
  logic [8:0]                overflow_sum;
  logic [7:0]                enabled;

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

  // records of the same cycle ahead of each source, a rebuilt record first
  always_comb begin
    logic [3:0] ahead;
    ahead = '0;
    for (int i = 0; i < SOURCES; i++) begin
      record_offset[i] = ahead + 4'(rebuilt_offer);
      ahead = ahead + 4'(record_valid[i]);
    end
    record_total = ahead;
  end

  always_ff @(posedge clk) begin
    if (reset)
      arrived_valid <= '0;
    else
      arrived_valid <= record_valid;
  end

  always_ff @(posedge clk) begin
    arrived_offset <= record_offset;
    arrived_total <= record_total;
  end

  for (genvar i = 0; i < SOURCES; i++) begin : g_arrival
    always_ff @(posedge clk) begin
      if (record_valid[i]) begin
        arrived_kind[i] <= record_kind[i];
        arrived_counter[i] <= record_counter[i];
      end
    end
  end

  // one rebuilt record per cycle, lowest pool first
  always_comb begin
    rebuilt_pool = '0;
    for (int i = 7; i >= 0; i--)
      if (rebuilt_valid[i])
        rebuilt_pool = 3'(i);
  end

  assign rebuilt_offer = |rebuilt_valid;

  for (genvar i = 0; i < 8; i++) begin : g_taken
    assign rebuilt_taken[i] = rebuilt_offer & (rebuilt_pool == 3'(i));
  end

  always_ff @(posedge clk) begin
    if (reset)
      arrived_rebuilt <= 1'b0;
    else
      arrived_rebuilt <= rebuilt_offer;
  end

  always_ff @(posedge clk) begin
    if (rebuilt_offer) begin
      arrived_rebuilt_kind <= rebuilt_from_zero[rebuilt_pool] ? 3'd4 : 3'd3;
      arrived_rebuilt_counter <= {rebuilt_pool, rebuilt_index[rebuilt_pool]};
    end
  end

  // A read takes the oldest unread record, which stays in the log, pending, until the master
  // has taken its answer (commit). An axi reset discards the answers on their way, so it
  // returns every pending record to the unread ones. The commit comes from aclk and lasts two
  // clk cycles, and two commits are at least two aclk cycles apart. The commit and the cancel
  // each land in a clk register before any logic reads them, so that the hold delay their
  // crossing needs stays off the log's update paths; both land together, which keeps their
  // order. A read executes at least four clk cycles after an axi reset ends, so the cancel's
  // extra cycle never meets a read.
  always_ff @(posedge clk) begin
    commit_arrived <= commit;
    commit_seen <= commit_arrived;
    cancel_arrived <= cancel;
  end

  assign pop_taken = commit_arrived & ~commit_seen & (pending != 2'd0);
  assign take_ok = read_record & (unread != 6'd0);

  // shared records never take the last eight places. They are judged on the records held, which is safe
  // because at most eight places are reserved, one for each pool.
  assign room = (held < SHARED_LIMIT) ? SHARED_LIMIT - held : 6'd0;
  assign room_after_pop = (held < SHARED_LIMIT + 6'd1) ? SHARED_LIMIT + 6'd1 - held : 6'd0;

  // The records taken are the first ones of the cycle, so each lands at the tail plus the records ahead of it.
  assign limit = room + 6'(arrived_rebuilt);
  assign limit_after_pop = room_after_pop + 6'(arrived_rebuilt);

  for (genvar i = 0; i < SOURCES; i++) begin : g_take
    assign take[i] = arrived_valid[i] & (pop_taken ? (6'(arrived_offset[i]) < limit_after_pop) : (6'(arrived_offset[i]) < limit));
  end

  always_comb begin
    if (pop_taken)
      taken = (6'(arrived_total) < room_after_pop) ? arrived_total : 4'(room_after_pop);
    else
      taken = (6'(arrived_total) < room) ? arrived_total : 4'(room);
  end

  assign port_valid = {arrived_valid, arrived_rebuilt};
  assign port_write = {take, arrived_rebuilt};
  assign port_kind[0] = arrived_rebuilt_kind;
  assign port_counter[0] = arrived_rebuilt_counter;
  assign port_slot[0] = tail;

  for (genvar i = 0; i < SOURCES; i++) begin : g_port
    assign port_kind[i+1] = arrived_kind[i];
    assign port_counter[i+1] = arrived_counter[i];
    assign port_slot[i+1] = tail + 5'(arrived_offset[i]);
  end

  // The records of a cycle sit at ten or fewer consecutive places, so entries j and j + 16 share one select,
  // and the data is steered by the arrivals alone. Only the entry enables wait for the judgement.
  for (genvar c = 0; c < 16; c++) begin : g_column
    logic [PORTS-1:0] select;

    for (genvar p = 0; p < PORTS; p++) begin : g_select
      assign select[p] = port_valid[p] & (port_slot[p][3:0] == 4'(c));
    end

    always_comb begin
      column_kind[c] = '0;
      column_counter[c] = '0;
      for (int p = 0; p < PORTS; p++) begin
        column_kind[c] |= port_kind[p] & {3{select[p]}};
        column_counter[c] |= port_counter[p] & {10{select[p]}};
      end
    end
  end

  // log entries
  for (genvar j = 0; j < 32; j++) begin : g_entry
    logic [PORTS-1:0] write_here;
    logic             entry_clock;
    logic [2:0]       kind;
    logic [9:0]       counter;

    for (genvar p = 0; p < PORTS; p++) begin : g_write
      assign write_here[p] = port_write[p] & (port_slot[p] == 5'(j));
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
      kind <= column_kind[j % 16];
      counter <= column_counter[j % 16];
    end

    assign entry_kind[j] = kind;
    assign entry_counter[j] = counter;
  end

  assign written = 5'(taken) + 5'(arrived_rebuilt);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      held <= '0;
      places <= '0;
    end else begin
      head <= head + 5'(pop_taken);
      tail <= tail + written;
      held <= held - 6'(pop_taken) + 6'(written);
      places <= places + 6'(reserve) + 6'(taken) - 6'(pop_taken);
    end
  end

  // unread records, from read_head on
  always_ff @(posedge clk) begin
    if (reset) begin
      read_head <= '0;
      unread <= '0;
      pending <= '0;
    end else if (cancel_arrived) begin
      read_head <= head + 5'(pop_taken);
      unread <= held - 6'(pop_taken) + 6'(written);
      pending <= '0;
    end else begin
      read_head <= read_head + 5'(take_ok);
      unread <= unread - 6'(take_ok) + 6'(written);
      pending <= pending + 2'(take_ok) - 2'(pop_taken);
    end
  end

  assign count = unread;
  assign place_free = places < 6'd32;
  assign second_place_free = places < 6'd31;
  assign head_valid = unread != 6'd0;
  assign head_kind = entry_kind[read_head];
  assign head_counter = entry_counter[read_head];

  // overflow count, one cycle behind the losses
  assign lost = arrived_valid & ~take;

  always_ff @(posedge clk) begin
    if (reset)
      lost_q <= '0;
    else
      lost_q <= lost;
  end

  always_comb begin
    lost_count = '0;
    for (int i = 0; i < SOURCES; i++)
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
