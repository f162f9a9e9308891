module darter_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import darter_model_pkg::*;

  localparam bit [15:0] INJECT_BITS = 16'h0018;
  localparam bit [15:0] INJECT_CMD = 16'h001c;

  // edges from the pin edge to the write edge, counting both
  localparam int LATENCY = 8;
  localparam int SPAN = 12;

  darter_tb bench ();

  typedef struct {
    int edge_at;
    int entry;
  } event_t;

  int         latency = LATENCY;
  event_t     waiting [8][$];
  bit         write_byte [8][16];
  bit         write_packet [8][16];
  bit [6:0]   address_byte [8][16];
  bit [6:0]   address_packet [8][16];
  bit [2:0]   reset_history;
  bit         held [1024];
  bit [17:0]  inject_bits;
  bit [15:0]  write_addresses [$];
  bit [35:0]  write_data [$];
  int         judged [8];
  int         checked [8];
  int         absorbed [8];
  bit [SPAN:1] consistent [8];

  // what the macros of every pool sample at each edge
  for (genvar pool = 0; pool < 8; pool++) begin : g_pool
    if (pool / 2 == 0) begin : g_slice
      always @(posedge bench.clk)
        sample(pool, bench.dut.u_slc0.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.wen_in,
               bench.dut.u_slc0.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.waddr_in,
               bench.dut.u_slc0.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.wen_in,
               bench.dut.u_slc0.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.waddr_in);
    end else if (pool / 2 == 1) begin : g_slice
      always @(posedge bench.clk)
        sample(pool, bench.dut.u_slc1.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.wen_in,
               bench.dut.u_slc1.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.waddr_in,
               bench.dut.u_slc1.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.wen_in,
               bench.dut.u_slc1.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.waddr_in);
    end else if (pool / 2 == 2) begin : g_slice
      always @(posedge bench.clk)
        sample(pool, bench.dut.u_slc2.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.wen_in,
               bench.dut.u_slc2.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.waddr_in,
               bench.dut.u_slc2.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.wen_in,
               bench.dut.u_slc2.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.waddr_in);
    end else begin : g_slice
      always @(posedge bench.clk)
        sample(pool, bench.dut.u_slc3.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.wen_in,
               bench.dut.u_slc3.g_pool[pool % 2].u_pool.u_byte_macro.u_macro.waddr_in,
               bench.dut.u_slc3.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.wen_in,
               bench.dut.u_slc3.g_pool[pool % 2].u_pool.u_packet_macro.u_macro.waddr_in);
    end
  end

  initial begin
    int shift;
    if ($value$plusargs("latency_shift=%d", shift))
      latency = LATENCY + shift;
    for (int lane = 0; lane < 8; lane++)
      consistent[lane] = '1;
  end

  function automatic void sample(int pool, logic byte_enable, logic [6:0] byte_address, logic packet_enable,
                                logic [6:0] packet_address);
    int slot = now() & 15;
    write_byte[pool][slot] = byte_enable === 1'b1;
    write_packet[pool][slot] = packet_enable === 1'b1;
    address_byte[pool][slot] = byte_address;
    address_packet[pool][slot] = packet_address;
  endfunction

  function automatic bit written(int pool, int at, int entry);
    int slot = at & 15;
    return write_byte[pool][slot] && write_packet[pool][slot]
           && address_byte[pool][slot] == 7'(entry) && address_packet[pool][slot] == 7'(entry);
  endfunction

  function automatic bit written_any(int pool, int at);
    return write_byte[pool][at & 15] || write_packet[pool][at & 15];
  endfunction

  // judge an event once every edge that could hold its write has passed
  function automatic void judge(int lane, event_t e);
    int at = e.edge_at + latency - 1;
    int counter = 128 * lane + e.entry;
    bit [SPAN:1] found;
    for (int k = 1; k <= SPAN; k++)
      found[k] = written(lane, e.edge_at + k, e.entry);
    if (!held[counter]) begin
      judged[lane]++;
      consistent[lane] &= found;
    end
    if (found[latency - 1])
      checked[lane]++;
    else if (held[counter] && !written_any(lane, at)) begin
      absorbed[lane]++;
    end else begin
      fail($sformatf("latency: event on lane %0d at entry %0d sampled at edge %0d has no write of its entry at edge %0d%s",
                     lane, e.entry, e.edge_at, at,
                     written_any(lane, at) ? $sformatf(" (byte %0d packet %0d written)", address_byte[lane][at & 15],
                                                      address_packet[lane][at & 15]) : ""));
    end
  endfunction

  // The writes of this edge are sampled beside this block in no set order, so an event is
  // judged one edge after the last edge that it looks at.
  always @(posedge bench.clk) begin
    int n;
    n = now();
    reset_history = {reset_history[1:0], bench.rst_n};

    // An event in flight at a core reset may or may not be written, and the reset clears the
    // counter anyway, so such events are not judged.
    if (!bench.rst_n) begin
      for (int lane = 0; lane < 8; lane++)
        waiting[lane].delete();
      held = '{default: 0};
      inject_bits = 0;
    end

    for (int lane = 0; lane < 8; lane++) begin
      while (waiting[lane].size() != 0 && waiting[lane][0].edge_at + SPAN < n)
        judge(lane, waiting[lane].pop_front());
      if (bench.evt_valid[lane] && reset_history == 3'b111)
        waiting[lane].push_back('{n, int'(bench.evt_index[lane])});
    end
  end

  // Entries injected with a double-bit error may be held in a delta slot, whose updates leave
  // the memory word unwritten, so their events may lack a write until the next core reset.
  always @(posedge bench.aclk) begin
    bit [15:0] address;
    bit [35:0] data;
    if (!bench.aresetn) begin
      write_addresses.delete();
      write_data.delete();
    end else begin
      if (bench.axi_awvalid && bench.axi_awready)
        write_addresses.push_back(bench.axi_awaddr);
      if (bench.axi_wvalid && bench.axi_wready)
        write_data.push_back({bench.axi_wstrb, bench.axi_wdata});
    end
    while (write_addresses.size() != 0 && write_data.size() != 0) begin
      address = write_addresses.pop_front();
      data = write_data.pop_front();
      if (data[35:32] == 4'hf && address == INJECT_BITS)
        inject_bits = data[17:0];
      if (data[35:32] == 4'hf && address == INJECT_CMD && !data[16] && inject_bits[7] && inject_bits[15]
          && (inject_bits[16] || inject_bits[17]))
        held[data[9:0]] = 1;
    end
  end

  final begin
    int total;
    string measured;
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      measured = "";
      for (int k = 1; k <= SPAN; k++)
        if (consistent[lane][k])
          measured = {measured, measured == "" ? "" : " or ", $sformatf("%0d", k + 1)};
      if (judged[lane] == 0)
        measured = "no";
      $display("LATENCY lane %0d: %s edges measured, %0d expected, %0d events checked, %0d absorbed by a delta slot",
               lane, measured, latency, checked[lane], absorbed[lane]);
      total += checked[lane];
    end
    if (total == 0)
      $display("BENCH FAIL latency: no event was checked");
  end

endmodule
