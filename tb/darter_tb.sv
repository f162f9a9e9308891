module darter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import darter_model_pkg::*;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CONFIG = 16'h0004;
  localparam bit [15:0] STATUS = 16'h0008;
  localparam bit [15:0] IRQ_ENABLE = 16'h000c;
  localparam bit [15:0] SCRAPE_RANGE = 16'h0010;
  localparam bit [15:0] SCRAPE_CMD = 16'h0014;
  localparam bit [15:0] INJECT_BITS = 16'h0018;
  localparam bit [15:0] INJECT_CMD = 16'h001c;
  localparam bit [15:0] LOG_COUNT = 16'h0020;
  localparam bit [15:0] LOG_DATA = 16'h0024;
  localparam bit [15:0] NOSLOT_COUNT = 16'h0028;
  localparam bit [15:0] WINDOW = 16'h4000;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int EITHER = 2;

  localparam int SWEEP = 256;
  localparam int SCRUB_BOUND = 4096;

  typedef enum int {LANE_OFF, LANE_TABLE, LANE_RANDOM, LANE_EVERY} lane_mode_t;

  // pins
  logic        clk = 0;
  logic        aclk = 0;
  logic        rst_n = 0;
  logic        aresetn = 0;
  logic        evt_valid [8];
  logic [6:0]  evt_index [8];
  logic [13:0] evt_length [8];
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        err_irq;
  logic [9:0]  scan_out;

  darter dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .evt0_valid    (evt_valid[0]),
    .evt0_index    (evt_index[0]),
    .evt0_length   (evt_length[0]),
    .evt1_valid    (evt_valid[1]),
    .evt1_index    (evt_index[1]),
    .evt1_length   (evt_length[1]),
    .evt2_valid    (evt_valid[2]),
    .evt2_index    (evt_index[2]),
    .evt2_length   (evt_length[2]),
    .evt3_valid    (evt_valid[3]),
    .evt3_index    (evt_index[3]),
    .evt3_length   (evt_length[3]),
    .evt4_valid    (evt_valid[4]),
    .evt4_index    (evt_index[4]),
    .evt4_length   (evt_length[4]),
    .evt5_valid    (evt_valid[5]),
    .evt5_index    (evt_index[5]),
    .evt5_length   (evt_length[5]),
    .evt6_valid    (evt_valid[6]),
    .evt6_index    (evt_index[6]),
    .evt6_length   (evt_length[6]),
    .evt7_valid    (evt_valid[7]),
    .evt7_index    (evt_index[7]),
    .evt7_length   (evt_length[7]),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .err_irq       (err_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  axi_master axi (
    .aclk    (aclk),
    .clk     (clk),
    .aresetn (aresetn),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  counter_model model;
  log_model     log;
  string        test_name = "workload";
  string        rule = "a0";
  int           seed = 1;
  int           cycle_limit = 60000;

  // clocks: aclk rises on every other rising edge of clk, both from time zero
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // lane generator state
  lane_mode_t lane_mode [8];
  int         lane_table [8][16];
  int         lane_phase [8];
  int         lane_rate [8];
  int         lane_low [8];
  int         lane_high [8];
  bit [15:0]  lane_history [8];
  bit         reserved [1024];
  bit         blocked [1024];
  bit [21:0]  schedule [int];
  bit         reset_plan [int];
  bit         next_valid [8];
  bit [6:0]   next_index [8];
  bit [13:0]  drive_length [8];
  bit         next_reset;
  bit         next_axi_reset;
  int         fixed_length = -1;

  // core and AXI reset history
  bit [2:0]   reset_seen;
  int         core_reset_at = -1000;
  int         core_release_at = -1000;
  bit         axi_reset_seen;
  int         axi_reset_at = -1000;
  int         axi_release_at = -1000;

  // throughput window
  int         figure_from = -1;
  int         figure_to = -1;
  longint     figure_events [8];

  // err_irq expectation
  int         irq_expect = EITHER;
  int         irq_from;

  // register state seen from the host
  bit [31:0]  reg_irq_enable;
  bit [31:0]  reg_scrape_range;
  bit [31:0]  reg_inject_bits;
  bit         reg_last_clear;
  int         delta_slots = 8;
  int         expect_scrape_busy = 0;
  int         expect_inject_busy = 0;
  int         expect_rebuild_waiting = 0;
  int         expect_recovering = 0;
  int         expect_overflow_bit = 0;
  int         expect_noslot_bit = 0;
  int         log_held_low = 0;
  int         overflow_low = 0;
  int         overflow_high = 0;
  int         noslot_low = 0;
  int         noslot_high = 0;
  bit         quiet_log = 1;

  // running scrape
  bit         scrape_running;
  int         scrape_first;
  int         scrape_last;
  bit         scrape_clear_flag;

  // window latch
  int         latch_counter = -1;
  snapshot_t  latch_list [$];
  int         latch_serial;
  bit         latch_open;
  bit [31:0]  latch_words [4];
  bit [3:0]   latch_mask;

  int         group = 0;

  function automatic void note(string text);
    $display("[%0d] %s", now(), text);
  endfunction

  function automatic void case_name(string text);
    $display("[%0d] CASE %s", now(), text);
  endfunction

  // core clock edge: sample what the design samples, then drive the next cycle
  always @(posedge clk) begin : core_edge
    int n;
    bit [7:0] taken;
    n = now();
    reset_seen = {reset_seen[1:0], rst_n};
    if (!rst_n && reset_seen[1]) begin
      core_reset_at = n;
      core_reset_effects(n);
    end
    if (rst_n && !reset_seen[1])
      core_release_at = n;
    taken = 0;
    for (int lane = 0; lane < 8; lane++)
      if (evt_valid[lane] && reset_seen == 3'b111) begin
        model.update(128 * lane + int'(evt_index[lane]), int'(evt_length[lane]), n + 2);
        taken[lane] = 1;
        if (n >= figure_from && (figure_to < 0 || n < figure_to) && figure_from >= 0)
          figure_events[lane]++;
      end
    model.advance(n + 2, taken);
    if (irq_expect != EITHER && n >= irq_from && err_irq !== irq_expect[0]) begin
      fail($sformatf("err_irq is %b, expected %0d", err_irq, irq_expect));
      irq_expect = EITHER;
    end
    for (int lane = 0; lane < 8; lane++) begin
      bit valid;
      int index;
      int length;
      choose(lane, n + 1, valid, index, length);
      next_valid[lane] = valid;
      next_index[lane] = 7'(index);
      drive_length[lane] = 14'(length);
    end
    if (reset_plan.exists(n + 1)) begin
      next_reset = reset_plan[n + 1];
      reset_plan.delete(n + 1);
    end
    if (n > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, n));
      finish_bench();
    end
    if (errors >= 20)
      finish_bench();
  end

  // Inputs change on the falling edge of clk, so flops on gated clocks never race them.
  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      evt_valid[lane] = next_valid[lane];
      evt_index[lane] = next_index[lane];
      evt_length[lane] = drive_length[lane];
    end
    rst_n = next_reset;
    aresetn = next_axi_reset;
  end

  bit irq_last;
  always @(posedge clk)
    if (host_trace && err_irq != irq_last) begin
      note($sformatf("err_irq %b", err_irq));
      irq_last = err_irq;
    end

  // AXI clock edge: ready and responses during resets
  always @(posedge aclk) begin : axi_edge
    int n;
    n = now();
    if (!aresetn && axi_reset_seen)
      axi_reset_at = n;
    if (aresetn && !axi_reset_seen)
      axi_release_at = n;
    if (!axi_reset_seen && axi_release_at >= 0 && (axi_rvalid || axi_bvalid))
      fail("axi: response in the cycle after an edge with aresetn at 0");
    axi_reset_seen = aresetn;
    if (core_release_at < core_reset_at && n >= core_reset_at + 8 && (axi_awready || axi_wready || axi_arready))
      fail("axi: ready while the core side is in reset");
    if (core_release_at > core_reset_at && n <= core_release_at + 1 && n >= core_reset_at + 8
        && (axi_awready || axi_wready || axi_arready))
      fail("axi: ready before the core reset was released");
    if (axi_release_at < axi_reset_at && n >= axi_reset_at + 8
        && (axi_awready || axi_wready || axi_arready || axi_rvalid || axi_bvalid))
      fail("axi: ready or response during the AXI reset");
  end

  function automatic void core_reset_effects(int n);
    model.clear_all();
    log.clear_all();
    reg_irq_enable = 0;
    reg_scrape_range = 0;
    reg_inject_bits = 0;
    reg_last_clear = 0;
    expect_scrape_busy = 0;
    expect_inject_busy = 0;
    expect_rebuild_waiting = 0;
    expect_recovering = 0;
    expect_overflow_bit = 0;
    expect_noslot_bit = 0;
    log_held_low = 0;
    overflow_low = 0;
    overflow_high = 0;
    noslot_low = 0;
    noslot_high = 0;
    scrape_running = 0;
    latch_counter = -1;
    latch_list.delete();
    irq_expect = 0;
    irq_from = n + 8;
  endfunction

  function automatic int next_length();
    int r;
    if (fixed_length >= 0)
      return fixed_length;
    r = random_range(0, 15);
    if (r == 0)
      return 0;
    if (r == 1)
      return 16383;
    if (r == 2)
      return 1;
    return random_range(1, 16383);
  endfunction

  function automatic bit pick(int lane, output int index);
    for (int tries = 0; tries < 16; tries++) begin
      index = random_range(lane_low[lane], lane_high[lane]);
      if (!reserved[128 * lane + index] && !blocked[128 * lane + index])
        return 1;
    end
    index = 0;
    return 0;
  endfunction

  function automatic void choose(int lane, int n, output bit valid, output int index, output int length);
    int key = n * 8 + lane;
    valid = 0;
    index = 0;
    length = 0;
    if (schedule.exists(key)) begin
      valid = schedule[key][21];
      index = int'(schedule[key][20:14]);
      length = int'(schedule[key][13:0]);
      schedule.delete(key);
    end else begin
      case (lane_mode[lane])
        LANE_TABLE: begin
          int entry = lane_table[lane][(n - lane_phase[lane]) & 15];
          if (entry == -1) begin
            valid = pick(lane, index);
          end else if (entry >= 0) begin
            valid = 1;
            index = entry;
          end
        end
        LANE_RANDOM:
          if (random_range(0, 15) < lane_rate[lane] && $countones(lane_history[lane][14:0]) < 15)
            valid = pick(lane, index);
        LANE_EVERY:
          valid = pick(lane, index);
        default:
          valid = 0;
      endcase
      if (valid)
        length = next_length();
    end
    lane_history[lane] = {lane_history[lane][14:0], valid};
  endfunction

  function automatic void plan_event(int n, int lane, int index, int length = -1);
    if (length < 0)
      length = next_length();
    schedule[n * 8 + lane] = {1'b1, 7'(index), 14'(length)};
  endfunction

  function automatic void plan_idle(int n, int lane);
    schedule[n * 8 + lane] = '0;
  endfunction

  // lane set-up
  function automatic void lane_off(int lane);
    lane_mode[lane] = LANE_OFF;
  endfunction

  function automatic void lane_full(int lane, int phase, int low = 0, int high = 127);
    for (int p = 0; p < 16; p++)
      lane_table[lane][p] = -1;
    lane_table[lane][0] = -2;
    lane_phase[lane] = phase;
    lane_low[lane] = low;
    lane_high[lane] = high;
    lane_mode[lane] = LANE_TABLE;
  endfunction

  function automatic void lane_random(int lane, int rate, int low = 0, int high = 127);
    lane_rate[lane] = rate;
    lane_low[lane] = low;
    lane_high[lane] = high;
    lane_mode[lane] = LANE_RANDOM;
  endfunction

  function automatic void lane_every(int lane, int low = 0, int high = 127);
    lane_low[lane] = low;
    lane_high[lane] = high;
    lane_mode[lane] = LANE_EVERY;
  endfunction

  function automatic void all_lanes_off();
    for (int lane = 0; lane < 8; lane++)
      lane_off(lane);
  endfunction

  function automatic void irq_set(int value, int from);
    irq_expect = value;
    irq_from = from;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_until(int n);
    while (now() < n)
      @(posedge clk);
  endtask

  function automatic bit [31:0] flip(int a, int b, bit byte_word, bit packet_word);
    bit [31:0] value = 0;
    value[6:0] = 7'(a);
    value[7] = 1;
    if (b >= 0) begin
      value[14:8] = 7'(b);
      value[15] = 1;
    end
    value[16] = byte_word;
    value[17] = packet_word;
    return value;
  endfunction

  // register checks
  function automatic bit sweep_may_be_done(int at);
    return at >= core_release_at + SWEEP;
  endfunction

  function automatic bit sweep_must_be_done(int at);
    return at > core_release_at + SWEEP + 64;
  endfunction

  function automatic void expect_bit(string name, bit value, int expected);
    if (expected != EITHER && value != expected[0])
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endfunction

  function automatic void expect_word(string name, bit [1:0] response, bit [31:0] data, bit [31:0] value);
    if (response != OKAY)
      fail($sformatf("read of %s answered SLVERR", name));
    else if (data != value)
      fail($sformatf("read of %s gave 0x%08h, expected 0x%08h", name, data, value));
  endfunction

  function automatic void check_status(bit [31:0] data, int accepted, int answered);
    if ((data & ~32'h0000_1f03) != 0)
      fail($sformatf("STATUS 0x%08h has reserved bits set", data));
    expect_bit("STATUS.log_overflow", data[0], expect_overflow_bit);
    if (rule == "a1")
      expect_bit("STATUS.noslot_seen", data[1], expect_noslot_bit);
    else
      expect_bit("STATUS.noslot_seen", data[1], 0);
    if (!sweep_may_be_done(answered))
      expect_bit("STATUS.sweep_done", data[8], 0);
    else if (sweep_must_be_done(accepted))
      expect_bit("STATUS.sweep_done", data[8], 1);
    expect_bit("STATUS.scrape_busy", data[9], expect_scrape_busy);
    expect_bit("STATUS.inject_busy", data[10], expect_inject_busy);
    expect_bit("STATUS.rebuild_waiting", data[11], expect_rebuild_waiting);
    expect_bit("STATUS.recovering", data[12], expect_recovering);
  endfunction

  function automatic int log_held_high();
    int high = log.at_most_left();
    return high > 32 ? 32 : high;
  endfunction

  function automatic void check_log_count(bit [31:0] data);
    int held = int'(data[5:0]);
    int overflow = int'(data[23:16]);
    if ((data & ~32'h00ff_003f) != 0)
      fail($sformatf("LOG_COUNT 0x%08h has reserved bits set", data));
    if (held < log_held_low || held > log_held_high())
      fail($sformatf("LOG_COUNT holds %0d records, expected %0d to %0d", held, log_held_low, log_held_high()));
    if (overflow < overflow_low || overflow > overflow_high)
      fail($sformatf("LOG_COUNT overflow count %0d, expected %0d to %0d", overflow, overflow_low, overflow_high));
    log_held_low = held;
    overflow_low = overflow;
  endfunction

  function automatic void check_log_data(bit [31:0] data);
    if (data == 0) begin
      if (log_held_low > 0)
        fail($sformatf("LOG_DATA empty with %0d records known to be held", log_held_low));
      return;
    end
    if (!data[31] || (data & 32'h7ff8_fc00) != 0 || data[18:16] == 0 || data[18:16] > 5) begin
      fail($sformatf("LOG_DATA 0x%08h is not a record", data));
      return;
    end
    log.pop(int'(data[18:16]), int'(data[9:0]));
    if (log_held_low > 0)
      log_held_low--;
  endfunction

  function automatic void check_noslot(bit [31:0] data);
    if (data[31:16] != 0)
      fail($sformatf("NOSLOT_COUNT 0x%08h has reserved bits set", data));
    if (int'(data[15:0]) < noslot_low || int'(data[15:0]) > noslot_high)
      fail($sformatf("NOSLOT_COUNT is %0d, expected %0d to %0d", data[15:0], noslot_low, noslot_high));
    noslot_low = int'(data[15:0]);
  endfunction

  function automatic void check_window(bit [15:0] address, bit [31:0] data, bit [1:0] response,
                                       int accepted, int answered);
    int counter = int'(address[13:4]);
    int word = int'(address[3:2]);
    snapshot_t list [$];
    snapshot_t kept [$];
    if (word == 0) begin
      if (!sweep_may_be_done(answered))
        fail($sformatf("window read of counter %0d answered during the sweep", counter));
      if (response != OKAY) begin
        fail($sformatf("window word 0 of counter %0d answered SLVERR", counter));
        return;
      end
      model.candidates(counter, list);
      foreach (list[i])
        if (word_matches(list[i], 0, data))
          kept.push_back(list[i]);
      if (kept.size() == 0) begin
        string text = "";
        foreach (list[i])
          text = {text, " {", show(list[i]), "}"};
        fail($sformatf("counter %0d: window word 0 is 0x%08h, expected one of%s", counter, data, text));
        latch_counter = -2;
        return;
      end
      latch_counter = counter;
      latch_list = kept;
      latch_serial = model.scrape_serial[counter];
      latch_open = model.scrape_open[counter];
      latch_words[0] = data;
      latch_mask = 4'b0001;
      return;
    end
    if (latch_counter == counter) begin
      if (response != OKAY) begin
        fail($sformatf("window word %0d of latched counter %0d answered SLVERR", word, counter));
        return;
      end
      foreach (latch_list[i])
        if (word_matches(latch_list[i], word, data))
          kept.push_back(latch_list[i]);
      if (kept.size() == 0) begin
        string text = "";
        foreach (latch_list[i])
          text = {text, " {", show(latch_list[i]), "}"};
        fail($sformatf("counter %0d: window word %0d is 0x%08h, not from the latched word%s",
                       counter, word, data, text));
        latch_counter = -2;
        return;
      end
      latch_list = kept;
      latch_words[word] = data;
      latch_mask[word] = 1;
    end else if (latch_counter == -2) begin
      if (response == SLVERR && data != 0)
        fail("window SLVERR with data");
    end else begin
      if (response != SLVERR || data != 0)
        fail($sformatf("window word %0d of counter %0d without a latched value gave 0x%08h response %0d",
                       word, counter, data, response));
    end
  endfunction

  function automatic void check_read(bit [15:0] address, bit [31:0] data, bit [1:0] response,
                                     int accepted, int answered);
    if (address >= WINDOW && address < 16'h8000) begin
      check_window(address, data, response, accepted, answered);
      return;
    end
    if (address != ID && address != CONFIG && address != STATUS && address != IRQ_ENABLE
        && address != SCRAPE_RANGE && address != SCRAPE_CMD && address != INJECT_BITS
        && address != INJECT_CMD && address != LOG_COUNT && address != LOG_DATA && address != NOSLOT_COUNT) begin
      if (response != SLVERR || data != 0)
        fail($sformatf("read of unmapped 0x%04h gave 0x%08h response %0d", address, data, response));
      return;
    end
    if (response != OKAY) begin
      fail($sformatf("read of register 0x%04h answered SLVERR", address));
      return;
    end
    case (address)
      ID:
        expect_word("ID", response, data, 32'h4441_5254);
      CONFIG:
        if (data < 4 || data > 16)
          fail($sformatf("CONFIG is %0d", data));
        else
          delta_slots = int'(data);
      STATUS:
        check_status(data, accepted, answered);
      IRQ_ENABLE:
        expect_word("IRQ_ENABLE", response, data, reg_irq_enable);
      SCRAPE_RANGE:
        expect_word("SCRAPE_RANGE", response, data, reg_scrape_range);
      SCRAPE_CMD: begin
        if (data[31:2] != 0 || data[1] != reg_last_clear)
          fail($sformatf("SCRAPE_CMD reads 0x%08h, clear of the last start %0d", data, reg_last_clear));
        expect_bit("SCRAPE_CMD.busy", data[0], expect_scrape_busy);
      end
      INJECT_BITS:
        expect_word("INJECT_BITS", response, data, reg_inject_bits);
      INJECT_CMD: begin
        if (data[31:1] != 0)
          fail($sformatf("INJECT_CMD reads 0x%08h", data));
        expect_bit("INJECT_CMD.busy", data[0], expect_inject_busy);
      end
      LOG_COUNT:
        check_log_count(data);
      LOG_DATA:
        check_log_data(data);
      NOSLOT_COUNT:
        check_noslot(data);
      default:
        ;
    endcase
  endfunction

  function automatic bit writable(bit [15:0] address);
    return address == STATUS || address == IRQ_ENABLE || address == SCRAPE_RANGE || address == SCRAPE_CMD
           || address == INJECT_BITS || address == INJECT_CMD || address == LOG_COUNT || address == NOSLOT_COUNT;
  endfunction

  // expected answer of a write, and what it changes when taken
  function automatic void check_write(bit [15:0] address, bit [31:0] value, bit [3:0] strobe, bit [1:0] response);
    int want = OKAY;
    if (!writable(address) || strobe != 4'hf)
      want = SLVERR;
    else if (address == SCRAPE_CMD && value[0])
      want = expect_scrape_busy == 1 ? SLVERR : expect_scrape_busy == 0 ? OKAY : EITHER;
    else if (address == INJECT_CMD)
      want = expect_inject_busy == 1 ? SLVERR : expect_inject_busy == 0 ? OKAY : EITHER;
    if (want != EITHER && response != want[1:0])
      fail($sformatf("write of 0x%08h to 0x%04h with strobe %h answered %0d, expected %0d",
                     value, address, strobe, response, want));
    if (response != OKAY)
      return;
    case (address)
      STATUS:
        expect_overflow_bit = quiet_log ? 0 : EITHER;
      IRQ_ENABLE:
        reg_irq_enable = value & 32'h0000_003e;
      SCRAPE_RANGE:
        reg_scrape_range = value & 32'h03ff_03ff;
      SCRAPE_CMD:
        if (value[0])
          reg_last_clear = value[1];
      INJECT_BITS:
        reg_inject_bits = value & 32'h0003_ffff;
      LOG_COUNT:
        overflow_low = 0;
      NOSLOT_COUNT:
        noslot_low = 0;
      default:
        ;
    endcase
  endfunction

  // host access: one server per AXI direction keeps the transfer code in one place
  typedef struct {
    int        ticket;
    bit [15:0] address;
    bit [31:0] value;
    bit [3:0]  strobe;
    int        order;
    bit        check;
  } request_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0]  response;
    int        accepted;
    int        answered;
    bit        lost;
  } result_t;

  request_t read_queue [$];
  request_t write_queue [$];
  result_t  read_results [int];
  result_t  write_results [int];
  int       read_tickets;
  bit       host_trace;
  int       write_tickets;

  initial begin : read_server
    request_t q;
    result_t r;
    forever begin
      @(posedge aclk);
      if (read_queue.size() != 0) begin
        q = read_queue.pop_front();
        axi.read(q.address, r.data, r.response, r.accepted, r.answered, r.lost);
        if (host_trace)
          note($sformatf("read 0x%04h gave 0x%08h response %0d accepted %0d", q.address, r.data, r.response, r.accepted));
        if (q.check && r.lost)
          fail($sformatf("read of 0x%04h lost", q.address));
        else if (q.check)
          check_read(q.address, r.data, r.response, r.accepted, r.answered);
        read_results[q.ticket] = r;
      end
    end
  end

  initial begin : write_server
    request_t q;
    result_t r;
    forever begin
      @(posedge aclk);
      if (write_queue.size() != 0) begin
        q = write_queue.pop_front();
        axi.write(q.address, q.value, q.strobe, q.order, r.response, r.accepted, r.answered, r.lost);
        if (host_trace)
          note($sformatf("write 0x%04h with 0x%08h strobe %h response %0d accepted %0d", q.address, q.value, q.strobe,
                         r.response, r.accepted));
        if (q.check && r.lost)
          fail($sformatf("write of 0x%04h lost", q.address));
        else if (q.check)
          check_write(q.address, q.value, q.strobe, r.response);
        write_results[q.ticket] = r;
      end
    end
  end

  task automatic host_read(input bit [15:0] address, input bit check, output result_t r);
    request_t q;
    read_tickets++;
    q.ticket = read_tickets;
    q.address = address;
    q.check = check;
    read_queue.push_back(q);
    while (!read_results.exists(q.ticket))
      @(posedge clk);
    r = read_results[q.ticket];
    read_results.delete(q.ticket);
  endtask

  task automatic host_write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobe,
                            input int order, input bit check, output result_t r);
    request_t q;
    write_tickets++;
    q.ticket = write_tickets;
    q.address = address;
    q.value = value;
    q.strobe = strobe;
    q.order = order;
    q.check = check;
    write_queue.push_back(q);
    while (!write_results.exists(q.ticket))
      @(posedge clk);
    r = write_results[q.ticket];
    write_results.delete(q.ticket);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, output int answered);
    result_t r;
    host_read(address, 1, r);
    data = r.data;
    answered = r.answered;
  endtask

  task automatic read(input bit [15:0] address);
    result_t r;
    host_read(address, 1, r);
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobe = 4'hf,
                           input int order = 0, output bit [1:0] response, output int answered);
    result_t r;
    host_write(address, value, strobe, order, 1, r);
    response = r.response;
    answered = r.answered;
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobe = 4'hf);
    bit [1:0] response;
    int answered;
    reg_write(address, value, strobe, random_range(-2, 2) * (axi.ready_delay > 0 ? 1 : 0), response, answered);
  endtask

  // reset control
  task automatic core_reset(int length, int at = -1);
    if (at < 0)
      at = now() + 2;
    reset_plan[at] = 0;
    reset_plan[at + length] = 1;
    wait_until(at + length + 1);
  endtask

  task automatic power_up();
    next_reset = 0;
    next_axi_reset = 0;
    wait_cycles(16);
    @(posedge aclk);
    next_axi_reset = 1;
    reset_plan[now() + 2] = 1;
    wait_cycles(8);
    irq_set(0, now());
  endtask

  task automatic wait_sweep();
    wait_until(core_release_at + SWEEP + 70);
    read(STATUS);
  endtask

  // scrape through the host interface
  task automatic scrape_start(int first, int last, bit clear);
    bit [31:0] range = {6'd0, 10'(last), 6'd0, 10'(first)};
    bit [1:0] response;
    int answered;
    int from;
    if (scrape_running)
      fail("bench: scrape started while one runs");
    if (reg_scrape_range != range)
      write(SCRAPE_RANGE, range);
    from = now() + 4;
    for (int c = first; c <= last; c++)
      model.scrape_request(c, clear, from);
    scrape_running = 1;
    scrape_first = first;
    scrape_last = last;
    scrape_clear_flag = clear;
    reg_write(SCRAPE_CMD, {30'd0, clear, 1'b1}, 4'hf, 0, response, answered);
    if (response != OKAY) begin
      for (int c = first; c <= last; c++)
        model.scrape_cancel(c);
      scrape_running = 0;
      return;
    end
    expect_scrape_busy = EITHER;
  endtask

  task automatic scrape_poll(output bit done);
    bit [31:0] data;
    int answered;
    reg_read(SCRAPE_CMD, data, answered);
    done = !data[0];
    if (done && scrape_running) begin
      for (int c = scrape_first; c <= scrape_last; c++)
        model.scrape_done(c, answered);
      scrape_running = 0;
      expect_scrape_busy = 0;
    end
  endtask

  task automatic scrape_finish(int limit = 20000);
    bit done = 0;
    int start = now();
    expect_scrape_busy = EITHER;
    while (!done) begin
      scrape_poll(done);
      if (!done && now() - start > limit) begin
        fail($sformatf("scrape of %0d to %0d still busy after %0d cycles", scrape_first, scrape_last, limit));
        for (int c = scrape_first; c <= scrape_last; c++)
          model.scrape_done(c, now());
        scrape_running = 0;
        return;
      end
    end
  endtask

  task automatic scrape(int first, int last, bit clear);
    scrape_start(first, last, clear);
    scrape_finish();
  endtask

  // window read of one counter: word 0 latches, the others come from the latch
  task automatic window_check(int counter, bit [3:0] words = 4'b1111);
    bit [31:0] data;
    int answered;
    reg_read(WINDOW + 16'(counter * 16), data, answered);
    for (int w = 1; w < 4; w++)
      if (words[w])
        reg_read(WINDOW + 16'(counter * 16 + w * 4), data, answered);
    if (latch_counter == counter && !latch_open && !model.scrape_open[counter]
        && model.scrape_serial[counter] == latch_serial)
      model.resolve(counter, latch_words, latch_mask);
  endtask

  task automatic scrape_and_check(int first, int last, bit clear, bit [3:0] words = 4'b0101);
    scrape(first, last, clear);
    for (int c = first; c <= last; c++)
      window_check(c, words);
  endtask

  // injection through the host interface
  task automatic inject_start(int counter, int target, bit [31:0] bits);
    bit [1:0] response;
    int answered;
    if (reg_inject_bits != (bits & 32'h3ffff))
      write(INJECT_BITS, bits);
    reg_write(INJECT_CMD, {15'd0, 1'(target), 6'd0, 10'(counter)}, 4'hf, 0, response, answered);
    if (response == OKAY)
      expect_inject_busy = EITHER;
  endtask

  task automatic inject_finish(int limit = 5000);
    bit [31:0] data;
    int answered;
    int start = now();
    expect_inject_busy = EITHER;
    do begin
      reg_read(INJECT_CMD, data, answered);
      if (data[0] && now() - start > limit) begin
        fail("injection never performed");
        break;
      end
    end while (data[0]);
    expect_inject_busy = 0;
  endtask

  // a double-bit error in the counter memory, with the events of the entry held back meanwhile
  task automatic inject_ue(int counter, int a = -1, int b = -1, int words = 3, int due = 0);
    bit was_blocked = blocked[counter];
    if (a < 0)
      a = random_range(0, 63);
    if (b < 0 || b == a)
      b = (a + random_range(1, 63)) % 64;
    blocked[counter] = 1;
    wait_cycles(2);
    inject_start(counter, 0, flip(a, b, words[0], words[1]));
    inject_finish();
    model.inject_ue(counter);
    log.expect_record(model.snap_bad[counter] ? 4 : 3, counter, 1, 1, 0, group, due);
    blocked[counter] = was_blocked;
  endtask

  task automatic inject_ce(int counter, int due = 0, bit droppable = 0);
    int a = random_range(0, 63);
    bit byte_word = random_range(0, 1);
    inject_start(counter, 0, flip(a, -1, byte_word, !byte_word));
    inject_finish();
    log.expect_record(1, counter, 1, 1, droppable, group, due > 0 ? now() + due : 0);
  endtask

  task automatic inject_snapshot(int counter, bit uncorrectable, int due = 0);
    int a = random_range(0, 122);
    int b = (a + random_range(1, 122)) % 123;
    inject_start(counter, 1, flip(a, uncorrectable ? b : -1, random_range(0, 1), random_range(0, 1)));
    inject_finish();
    if (uncorrectable)
      model.snap_bad[counter] = 1;
    else
      log.expect_record(5, counter, 1, 1, 0, group, due > 0 ? now() + due : 0);
  endtask

  // The lane carries an event in every cycle, so the injection waits in the pool until the
  // one idle edge planned here, and it takes the free slot two cycles later.
  task automatic inject_in_slot(int counter, bit [31:0] bits, int distance [$], output int slot);
    int lane = counter >> 7;
    int at;
    blocked[counter] = 1;
    lane_every(lane, 0, 119);
    wait_cycles(4);
    inject_start(counter, 0, bits);
    wait_cycles(40);
    at = now() + 6;
    plan_idle(at, lane);
    foreach (distance[i])
      plan_event(at + distance[i], lane, counter & 127);
    slot = at + 2;
    wait_until(at);
    if (bits[15])
      model.inject_ue(counter);
    wait_cycles(8);
    lane_random(lane, 12, 0, 119);
    inject_finish();
    blocked[counter] = 0;
  endtask

  task automatic log_drain(int limit = 40);
    bit [31:0] data;
    int answered;
    int start = now();
    for (int i = 0; i < limit; i++) begin
      reg_read(LOG_DATA, data, answered);
      if (data == 0)
        break;
    end
    log.check_due(start);
  endtask

  task automatic wait_log_count(int held, int overflow = -1, int limit = 8000);
    bit [31:0] data;
    int answered;
    int start = now();
    forever begin
      axi_read_raw(LOG_COUNT, data);
      if (int'(data[5:0]) >= held && (overflow < 0 || int'(data[23:16]) >= overflow))
        break;
      if (now() - start > limit) begin
        fail($sformatf("log holds %0d records and overflow %0d, waited for %0d and %0d",
                       data[5:0], data[23:16], held, overflow));
        break;
      end
      wait_cycles(40);
    end
    reg_read(LOG_COUNT, data, answered);
  endtask

  task automatic axi_read_raw(input bit [15:0] address, output bit [31:0] data);
    result_t r;
    host_read(address, 0, r);
    data = r.data;
  endtask

  task automatic raw_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output int accepted, output int answered, output bit lost);
    result_t r;
    host_read(address, 0, r);
    data = r.data;
    response = r.response;
    accepted = r.accepted;
    answered = r.answered;
    lost = r.lost;
  endtask

  task automatic raw_write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobe, input int order,
                           output bit [1:0] response, output int accepted, output int answered, output bit lost);
    result_t r;
    host_write(address, value, strobe, order, 0, r);
    response = r.response;
    accepted = r.accepted;
    answered = r.answered;
    lost = r.lost;
  endtask

  task automatic expect_status(int scrape_busy, int inject_busy, int rebuild_waiting, int recovering);
    expect_scrape_busy = scrape_busy;
    expect_inject_busy = inject_busy;
    expect_rebuild_waiting = rebuild_waiting;
    expect_recovering = recovering;
    read(STATUS);
  endtask

  task automatic wait_recovered(int limit = 8000);
    bit [31:0] data;
    int start = now();
    do begin
      axi_read_raw(STATUS, data);
      if (now() - start > limit) begin
        fail("delta slots still held");
        break;
      end
    end while (data[12]);
  endtask

  // quiet entries whose numbers set and clear every index bit, so the scrub must visit all halves
  int quiet_entry [4] = '{9, 50, 83, 124};

  function automatic void reserve_spread();
    for (int lane = 0; lane < 8; lane++)
      foreach (quiet_entry[i])
        reserved[128 * lane + quiet_entry[i]] = 1;
  endfunction

  function automatic void reserve_quiet(int first_entry, int last_entry);
    for (int lane = 0; lane < 8; lane++)
      for (int e = first_entry; e <= last_entry; e++)
        reserved[128 * lane + e] = 1;
  endfunction

  // workload

  task automatic test_workload();
    int chunk;
    int ue_target;
    bit clear;
    case_name("workload: full rate on every lane, scrapes, scrubs and injections");
    reserve_spread();
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15));
    axi.ready_delay = 1;
    wait_cycles(20);
    figure_from = now() + 1;
    for (int lane = 0; lane < 8; lane++)
      figure_events[lane] = 0;
    scrape_start(0, 127, 1);
    for (chunk = 0; chunk < 8; chunk++) begin
      scrape_finish();
      if (chunk < 7)
        scrape_start(128 * (chunk + 1), 128 * (chunk + 1) + 127, random_range(0, 1));
      for (int k = 0; k < 2; k++) begin
        int lane = (chunk + 3 * k + 2) % 8;
        if (chunk < 7 && lane == chunk + 1)
          lane = (lane + 1) % 8;
        do
          ue_target = 128 * lane + random_range(0, 127);
        while (reserved[ue_target]);
        inject_ue(ue_target, -1, -1, k + 1, now() + 2 * SCRUB_BOUND);
        if (lane != chunk + 1 || chunk == 7) begin
          int c = 128 * lane + quiet_entry[(chunk + k) % 4];
          if (!log.pending(c))
            inject_ce(c, SCRUB_BOUND + 1024);
        end
      end
      for (int c = 128 * chunk; c < 128 * chunk + 128; c++) begin
        window_check(c, c % 8 == 0 ? 4'b1111 : c % 8 == 4 ? 4'b0101 : 4'b0001);
        if (c % 43 == 0)
          log_drain();
      end
      read(LOG_COUNT);
    end
    figure_to = figure_from + ((now() - figure_from) / 16 + 1) * 16;
    wait_until(figure_to + 1);
    all_lanes_off();
    wait_cycles(600);
    log_drain();
    log.check_complete();
    read(LOG_COUNT);
    read(NOSLOT_COUNT);
    expect_status(0, 0, 0, 0);
    begin
      longint least = -1;
      for (int lane = 0; lane < 8; lane++) begin
        longint ppm = figure_events[lane] * 1000000 / (figure_to - figure_from);
        if (least < 0 || ppm < least)
          least = ppm;
      end
      $display("FIGURE update_rate_ppm %0d", least);
    end
  endtask

  // forwarding at distances 1 to 5 on every pool

  function automatic void set_pattern(int lane, int pattern);
    int entries [5] = '{5, 6, 7, 8, 9};
    lane_full(lane, lane_phase[lane], 16, 127);
    case (pattern)
      0: begin
        for (int p = 0; p < 16; p++)
          lane_table[lane][p] = -1;
        lane_table[lane][8] = -2;
        lane_table[lane][0] = 5;
        lane_table[lane][1] = 5;
        lane_table[lane][3] = 5;
        lane_table[lane][6] = 5;
        lane_table[lane][10] = 5;
        lane_table[lane][15] = 5;
      end
      1, 2, 3, 4:
        for (int p = 1; p < 16; p++)
          lane_table[lane][p] = entries[(p - 1) % (pattern + 1)];
      5:
        for (int p = 1; p < 16; p++)
          lane_table[lane][p] = 5;
      default:
        ;
    endcase
  endfunction

  task automatic check_entries(int first_entry, int last_entry, bit clear);
    for (int lane = 0; lane < 8; lane++) begin
      scrape(128 * lane + first_entry, 128 * lane + last_entry, clear);
      for (int c = 128 * lane + first_entry; c <= 128 * lane + last_entry; c++)
        window_check(c, 4'b1111);
    end
  endtask

  task automatic test_forwarding();
    case_name("forwarding: one entry at distances 1 to 5 on every pool");
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase[lane] = random_range(0, 15);
      set_pattern(lane, 0);
    end
    wait_cycles(16 * 24);
    for (int pattern = 1; pattern <= 4; pattern++) begin
      case_name($sformatf("forwarding: entries interleaved at distance %0d", pattern + 1));
      for (int lane = 0; lane < 8; lane++)
        set_pattern(lane, pattern);
      wait_cycles(16 * 16);
    end
    check_entries(5, 9, 0);
    case_name("DR-2 event slots: one entry in every event slot, scrapes in the one free slot of 16");
    for (int lane = 0; lane < 8; lane++)
      set_pattern(lane, 5);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(64);
      check_entries(5, 5, round != 1);
    end
    case_name("forwarding: 16 events in 16 cycles are all counted");
    for (int lane = 0; lane < 8; lane++)
      lane_every(lane, 5, 6);
    wait_cycles(48);
    for (int lane = 0; lane < 8; lane++)
      set_pattern(lane, 0);
    wait_cycles(16 * 8);
    all_lanes_off();
    wait_cycles(20);
    check_entries(5, 9, 1);
    check_entries(5, 9, 0);
  endtask

  // DR-1: scrape with clear at distances 1 to 5 from updates of one entry

  // entry a is updated d1 = a + 1 slots before the free slot and d2 slots after it
  function automatic void clear_pattern(int lane, int base_entry, int round);
    lane_full(lane, lane_phase[lane], 16, 122);
    for (int a = 0; a < 5; a++) begin
      if (round < 5) begin
        lane_table[lane][15 - a] = base_entry + a;
        lane_table[lane][(a + round) % 5 + 1] = base_entry + a;
      end
    end
    if (round == 6) begin
      lane_table[lane][1] = -2;
      lane_table[lane][2] = base_entry;
      lane_table[lane][3] = base_entry;
      lane_table[lane][4] = base_entry + 1;
      lane_table[lane][6] = base_entry + 1;
      lane_table[lane][5] = base_entry + 2;
      lane_table[lane][14] = base_entry + 3;
      lane_table[lane][15] = base_entry + 3;
      lane_table[lane][12] = base_entry + 4;
      lane_table[lane][13] = base_entry + 4;
    end
    if (round == 5) begin
      lane_table[lane][1] = base_entry;
      lane_table[lane][2] = base_entry;
      lane_table[lane][3] = base_entry + 1;
      lane_table[lane][4] = base_entry + 1;
      lane_table[lane][5] = base_entry + 2;
      lane_table[lane][6] = base_entry + 2;
      lane_table[lane][14] = base_entry + 3;
      lane_table[lane][13] = base_entry + 4;
      lane_table[lane][12] = base_entry + 4;
    end
  endfunction

  task automatic test_clear();
    int phase [8];
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase[lane] = random_range(0, 15);
      lane_full(lane, lane_phase[lane], 16, 122);
    end
    for (int round = 0; round < 7; round++) begin
      if (round == 6)
        case_name("models M-1 clear-on-read: two free slots, so a scrub step may lie between clear and update");
      else if (round < 5)
        case_name($sformatf("DR-1 clear-on-read: updates %0s before the clear and after it at d = %0d..%0d by entry",
                            "1 to 5", round + 1, round + 5));
      else
        case_name("DR-1 clear-on-read: a second update behind the dropped one is added");
      clear_pattern(0, 123, round);
      clear_pattern(1, 0, round);
      clear_pattern(6, 123, round == 6 ? 6 : (round + 2) % 6);
      clear_pattern(7, 0, round == 6 ? 6 : (round + 2) % 6);
      wait_cycles(40);
      scrape_and_check(123, 132, 1, 4'b1111);
      scrape_and_check(123, 132, 0);
      scrape_and_check(891, 900, 1, 4'b1111);
      scrape_and_check(891, 900, 0);
    end
    all_lanes_off();
    wait_cycles(20);
    scrape_and_check(123, 132, 0, 4'b1111);
    scrape_and_check(891, 900, 0, 4'b1111);
  endtask

  // log filling shared by DR-4 and DR-5

  task automatic fill_log_with_ce(int count, int lanes [$]);
    int n = 0;
    case_name($sformatf("log: fill with %0d CE records", count));
    for (int e = 120; e < 128 && n < count; e++)
      foreach (lanes[i])
        if (n < count) begin
          inject_ce(128 * lanes[i] + e);
          n++;
        end
    wait_log_count(count);
  endtask

  // DR-4: every delta slot taken, then a further poisoned entry

  // The entries of one pool take its slots in the order of their injections, lowest free slot
  // first, so cleared and kept snapshots alternate over the slots.
  task automatic test_slots();
    int slot_entry [8][$];
    int extra [8];
    int answered;
    int lanes [$] = '{0, 1, 4, 5};
    bit [1:0] response;
    read(CONFIG);
    reserve_quiet(100, 127);
    case_name("DR-4 slots exhausted: snapshots of the entries, half of them taken with clear");
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < delta_slots; i++)
        slot_entry[p].push_back(128 * p + 20 + (i % 2 == p % 2 ? i / 2 : delta_slots / 2 + i / 2));
      extra[p] = 128 * p + 60;
      foreach (slot_entry[p][i])
        for (int k = 0; k < 2; k++)
          plan_event(now() + 4 + 8 * i + k, p, slot_entry[p][i] & 127);
      plan_event(now() + 2, p, extra[p] & 127);
    end
    wait_cycles(160);
    scrape(20, 128 * 7 + 60, 0);
    for (int p = 0; p < 8; p++) begin
      scrape(128 * p + 20, 128 * p + 20 + delta_slots / 2 - 1, 1);
      for (int i = 0; i < delta_slots; i += 5)
        window_check(slot_entry[p][i], 4'b1001);
    end
    quiet_log = 0;
    group = 0;
    fill_log_with_ce(24, lanes);
    group = 1;
    case_name("DR-4 slots exhausted: eight rebuilt records fill the log");
    for (int i = 0; i < 8; i++)
      inject_ue(128 * i + 70 + i);
    wait_log_count(32);
    wait_recovered();
    expect_status(0, 0, 0, 0);
    group = 2;
    case_name($sformatf("DR-4 slots exhausted: %0d UEs take every slot of every pool", delta_slots));
    irq_set(EITHER, 0);
    for (int p = 0; p < 8; p++)
      foreach (slot_entry[p][i]) begin
        inject_ue(slot_entry[p][i], -1, -1, i % 3 + 1);
        plan_event(now() + 2, p, slot_entry[p][i] & 127);
      end
    wait_cycles(100);
    expect_status(0, 0, 1, 1);
    irq_set(1, now() + 5);
    overflow_high = 255;
    noslot_high = 65535;
    expect_overflow_bit = EITHER;
    case_name("DR-4 slots exhausted: back-to-back updates to a further poisoned entry, on every pool");
    for (int p = 0; p < 8; p++) begin
      int at;
      inject_ue(extra[p]);
      model.drop_before[extra[p]] = 1 << 30;
      write(NOSLOT_COUNT, 0);
      write(LOG_COUNT, 0);
      at = now() + 4;
      plan_event(at, p, extra[p] & 127);
      plan_event(at + 1, p, extra[p] & 127);
      plan_event(at + 2, p, extra[p] & 127);
      plan_event(at + 4, p, extra[p] & 127);
      foreach (slot_entry[p][i])
        if (i % 4 == p % 4)
          plan_event(at + 8 + 2 * i, p, slot_entry[p][i] & 127);
      wait_cycles(40);
      read(NOSLOT_COUNT);
      if (noslot_low < 4)
        fail($sformatf("NOSLOT_COUNT is %0d after four updates of pool %0d found no slot", noslot_low, p));
      read(LOG_COUNT);
      if (overflow_low < 4)
        fail($sformatf("overflow count is %0d after four no-slot reports of pool %0d with the log full",
                       overflow_low, p));
    end
    read(STATUS);
    case_name("DR-4 slots exhausted: a scrape of the poisoned entry creates no recovery");
    scrape_start(extra[2], extra[2], 1);
    wait_cycles(400);
    expect_status(1, 0, 1, 1);
    reg_write(NOSLOT_COUNT, 0, 4'h7, 0, response, answered);
    read(NOSLOT_COUNT);
    if (noslot_low < 1)
      fail("NOSLOT_COUNT is 0 with a scrape waiting for a slot");
    reg_write(LOG_COUNT, 0, 4'h3, 0, response, answered);
    read(LOG_COUNT);
    case_name("DR-4 slots exhausted: late drain with updates of the held entries, every recovery completes");
    for (int p = 0; p < 8; p++)
      log.expect_record(2, extra[p], 0, 100000, 1, -1);
    irq_set(EITHER, 0);
    expect_rebuild_waiting = EITHER;
    expect_recovering = EITHER;
    expect_scrape_busy = EITHER;
    for (int p = 0; p < 8; p++)
      model.drop_before[extra[p]] = -1;
    // One pop lets one rebuild through, so every held entry is updated between any two
    // rebuilds of its pool and a slot freed in the wrong place loses counts.
    for (int round = 0; round < 12 * delta_slots; round++) begin
      log_drain(1);
      for (int p = 0; p < 8; p++)
        foreach (slot_entry[p][i])
          plan_event(now() + 2 + i, p, slot_entry[p][i] & 127);
      wait_cycles(delta_slots + 8);
    end
    log_drain(160);
    scrape_finish();
    wait_recovered();
    log_drain(160);
    log.check_complete();
    write(LOG_COUNT, 0);
    write(STATUS, 0);
    expect_overflow_bit = 0;
    quiet_log = 1;
    write(NOSLOT_COUNT, 0);
    noslot_high = 0;
    overflow_high = 0;
    read(NOSLOT_COUNT);
    read(LOG_COUNT);
    expect_status(0, 0, 0, 0);
    irq_set(0, now() + 5);
    window_check(extra[2], 4'b1111);
    case_name("DR-4 slots exhausted: the entries that found no slot count again");
    for (int p = 0; p < 8; p++)
      plan_event(now() + 2, p, extra[p] & 127);
    wait_cycles(10);
    scrape(20, 128 * 7 + 60, 0);
    for (int p = 0; p < 8; p++) begin
      foreach (slot_entry[p][i])
        window_check(slot_entry[p][i], 4'b1111);
      window_check(extra[p], 4'b0101);
    end
    for (int i = 0; i < 8; i++)
      window_check(128 * i + 70 + i, 4'b0001);
  endtask

  // err_irq may move while a write that changes its cause is in flight
  task automatic irq_write(bit [15:0] address, bit [31:0] value, int after);
    bit [1:0] response;
    int answered;
    irq_set(EITHER, 0);
    reg_write(address, value, 4'hf, 0, response, answered);
    irq_set(after, answered + 5);
  endtask

  task automatic test_log();
    int lanes [$] = '{0, 1, 2, 3};
    int waiting [2];
    bit [31:0] data;
    int answered;
    bit [1:0] response;
    reserve_quiet(100, 127);
    lane_random(6, 10, 0, 99);
    lane_random(7, 15, 0, 99);
    quiet_log = 0;
    irq_set(0, now());
    group = 0;
    pops_racing_pushes();
    fill_log_with_ce(24, lanes);
    case_name("DR-5 full log: err_irq follows IRQ_ENABLE for held records");
    irq_write(IRQ_ENABLE, 32'h2, 1);
    wait_cycles(40);
    read(IRQ_ENABLE);
    irq_write(IRQ_ENABLE, 32'h3c, 0);
    wait_cycles(40);
    irq_write(IRQ_ENABLE, 32'h0, 0);
    case_name("DR-5 full log: CE records beyond 24 are counted as overflow");
    overflow_high = 2;
    irq_set(EITHER, 0);
    inject_ce(128 * 4 + 120, 0, 1);
    inject_ce(128 * 5 + 120, 0, 1);
    wait_log_count(24, 2);
    irq_set(1, now() + 5);
    log.forgive_droppable();
    expect_overflow_bit = 1;
    read(STATUS);
    reg_write(STATUS, 32'hffff_ffff, 4'h1, 0, response, answered);
    reg_write(LOG_COUNT, 32'hffff_ffff, 4'he, 0, response, answered);
    read(STATUS);
    read(LOG_COUNT);
    write(STATUS, 0);
    expect_overflow_bit = 0;
    read(STATUS);
    wait_cycles(20);
    irq_write(LOG_COUNT, 0, 0);
    read(LOG_COUNT);
    case_name("DR-5 full log: eight rebuilt records take the kept places");
    group = 1;
    for (int i = 0; i < 8; i++) begin
      int c = 128 * (2 + i % 4) + 40 + i;
      inject_ue(c);
      plan_event(now() + 2, c >> 7, c & 127);
    end
    wait_log_count(32);
    wait_recovered();
    expect_status(0, 0, 0, 0);
    group = 2;
    scrape_without_slot(3);
    case_name("DR-5 full log: UEs beyond the free places wait for the log");
    group = 3;
    waiting[0] = 128 * 6 + 50;
    waiting[1] = 128 * 7 + 51;
    irq_set(EITHER, 0);
    foreach (waiting[i]) begin
      inject_ue(waiting[i]);
      plan_event(now() + 2, waiting[i] >> 7, waiting[i] & 127);
    end
    wait_cycles(100);
    expect_status(0, 0, 1, 1);
    irq_set(1, now() + 5);
    case_name("models M-9: injections into an entry held in a delta slot change nothing");
    inject_start(waiting[1], 0, flip(12, -1, 1, 0));
    inject_finish();
    inject_start(waiting[1], 0, flip(12, 30, 1, 1));
    inject_finish();
    case_name("DR-8 scrape of an entry whose rebuild waits");
    scrape_start(waiting[0], waiting[0], 1);
    for (int k = 0; k < 4; k++) begin
      plan_event(now() + 2 + k, waiting[0] >> 7, waiting[0] & 127);
      plan_event(now() + 3 + 2 * k, waiting[1] >> 7, waiting[1] & 127);
    end
    wait_cycles(600);
    expect_status(1, 0, 1, 1);
    case_name("DR-5 full log: late drain, one pop lets one rebuild through");
    read(LOG_DATA);
    wait_cycles(60);
    expect_status(EITHER, 0, 1, 1);
    irq_set(EITHER, 0);
    read(LOG_DATA);
    wait_cycles(80);
    expect_status(EITHER, 0, 0, EITHER);
    irq_set(0, now() + 5);
    scrape_finish();
    wait_recovered();
    expect_status(0, 0, 0, 0);
    case_name("DR-5 full log: err_irq while enabled rebuilt records are held");
    irq_write(IRQ_ENABLE, 32'h8, 1);
    wait_cycles(20);
    for (int i = 0; i < 40; i++) begin
      if (kind_left(3) <= 1)
        irq_set(EITHER, 0);
      reg_read(LOG_DATA, data, answered);
      if (data == 0)
        break;
    end
    irq_set(0, now() + 5);
    log.check_complete();
    read(LOG_COUNT);
    irq_write(IRQ_ENABLE, 0, 0);
    window_check(waiting[0], 4'b1111);
    scrape_and_check(waiting[0], waiting[0], 0, 4'b1111);
    scrape_and_check(waiting[1], waiting[1], 0, 4'b1111);
    for (int i = 0; i < 8; i++)
      scrape_and_check(128 * (2 + i % 4) + 40 + i, 128 * (2 + i % 4) + 40 + i, 0);
    log_reads_cut_by_axi_reset();
    log_answers_across_core_reset();
    quiet_log = 1;
  endtask

  // One CE record at a time, found by a planned event, so the records stand in the log in the
  // order of their groups.
  int cut_records;
  int cut_first_group;

  function automatic int cut_records_held();
    int n = 0;
    foreach (log.records[i])
      if (log.records[i].group >= cut_first_group && log.records[i].seen == 0)
        n++;
    return n;
  endfunction

  // Without a poll the injection and the record get a fixed time, for cases that keep read answers waiting.
  task automatic add_ce_record(bit poll = 1);
    int counter = 128 * (cut_records % 6) + 110 + (cut_records / 6) % 10;
    cut_records++;
    group++;
    inject_start(counter, 0, flip(17, -1, 1, 0));
    if (poll)
      inject_finish();
    else
      wait_cycles(60);
    log.expect_record(1, counter, 1, 1, 0, group);
    plan_event(now() + 2, counter >> 7, counter & 127);
    wait_cycles(12);
    if (poll)
      wait_log_count(cut_records_held());
    else
      wait_cycles(60);
  endtask

  function automatic void check_log_kept(bit [31:0] data, string after);
    if (int'(data[5:0]) != cut_records_held())
      fail($sformatf("LOG_COUNT holds %0d records %s, expected %0d", data[5:0], after, cut_records_held()));
  endfunction

  // Reads presented back to back, and aresetn falling delay cycles after the first is presented
  // (none for a negative delay). Every record that no answer carried must stay in the log.
  task automatic log_reads_cut(bit [15:0] addresses [$], int delay, int length);
    bit [31:0] data [$];
    bit [1:0] responses [$];
    int accepted [$];
    int first_edge;
    int answered;
    bit [31:0] count;
    @(posedge aclk);
    first_edge = now() + delay + 2 - delay % 2;
    fork
      axi.read_run(addresses, data, responses, accepted);
      if (delay >= 0)
        axi_reset_from(first_edge, length);
    join
    if (host_trace)
      note($sformatf("%0d of %0d reads answered, AXI reset of %0d cycles at %0d", data.size(), addresses.size(),
                     length, first_edge));
    foreach (data[i]) begin
      check_read(addresses[i], data[i], responses[i], accepted[i], now());
      if (addresses[i] == LOG_COUNT)
        check_log_kept(data[i], "behind a LOG_DATA read");
    end
    if (delay < 0)
      return;
    wait_until(first_edge + 2 * length);
    reg_read(LOG_COUNT, count, answered);
    check_log_kept(count, $sformatf("after %0d LOG_DATA reads and an AXI reset %0d cycles behind the first",
                                    addresses.size(), delay));
  endtask

  task automatic log_reads_cut_by_axi_reset();
    bit [15:0] one [$] = '{LOG_DATA};
    bit [15:0] two [$] = '{LOG_DATA, LOG_DATA};
    int delays [$] = '{8, 12, 18, 22};
    group = 4;
    cut_first_group = 5;
    case_name("log: AXI reset of 1 to 5 cycles 0 to 14 cycles after a LOG_DATA read, the record stays unless taken");
    for (int length = 1; length <= 5; length++)
      for (int delay = 0; delay <= (length == 1 ? 14 : 10); delay += 2) begin
        while (cut_records_held() < 3)
          add_ce_record();
        log_reads_cut(one, delay, length);
      end
    case_name("log: two LOG_DATA reads outstanding, one in the register slice and one in the REC, cut by an AXI reset");
    foreach (delays[i]) begin
      while (cut_records_held() < 3)
        add_ce_record();
      log_reads_cut(two, delays[i], 1 + i % 3);
    end
    case_name("log: LOG_COUNT read right behind LOG_DATA leaves out the popped record");
    log_reads_cut('{LOG_DATA, LOG_COUNT}, -1, 0);
    log_drain();
    log.check_complete();
    read(LOG_COUNT);
  endtask

  // An answer taken after a core reset carries a record of the old log or none, in the order of the reads.
  function automatic void check_old_answer(bit [31:0] data, bit [1:0] response, bit lost, ref bit [31:0] old [$],
                                           input string name);
    if (host_trace)
      note($sformatf("LOG_DATA read %s gave 0x%08h response %0d", name, data, response));
    if (lost)
      fail($sformatf("LOG_DATA read %s held across the core reset lost", name));
    else if (data == 0)
      return;
    else if (response != OKAY || old.size() == 0 || data != old[0])
      fail($sformatf("LOG_DATA read %s held across the core reset gave 0x%08h response %0d, expected 0 or 0x%08h",
                     name, data, response, old.size() == 0 ? 0 : old[0]));
    else
      void'(old.pop_front());
  endfunction

  // Read X waits in the register slice and read Y in the REC across a core reset. Read Z, the
  // first after it, holds the oldest new record while Y is taken, and an AXI reset then discards
  // Z. Taking Y must pop nothing, so both new records are unread after the AXI reset.
  task automatic log_answers_across_core_reset();
    bit [31:0] old [$];
    bit [31:0] data;
    bit [1:0] response;
    int accepted;
    int answered;
    bit lost;
    case_name("log: LOG_DATA answers held in the register slice and the REC across a core reset");
    while (cut_records_held() < 2)
      add_ce_record();
    foreach (log.records[i])
      if (log.records[i].group >= cut_first_group && log.records[i].seen == 0)
        old.push_back({1'b1, 12'd0, 3'(log.records[i].kind), 6'd0, 10'(log.records[i].counter)});
    repeat (2) begin
      axi.read_address_only(LOG_DATA, accepted, lost);
      if (lost)
        fail("LOG_DATA read ahead of the core reset not accepted");
    end
    wait_cycles(60);
    core_reset(2);
    repeat (2)
      add_ce_record(0);

    // X leaves the slice, Y follows it there, and Z takes the oldest new record in the REC
    axi.take_response(data, response, answered, lost);
    check_old_answer(data, response, lost, old, "X");
    axi.read_address_only(LOG_DATA, accepted, lost);
    if (lost)
      fail("LOG_DATA read after the core reset not accepted");
    wait_cycles(60);
    axi.take_response(data, response, answered, lost);
    check_old_answer(data, response, lost, old, "Y");
    wait_cycles(20);
    axi_reset(2);
    wait_cycles(10);
    reg_read(LOG_COUNT, data, answered);
    check_log_kept(data, "after Y, held across a core reset, was taken and an AXI reset discarded Z");
    inject_finish();
    log_drain();
    log.check_complete();
    read(LOG_COUNT);
  endtask

  // The idle lanes let the scrub find each CE at its own time while LOG_DATA is read back to
  // back, so pushes meet pops. The 35 records also move the oldest place of the full log below
  // away from place 0.
  task automatic pops_racing_pushes();
    bit done = 0;
    case_name("log: CE records pushed while LOG_DATA is read back to back");
    fork
      begin
        for (int k = 0; k < 35; k++)
          inject_ce(128 * (k % 6) + 100 + k / 6, 3000);
        wait_cycles(400);
        done = 1;
      end
      begin
        bit [31:0] data;
        int answered;
        while (!done)
          reg_read(LOG_DATA, data, answered);
      end
    join
    log_drain();
    log.check_complete();
    read(LOG_COUNT);
  endtask

  // models M-5 and M-10 with the log full, so each pop lets exactly one rebuild of the pool through
  task automatic scrape_without_slot(int lane);
    int held [$];
    int target = 128 * lane + 80;
    int late [2] = '{128 * lane + 81, 128 * lane + 82};
    int old_overflow_high = overflow_high;
    int at;
    bit done = 0;
    bit [31:0] data;
    case_name("models M-10: every slot of the pool held, then a new UE");
    irq_set(EITHER, 0);
    for (int k = 0; k < 3; k++)
      for (int c = target; c <= late[1]; c++)
        plan_event(now() + 2 + 3 * k + c - target, lane, c & 127);
    wait_cycles(12);
    scrape_and_check(target, late[1], 0);
    for (int c = target; c <= late[1]; c++)
      plan_event(now() + 2 + c - target, lane, c & 127);

    // the lane at full rate keeps the scrub away from the poisoned entries
    lane_full(lane, random_range(0, 15), 0, 30);
    for (int i = 0; i < delta_slots; i++) begin
      held.push_back(128 * lane + 60 + i);
      inject_ue(held[i]);
      plan_event(now() + 2, lane, held[i] & 127);
    end
    wait_cycles(100);
    expect_status(0, 0, 1, 1);
    inject_ue(target);
    log.expect_record(2, target, 0, 100000, 1, -1);
    foreach (late[i])
      log.expect_record(2, late[i], 0, 100000, 1, -1);
    overflow_high = 255;
    noslot_high = 65535;
    expect_overflow_bit = EITHER;

    // With every cycle an event, the rebuild and the scrape both wait in the pool, and three
    // idle cycles then put the scrape one or two slots behind the rebuild, so it finds no slot
    // although the rebuild-done of that slot reaches the REC first.
    case_name("models M-5 and M-10: a scrape one or two slots behind a rebuild finds no free slot");
    lane_every(lane, 0, 30);
    wait_cycles(8);
    scrape_start(target, target, 1);
    log_drain(1);
    wait_cycles(100);
    at = now() + 4;
    for (int k = 0; k < 3; k++)
      plan_idle(at + k, lane);
    wait_until(at + 2);
    lane_full(lane, random_range(0, 15), 0, 30);
    wait_cycles(100);
    expect_status(1, 0, 1, 1);
    expect_scrape_busy = EITHER;

    case_name("models M-10: the next rebuild-done of the pool lets the waiting scrape take a slot");
    log_drain(1);
    wait_cycles(200);
    write(NOSLOT_COUNT, 0);
    group = -1;
    foreach (late[i]) begin
      inject_ue(late[i]);
      model.may_drop[late[i]] = 1;
    end
    group = 2;
    for (int k = 0; k < 2; k++)
      foreach (late[i])
        plan_event(now() + 2 + 2 * k + i, lane, late[i] & 127);
    wait_cycles(40);
    read(NOSLOT_COUNT);
    if (noslot_low < 1)
      fail($sformatf("counters %0d and %0d both found a free slot, so the waiting scrape took none",
                     late[0], late[1]));

    case_name("models M-10: the scrape completes once its entry is rebuilt");
    for (int i = 0; i <= delta_slots && !done; i++) begin
      log_drain(1);
      foreach (held[k])
        plan_event(now() + 2 + k, lane, held[k] & 127);
      wait_cycles(150);
      scrape_poll(done);
    end
    if (!done)
      scrape_finish(500);
    foreach (late[i]) begin
      model.may_drop[late[i]] = 0;
      plan_event(now() + 2 + i, lane, late[i] & 127);
    end
    wait_cycles(20);
    for (int i = 0; i < delta_slots; i++) begin
      axi_read_raw(STATUS, data);
      if (!data[11] && !data[12])
        break;
      log_drain(1);
      wait_cycles(150);
    end
    lane_off(lane);
    expect_status(0, 0, 0, 0);
    scrape_and_check(held[0], held[delta_slots - 1], 0);
    scrape_and_check(target, late[1], 0, 4'b1111);
    write(NOSLOT_COUNT, 0);
    noslot_high = 0;
    read(NOSLOT_COUNT);
    write(LOG_COUNT, 0);
    write(STATUS, 0);
    overflow_high = old_overflow_high;
    read(LOG_COUNT);
    irq_set(0, now() + 5);
  endtask

  function automatic int kind_left(int kind);
    int n = 0;
    foreach (log.records[i])
      if (log.records[i].kind == kind && log.records[i].seen < log.records[i].at_least)
        n += log.records[i].at_least - log.records[i].seen;
    return n;
  endfunction


  // DR-6: core reset alone in mid-traffic

  task automatic probe_reset(int at, int length);
    // entries 10 to 24 see one event at each edge from two before the reset to three after it
    for (int lane = 0; lane < 8; lane++) begin
      plan_event(at - 2, lane, 10);
      plan_event(at - 1, lane, 11);
      plan_event(at, lane, 12);
      plan_event(at + 1, lane, 13);
      plan_event(at + 2, lane, 14);
      if (length > 3) begin
        plan_event(at + length - 2, lane, 15);
        plan_event(at + length - 1, lane, 16);
      end
      plan_event(at + length, lane, 17);
      plan_event(at + length + 1, lane, 18);
      plan_event(at + length + 2, lane, 19);
      plan_event(at + length + 3, lane, 20);
      plan_event(at + length + 4, lane, 21);
    end
  endtask

  // ready that rises at the stated edge is first seen by the master one aclk edge later
  task automatic check_ready_after(int release_edge, int accepted, string what);
    int bound = release_edge + 1;
    int count = 0;
    while (count < 5) begin
      bound++;
      if (bound % 2 == 0)
        count++;
    end
    if (accepted > bound)
      fail($sformatf("%s accepted at cycle %0d, after the bound %0d", what, accepted, bound));
  endtask

  task automatic test_core_reset();
    int at;
    bit [31:0] data;
    bit [1:0] response;
    int accepted;
    int answered;
    bit lost;
    reserve_quiet(120, 127);
    for (int e = 8; e < 24; e++)
      for (int lane = 0; lane < 8; lane++)
        reserved[128 * lane + e] = 1;
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15), 24, 119);
    lane_every(5, 24, 119);
    case_name("DR-6 core reset: registers, log, scrape and injection are busy before it");
    write(IRQ_ENABLE, 32'h2);
    write(INJECT_BITS, 32'h1_0085);
    inject_ce(128 * 0 + 120);
    irq_set(EITHER, 0);
    scrape_start(128 * 5 + 30, 128 * 5 + 40, 1);
    inject_start(128 * 5 + 121, 0, flip(3, -1, 1, 0));
    wait_cycles(100);
    expect_status(1, 1, 0, 0);
    case_name("DR-6 core reset: twenty cycles in mid-traffic, events at the edges around it");
    at = now() + 40;
    probe_reset(at, 20);
    fork
      core_reset(20, at);
      begin
        wait_until(at + 16);
        raw_read(STATUS, data, response, accepted, answered, lost);
        check_ready_after(at + 20, accepted, "STATUS read presented before the reset ended");
        check_status(data, accepted, answered);
        if (response != OKAY)
          fail("STATUS read after the core reset answered SLVERR");
      end
    join
    lane_full(5, 3, 24, 119);
    read(SCRAPE_CMD);
    read(INJECT_CMD);
    write(IRQ_ENABLE, 32'h3e);
    write(SCRAPE_RANGE, 32'h0200_0100);
    write(INJECT_BITS, 32'h3_8182);
    case_name("DR-7 core reset: a window read waiting in the sweep gets SLVERR from a further reset");
    begin
      int second = now() + 80;
      if (second > core_release_at + SWEEP - 40)
        fail("bench: the sweep ends before the second reset");
      fork
        begin
          raw_read(WINDOW + 16'(16 * 300), data, response, accepted, answered, lost);
          if (response != SLVERR)
            fail($sformatf("window read open across a core reset answered %0d at %0d", response, answered));
        end
        begin
          probe_reset(second, 1);
          core_reset(1, second);
        end
        begin
          bit [1:0] write_response;
          int write_accepted;
          int write_answered;
          bit write_lost;
          wait_until(second + 1);
          raw_write(IRQ_ENABLE, 32'h3e, 4'hf, 0, write_response, write_accepted, write_answered, write_lost);
          case_name("DR-6 core reset: one cycle, and a write in the first cycle after it");
          check_ready_after(second + 1, write_accepted, "IRQ_ENABLE write presented in the reset cycle");
          check_write(IRQ_ENABLE, 32'h3e, 4'hf, write_response);
        end
      join
    end
    case_name("models M-7: a double-bit injection into an entry unwritten since the reset");
    begin
      int slot;
      int spacing [$] = '{3};
      inject_in_slot(128 * 4 + 110, flip(7, 50, 1, 1), spacing, slot);
      log.expect_record(3, 128 * 4 + 110, 1, 1, 0, -1, now() + 3000);
    end
    read(IRQ_ENABLE);
    write(IRQ_ENABLE, 0);
    read(SCRAPE_RANGE);
    read(INJECT_BITS);
    read(SCRAPE_CMD);
    read(INJECT_CMD);
    read(LOG_COUNT);
    read(LOG_DATA);
    read(NOSLOT_COUNT);
    for (int w = 1; w < 4; w++)
      read(WINDOW + 16'(16 * 77 + 4 * w));
    read(STATUS);
    wait_sweep();
    for (int lane = 0; lane < 8; lane++)
      lane_off(lane);
    wait_cycles(20);
    case_name("DR-6 core reset: which events were counted");
    for (int lane = 0; lane < 8; lane++)
      scrape_and_check(128 * lane + 8, 128 * lane + 23, 0);
    scrape_and_check(128 * 4 + 110, 128 * 4 + 110, 0, 4'b1111);
    log_drain();
    log.check_complete();
    for (int i = 0; i < 8; i++) begin
      int c = random_range(0, 1023);
      scrape_and_check(c, c, 0);
    end
    log_drain();
    read(LOG_COUNT);
    reset_with_rebuild_held();
    reset_near_rebuild();
    access_at_core_release();
  endtask

  // A double-bit injection in the one idle slot of a full lane, with an event of the entry one
  // slot behind it, so the UE is found at a known cycle.
  task automatic poison_in_slot(int counter, bit [31:0] bits, output int at);
    int lane = counter >> 7;
    blocked[counter] = 1;
    lane_every(lane, 24, 119);
    wait_cycles(4);
    inject_start(counter, 0, bits);
    wait_cycles(40);
    at = now() + 6;
    plan_idle(at, lane);
    plan_event(at + 1, lane, counter & 127);
    wait_until(at);
    model.inject_ue(counter);
  endtask

  // Both lanes of slice 0 stay at 16 events in 16 cycles, so the rebuild writes never find a
  // free slot before the reset.
  task automatic reset_with_rebuild_held();
    int at;
    case_name("DR-6 core reset while rebuild writes wait for a free slot in both pools of slice 0");
    all_lanes_off();
    for (int lane = 0; lane < 2; lane++) begin
      plan_event(now() + 2, lane, 123, 5000 + lane);
      plan_event(now() + 4, lane, 123, 16383);
    end
    wait_cycles(10);
    scrape_and_check(123, 123, 0, 4'b1111);
    scrape_and_check(128 + 123, 128 + 123, 0, 4'b1111);
    for (int lane = 0; lane < 2; lane++) begin
      poison_in_slot(128 * lane + 123, flip(5 + lane, 40, 1, 1), at);
      wait_cycles(4);
      inject_finish();
    end
    wait_cycles(200);
    expect_status(0, 0, 0, 1);
    core_reset(20);
    all_lanes_off();
    blocked[123] = 0;
    blocked[128 + 123] = 0;
    wait_sweep();
    expect_status(0, 0, 0, 0);
    read(LOG_COUNT);
    wait_cycles(100);
    log_drain();
    for (int lane = 0; lane < 2; lane++) begin
      scrape_and_check(128 * lane, 128 * lane, 0, 4'b1111);
      scrape_and_check(128 * lane + 120, 128 * lane + 127, 0, 4'b1111);
    end
    log_drain();
    read(LOG_COUNT);
  endtask

  // No record of a rebuild cut by a core reset may reach the log after it, whatever stage the
  // rebuild had reached.
  task automatic reset_near_rebuild();
    case_name("DR-6 core reset of one cycle at each distance from a UE whose rebuild runs");
    for (int d = 14; d < 46; d++) begin
      int lane = d % 8;
      int counter = 128 * lane + 124;
      int at;
      poison_in_slot(counter, flip(9, 30, lane % 2, 1), at);
      wait_until(at + 2);
      lane_off(lane);
      core_reset(1, at + d);
      blocked[counter] = 0;
      wait_cycles(30);
      read(LOG_COUNT);
      read(LOG_DATA);
      wait_sweep();
      read(LOG_COUNT);
      expect_status(0, 0, 0, 0);
    end
  endtask

  // The write and the read are presented right after edge k, whatever its phase of aclk, so a
  // ready left high from before the reset would take them while the core side is still in reset.
  task automatic access_at_core_release();
    for (int length = 1; length <= 2; length++)
      for (int odd = 0; odd < 2; odd++) begin
        int at;
        int release_edge;
        bit [31:0] data;
        bit [1:0] read_response;
        bit [1:0] write_response;
        int read_accepted;
        int write_accepted;
        int answered;
        bit read_lost;
        bit write_lost;
        string phase = odd ? "odd" : "even";
        case_name($sformatf("DR-7 core reset of %0d cycles released at an %s edge, IRQ_ENABLE written and read at once",
                            length, phase));
        write(IRQ_ENABLE, 32'h3e);
        read(IRQ_ENABLE);
        at = now() + 8;
        if ((at + length) % 2 != odd)
          at++;
        release_edge = at + length;
        fork
          core_reset(length, at);
          begin
            wait_until(release_edge);
            fork
              axi.write(IRQ_ENABLE, 32'h14, 4'hf, 0, write_response, write_accepted, answered, write_lost);
              axi.read(IRQ_ENABLE, data, read_response, read_accepted, answered, read_lost);
            join
          end
        join
        if (write_lost || read_lost)
          fail("IRQ_ENABLE access presented at the core reset release lost");
        check_ready_after(release_edge, write_accepted, "IRQ_ENABLE write presented at the release");
        check_ready_after(release_edge, read_accepted, "IRQ_ENABLE read presented at the release");
        if (write_response != OKAY)
          fail($sformatf("IRQ_ENABLE write presented at the release of a core reset of %0d cycles answered %0d",
                         length, write_response));
        else
          reg_irq_enable = 32'h14;
        if (read_response != OKAY)
          fail($sformatf("IRQ_ENABLE read presented at the release of a core reset of %0d cycles answered %0d",
                         length, read_response));
        else if (data != 0 && data != 32'h14)
          fail($sformatf("IRQ_ENABLE read presented at the release gave 0x%08h, expected 0 or 0x14", data));
        raw_read(IRQ_ENABLE, data, read_response, read_accepted, answered, read_lost);
        expect_word("IRQ_ENABLE after the write at the release", read_response, data, 32'h14);
      end
    write(IRQ_ENABLE, 0);
  endtask

  // DR-7: AXI reset alone in mid-traffic

  task automatic axi_reset(int length);
    @(posedge aclk);
    next_axi_reset = 0;
    repeat (length)
      @(posedge aclk);
    next_axi_reset = 1;
    @(posedge aclk);
  endtask

  // aresetn sampled 0 at length edges of aclk from edge at of clk
  task automatic axi_reset_from(int at, int length);
    if (at % 2 != 0 || now() > at - 2)
      fail($sformatf("bench: AXI reset planned at %0d from cycle %0d", at, now()));
    wait_until(at - 2);
    next_axi_reset = 0;
    wait_until(at + 2 * length - 2);
    next_axi_reset = 1;
  endtask

  // A response that the slave has ready when a short AXI reset arrives must not appear after it,
  // and must not answer the read that the master presents in the first cycle after the reset.
  task automatic reset_behind_transfer(bit is_read, int distance, int length);
    bit [31:0] value = distance % 2 ? 32'h155 : 32'h2aa;
    bit [31:0] data;
    bit [1:0] response;
    int accepted;
    int answered;
    bit lost;
    int release_edge;
    string what = is_read ? "read of ID" : "write";
    @(posedge aclk);
    fork
      if (is_read) begin
        axi.read(ID, data, response, accepted, answered, lost);
        if (!lost)
          check_read(ID, data, response, accepted, answered);
      end else begin
        axi.write(INJECT_BITS, value, 4'hf, 0, response, accepted, answered, lost);
        if (!lost)
          check_write(INJECT_BITS, value, 4'hf, response);
      end
      begin
        int reads = axi.read_handshakes;
        int addresses = axi.address_handshakes;
        int beats = axi.data_handshakes;
        do
          @(axi.sampled);
        while (is_read ? axi.read_handshakes == reads
                       : axi.address_handshakes == addresses || axi.data_handshakes == beats);
        release_edge = now() + 2 * (distance + length);
        axi_reset_from(now() + 2 * distance, length);
      end
    join
    if (host_trace)
      note($sformatf("%s accepted %0d and %0s, AXI reset of %0d cycles %0d cycles behind it", what, accepted,
                     lost ? "cut" : "answered", length, distance));
    if (is_read)
      value = reg_inject_bits;
    wait_until(release_edge);
    axi.read(INJECT_BITS, data, response, accepted, answered, lost);
    check_axi_ready_after(accepted, "INJECT_BITS read presented at the release");
    if (lost || response != OKAY)
      fail($sformatf("INJECT_BITS read after an AXI reset of %0d cycles lost or answered SLVERR", length));
    else if (data != value && data != reg_inject_bits)
      fail($sformatf("INJECT_BITS read after an AXI reset of %0d cycles, %0d cycles behind a %s, gave 0x%08h",
                     length, distance, what, data));
    else
      reg_inject_bits = data;
    wait_cycles(8);
  endtask

  task automatic stale_responses();
    case_name("DR-7 AXI reset of 1 to 3 cycles, 3 to 6 cycles behind a write and a read, bready and rready at 1");
    axi.hold_ready(1);
    for (int is_read = 0; is_read < 2; is_read++)
      for (int length = 1; length <= 3; length++)
        for (int distance = 3; distance <= 6; distance++)
          reset_behind_transfer(is_read, distance, length);
    axi.hold_ready(0);
    read(INJECT_BITS);
  endtask

  // ready that rises at edge m+5 of aclk is first seen by the master at edge m+6
  function automatic void check_axi_ready_after(int accepted, string what);
    if (accepted > axi_release_at + 12)
      fail($sformatf("%s accepted at %0d, release at %0d", what, accepted, axi_release_at));
  endfunction

  task automatic test_axi_reset();
    bit [31:0] data;
    bit [1:0] response;
    int accepted;
    int answered;
    bit lost;
    bit taken;
    reserve_quiet(120, 127);
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15));
    write(IRQ_ENABLE, 32'h10);
    write(SCRAPE_RANGE, 32'h0123_0045);
    write(INJECT_BITS, 32'h2_1a83);
    case_name("DR-7 AXI reset: a write address without data, during a scrape");
    scrape_start(384, 447, 1);
    wait_cycles(30);
    axi.address_only(IRQ_ENABLE, taken);
    if (!taken)
      fail("write address not accepted");
    axi_reset(8);
    raw_read(IRQ_ENABLE, data, response, accepted, answered, lost);
    check_axi_ready_after(accepted, "read after the AXI reset");
    check_read(IRQ_ENABLE, data, response, accepted, answered);
    read(SCRAPE_RANGE);
    read(INJECT_BITS);
    read(ID);
    scrape_finish();
    for (int c = 384; c < 448; c += 3)
      window_check(c, 4'b0101);
    case_name("DR-7 AXI reset: a read accepted before it gets no answer");
    fork
      raw_read(ID, data, response, accepted, answered, lost);
      begin
        int count = axi.read_handshakes;
        while (axi.read_handshakes == count)
          @(posedge aclk);
        axi_reset(6);
      end
    join
    if (!lost)
      fail("read across the AXI reset was answered");
    read(STATUS);
    read(IRQ_ENABLE);
    case_name("DR-7 AXI reset: a write accepted before it is done or not, and gets no answer");
    fork
      raw_write(IRQ_ENABLE, 32'h4, 4'hf, 0, response, accepted, answered, lost);
      begin
        int count = axi.address_handshakes;
        while (axi.address_handshakes == count)
          @(posedge aclk);
        axi_reset(6);
      end
    join
    raw_read(IRQ_ENABLE, data, response, accepted, answered, lost);
    if (response != OKAY || (data != 32'h10 && data != 32'h4))
      fail($sformatf("IRQ_ENABLE reads 0x%08h after a write cut by the AXI reset", data));
    write(IRQ_ENABLE, 32'h10);
    stale_responses();
    case_name("DR-7 AXI reset: a window read open in the sweep, then a status read");
    inject_start(128 * 6 + 122, 0, flip(9, -1, 0, 1));
    inject_finish();
    log.expect_record(1, 128 * 6 + 122);
    core_reset(4);
    lane_every(6, 0, 119);
    inject_start(128 * 6 + 123, 0, flip(9, -1, 0, 1));
    wait_until(core_release_at + 40);
    fork
      raw_read(WINDOW + 16'(16 * 200), data, response, accepted, answered, lost);
      begin
        int count = axi.read_handshakes;
        while (axi.read_handshakes == count)
          @(posedge aclk);
        repeat (3)
          @(posedge aclk);
        axi_reset(6);
      end
    join
    if (!lost)
      fail("window read across the AXI reset was answered");
    expect_inject_busy = 1;
    raw_read(STATUS, data, response, accepted, answered, lost);
    check_axi_ready_after(accepted, "read after the AXI reset");
    if (answered < core_release_at + SWEEP)
      fail($sformatf("read answered at %0d before the window read from before the AXI reset was discarded",
                     answered));
    check_read(STATUS, data, response, accepted, answered);
    read(ID);
    lane_full(6, 5, 0, 119);
    inject_finish();
    log.expect_record(1, 128 * 6 + 123);
    wait_until_seen(128 * 6 + 123, SCRUB_BOUND + 1000);
    log.check_complete();
    for (int c = 780; c < 800; c++)
      scrape_and_check(c, c, c % 2);
  endtask

  // DR-8 and DR-16: scrapes of recovering entries, snapshot errors

  task automatic test_recover();
    int counter;
    int due;
    reserve_quiet(120, 127);
    for (int lane = 0; lane < 8; lane++)
      lane_random(lane, random_range(6, 15), 0, 119);
    wait_cycles(200);
    case_name("DR-8 scrape that finds a new UE");
    for (int i = 0; i < 6; i++) begin
      counter = random_range(0, 1023);
      if (reserved[counter])
        continue;
      scrape_and_check(counter, counter, i % 2, 4'b1111);
      wait_cycles(random_range(20, 200));
      blocked[counter] = 1;
      inject_ue(counter, -1, -1, i % 3 + 1);
      scrape_start(counter, counter, 1);
      blocked[counter] = 0;
      scrape_finish();
      window_check(counter, 4'b1111);
      wait_cycles(50);
      scrape_and_check(counter, counter, 0, 4'b1111);
      log_drain();
    end
    case_name("DR-8 scrape of a range holding several recovering entries");
    for (int i = 0; i < 4; i++)
      inject_ue(128 * 3 + 10 + 7 * i, -1, -1, 3);
    scrape_and_check(128 * 3, 128 * 3 + 40, 1);
    scrape_and_check(128 * 3, 128 * 3 + 40, 0);
    log_drain();
    case_name("models M-8: events one to five slots behind a double-bit injection, on every pool");
    for (int lane = 0; lane < 8; lane++) begin
      int slot;
      int d = lane % 5 + 1;
      int spacing [$];
      counter = 128 * lane + 100 + d;
      spacing = '{d, d + 1, d + 3};
      scrape_and_check(counter, counter, lane % 2, 4'b0101);
      for (int k = 0; k < 3; k++)
        plan_event(now() + 3 + 2 * k, lane, counter & 127);
      wait_cycles(10);
      inject_in_slot(counter, flip(d, 40 + d, lane % 3 != 2, lane % 3 != 1), spacing, slot);
      log.expect_record(3, counter, 1, 1, 0, -1, now() + 2000);
      wait_until_seen(counter);
      wait_recovered();
      expect_status(0, 0, 0, 0);
      scrape_and_check(counter, counter, 0, 4'b1111);
    end
    case_name("models M-8: an event one slot behind a single-bit injection");
    for (int lane = 1; lane < 8; lane += 2) begin
      int slot;
      int spacing [$];
      spacing = '{lane % 4 + 1, lane % 4 + 2};
      counter = 128 * lane + 110;
      inject_in_slot(counter, flip(33 - lane, -1, lane % 4 == 1, lane % 4 == 3), spacing, slot);
      log.expect_record(1, counter, 1, 1, 0, -1, now() + 2000);
      wait_until_seen(counter);
      scrape_and_check(counter, counter, 0, 4'b1111);
    end
    case_name("DR-16 snapshot bits 123 to 127 are unused");
    counter = 128 * 2 + 70;
    scrape_and_check(counter, counter, 0, 4'b1111);
    inject_start(counter, 1, flip(123 + random_range(0, 1), 125 + random_range(0, 2), 0, 0));
    inject_finish();
    window_check(counter, 4'b1111);
    case_name("DR-16 snapshot CE corrected and logged as kind 5, in every bank");
    for (int bank = 0; bank < 4; bank++) begin
      counter = 256 * bank + 128 * (bank % 2) + 33 + 11 * bank;
      scrape_and_check(counter, counter, bank % 2, 4'b1111);
      inject_snapshot(counter, 0);
      wait_until_seen(counter);
      window_check(counter, 4'b1111);
    end
    case_name("DR-16 snapshot UE, then a UE in the counter, rebuilt from zero and logged as kind 4");
    counter = 256 * 2 + 33 + 22;
    inject_snapshot(counter, 1);
    window_check(counter, 4'b1111);
    wait_cycles(400);
    log_drain();
    inject_ue(counter);
    wait_cycles(100);
    window_check(counter, 4'b1111);
    wait_until_seen(counter);
    scrape_and_check(counter, counter, 0, 4'b1111);
    scrape_and_check(counter, counter, 1, 4'b1111);
    case_name("DR-16 snapshot UE cleared by the next scrape");
    counter = 128 * 6 + 90;
    scrape_and_check(counter, counter, 0, 4'b1111);
    inject_snapshot(counter, 1);
    window_check(counter, 4'b1111);
    scrape_and_check(counter, counter, 0, 4'b1111);
    inject_ue(counter);
    wait_until_seen(counter);
    scrape_and_check(counter, counter, 0, 4'b1111);
    scrape_finds_ce();
    rebuilds_together();
    rebuild_from_corrected_snapshot();
    all_lanes_off();
    wait_cycles(200);
    log_drain();
    log.check_complete();
  endtask

  // A full lane leaves the scrub one step in 16 cycles, so the scrape is almost always the
  // first operation to read the flipped word. Either way the record is kind 1.
  task automatic scrape_finds_ce();
    case_name("DR-8 a scrape that corrects a CE logs it, on every lane");
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15), 0, 111);
    for (int k = 0; k < 12; k++) begin
      int lane = k < 8 ? k : 5;
      int counter = 128 * lane + 112 + k % 4;
      blocked[counter] = 1;
      inject_ce(counter, 2000);
      scrape_and_check(counter, counter, k % 2, 4'b1111);
      blocked[counter] = 0;
    end
    wait_cycles(100);
    log_drain();
    log.check_complete();
  endtask

  // The snapshot flip lands after the counter's injection and just before the event that finds
  // the UE, so the rebuild reads the word before the bank's scrub repairs it. The rebuild read
  // corrects and writes back the word, so exactly one kind 5 record is logged.
  task automatic rebuild_from_corrected_snapshot();
    int bits [8] = '{2, 21, 40, 56, 60, 79, 98, 113};
    case_name("DR-16 rebuild from a snapshot word with a single-bit error in a data bit, in every bank");
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15), 0, 111);
    for (int k = 0; k < 8; k++) begin
      int counter = 128 * k + 116 + k % 4;
      for (int i = 0; i < 3; i++)
        plan_event(now() + 2 + 2 * i, k, counter & 127);
      wait_cycles(10);
      scrape_and_check(counter, counter, 0, 4'b1111);
      blocked[counter] = 1;
      inject_ue(counter, -1, -1, k % 3 + 1);
      inject_start(counter, 1, flip(bits[k], -1, 0, 0));
      inject_finish();
      log.expect_record(5, counter, 1, 1, 0, group, now() + 2000);
      plan_event(now() + 2, k, counter & 127);
      wait_until_seen(counter);
      blocked[counter] = 0;
      scrape_and_check(counter, counter, 0, 4'b1111);
    end
  endtask

  // Every pool finds a UE in the same cycle, so the sequencer reads the snapshots of other
  // pools while each rebuild is in flight. The snapshots differ from one another, and one pool
  // per round has an uncorrectable snapshot.
  task automatic rebuilds_together();
    case_name("DR-16 rebuilds of all eight pools at once, one of them from an uncorrectable snapshot");
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15), 0, 119);
    for (int e = 120; e < 128; e++)
      for (int lane = 0; lane < 8; lane++)
        plan_event(now() + 2 + 3 * (e - 120) + (lane + e) % 3, lane, e);
    wait_cycles(40);
    for (int lane = 0; lane < 8; lane++)
      scrape_and_check(128 * lane + 120, 128 * lane + 127, 0, 4'b0101);
    for (int round = 0; round < 8; round++) begin
      int at;
      inject_snapshot(128 * round + 120 + round, 1);
      for (int lane = 0; lane < 8; lane++)
        inject_ue(128 * lane + 120 + round, -1, -1, lane % 3 + 1);
      at = now() + 4;
      for (int lane = 0; lane < 8; lane++)
        plan_event(at, lane, 120 + round);
      for (int lane = 0; lane < 8; lane++)
        wait_until_seen(128 * lane + 120 + round);
      wait_recovered();
    end
    for (int lane = 0; lane < 8; lane++)
      scrape_and_check(128 * lane + 120, 128 * lane + 127, 0, 4'b1111);
  endtask

  task automatic wait_until_seen(int counter, int limit = 8000);
    int start = now();
    while (log.pending(counter)) begin
      if (now() - start > limit) begin
        fail($sformatf("log record for counter %0d never appeared", counter));
        return;
      end
      wait_cycles(100);
      log_drain();
    end
  endtask

  // DR-10: scrub progress under continuous scrapes

  task automatic test_scrub();
    int spread [10] = '{1, 6, 11, 21, 26, 37, 42, 52, 60, 63};
    int targets [$];
    int next_injection;
    int next_drain;
    int stop;
    bit done;
    reserve_spread();
    foreach (spread[i]) begin
      reserved[spread[i]] = 1;
      targets.push_back(spread[i]);
    end
    for (int lane = 1; lane < 8; lane++)
      foreach (quiet_entry[i])
        targets.push_back(128 * lane + quiet_entry[(i + lane) % 4]);
    for (int lane = 0; lane < 8; lane++)
      lane_full(lane, random_range(0, 15));
    case_name("DR-10 scrub: CE in entries never scraped, continuous scrapes at the full event rate");
    next_injection = now() + 100;
    next_drain = now() + 512;
    stop = now() + 200 + 100 * targets.size() + SCRUB_BOUND + 800;
    scrape_start(64, 127, 0);
    while (now() < stop) begin
      scrape_poll(done);
      if (done)
        scrape_start(64, 127, 0);
      if (targets.size() != 0 && now() >= next_injection) begin
        inject_ce(targets.pop_front(), SCRUB_BOUND + 600);
        next_injection = now() + 100;
      end
      if (now() >= next_drain) begin
        log_drain();
        next_drain = now() + 512;
      end
    end
    scrape_finish();
    log_drain();
    log.check_complete();
    for (int c = 64; c < 128; c++)
      window_check(c, 4'b0001);
    counter_code();
  endtask

  // single-bit error of a chosen bit in both words, with a bit B field that must be ignored
  task automatic inject_bit_ce(int counter, int a, int b_field);
    bit [31:0] bits = flip(a, -1, 1, 1);
    bits[14:8] = 7'(b_field);
    inject_start(counter, 0, bits);
    inject_finish();
    log.expect_record(1, counter, 1, 1, 0, group, now() + 2000);
  endtask

  task automatic counter_code();
    all_lanes_off();
    for (int lane = 2; lane < 8; lane++)
      lane_random(lane, 8, 0, 119);
    wait_cycles(20);
    case_name("ECC: an injection that selects neither word flips nothing, events one to three slots behind");
    for (int lane = 0; lane < 2; lane++) begin
      int slot;
      int spacing [$] = '{1, 2, 3};
      int counter = 128 * lane + 121;
      inject_in_slot(counter, flip(20 + lane, -1, 0, 0), spacing, slot);
      lane_off(lane);
    end
    wait_cycles(300);
    log_drain();
    log.check_complete();
    case_name("ECC: every bit 0 to 63 of both words flipped alone, in both pools of slice 0");
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = 0; e < 64; e++)
        plan_event(now() + 4 + e, lane, e);
      wait_cycles(80);
      for (int a = 0; a < 64; a++) begin
        inject_bit_ce(128 * lane + a, a, 63 - a);
        if (a % 8 == 7)
          log_drain();
      end
      wait_cycles(400);
      log_drain();
      log.check_complete();
      scrape_and_check(128 * lane, 128 * lane + 63, 0, 4'b1111);
    end
    case_name("ECC: each check bit flipped with the overall parity bit is uncorrectable, in each word alone");
    for (int lane = 0; lane < 2; lane++)
      for (int i = 0; i < 12; i++) begin
        int counter = 128 * lane + 64 + i;
        plan_event(now() + 2, lane, counter & 127);
        wait_cycles(10);
        inject_ue(counter, 57 + i / 2, 63, i % 2 + 1);
        plan_event(now() + 2, lane, counter & 127);
        wait_until_seen(counter);
      end
    wait_recovered();
    for (int lane = 0; lane < 2; lane++)
      scrape_and_check(128 * lane + 64, 128 * lane + 75, 0, 4'b1111);
    all_lanes_off();
    wait_cycles(200);
    log_drain();
    log.check_complete();
  endtask

  task automatic test_window();
    int counter = 128 + 9;
    int other = 128 * 3 + 17;
    bit [31:0] data;
    bit [1:0] response;
    int answered;
    int accepted;
    bit lost;
    case_name("axi: window words 1 to 3 with no latched value");
    for (int w = 1; w < 4; w++)
      read(WINDOW + 16'(16 * counter + 4 * w));
    reserve_quiet(120, 127);
    lane_full(1, 4, 0, 15);
    lane_full(3, 9, 10, 30);
    lane_random(0, 12);
    lane_random(5, 15);
    wait_cycles(100);
    case_name("DR-11 window: reads interleaved with scrapes are never torn");
    for (int round = 0; round < 8; round++) begin
      read(WINDOW + 16'(16 * counter));
      scrape(counter, counter, round % 2);
      for (int w = 3; w > 0; w--)
        read(WINDOW + 16'(16 * counter + 4 * w));
      window_check(counter, 4'b1111);
      read(WINDOW + 16'(16 * counter));
      scrape_start(counter, counter, round % 3 == 0);
      for (int w = 1; w < 4; w++)
        read(WINDOW + 16'(16 * counter + 4 * w));
      scrape_finish();
      read(WINDOW + 16'(16 * counter + 8));
    end
    case_name("DR-11 window: the latch belongs to one counter");
    scrape(other, other, 0);
    read(WINDOW + 16'(16 * counter));
    read(WINDOW + 16'(16 * other + 8));
    read(WINDOW + 16'(16 * counter + 12));
    read(WINDOW + 16'(16 * other));
    read(WINDOW + 16'(16 * counter + 4));
    read(WINDOW + 16'(16 * other + 4));
    case_name("axi: every register, unmapped reads and writes");
    foreach (test_addresses[i])
      read(test_addresses[i]);
    foreach (test_addresses[i])
      if (!writable(test_addresses[i]))
        write(test_addresses[i], 32'hffff_ffff);
    case_name("axi: strobes other than 4'hF change nothing");
    irq_set(EITHER, 0);
    write(IRQ_ENABLE, 32'h14);
    write(SCRAPE_RANGE, 32'h0044_0033);
    write(INJECT_BITS, 32'h1_0203);
    for (int s = 0; s < 15; s++) begin
      write(IRQ_ENABLE, 32'h2a, 4'(s));
      write(SCRAPE_RANGE, 32'h0011_0022, 4'(s));
      write(INJECT_BITS, 32'h3_ffff, 4'(s));
      write(SCRAPE_CMD, 32'h3, 4'(s));
      write(INJECT_CMD, 32'h1_0000 | (128 + 120), 4'(s));
    end
    read(IRQ_ENABLE);
    read(SCRAPE_RANGE);
    read(INJECT_BITS);
    expect_status(0, 0, 0, 0);
    case_name("axi: LOG_DATA write pops nothing");
    inject_ce(128 * 4 + 124);
    wait_log_count(1);
    write(LOG_DATA, 0);
    log_held_low = 1;
    read(LOG_COUNT);
    log_drain();
    case_name("axi: busy command registers answer SLVERR");
    lane_every(2, 0, 119);
    wait_cycles(4);
    scrape_start(128 * 2 + 40, 128 * 2 + 40, 1);
    wait_cycles(60);
    expect_scrape_busy = 1;
    write(SCRAPE_CMD, 32'h1);
    read(SCRAPE_CMD);
    inject_start(128 * 2 + 125, 0, flip(17, -1, 0, 1));
    wait_cycles(60);
    expect_inject_busy = 1;
    write(INJECT_CMD, 128 * 2 + 126);
    read(INJECT_CMD);
    expect_status(1, 1, 0, 0);
    lane_full(2, 7, 0, 119);
    inject_finish();
    log.expect_record(1, 128 * 2 + 125);
    scrape_finish();
    window_check(128 * 2 + 40, 4'b1111);
    wait_until_seen(128 * 2 + 125, SCRUB_BOUND + 1000);
    log.check_complete();
    case_name("axi: address before data, data before address");
    for (int order = -3; order <= 3; order++) begin
      bit [31:0] value = 32'h2 << (order + 3) % 5;
      reg_write(IRQ_ENABLE, value, 4'hf, order, response, answered);
      read(IRQ_ENABLE);
      reg_write(SCRAPE_RANGE, 32'h0100_0080 + order + 3, 4'hf, -order, response, answered);
      read(SCRAPE_RANGE);
    end
    case_name("axi: read and write of one register together");
    for (int k = 0; k < 6; k++) begin
      bit [31:0] old_value = k % 2 ? reg_inject_bits : reg_irq_enable;
      bit [15:0] address = k % 2 ? INJECT_BITS : IRQ_ENABLE;
      bit [31:0] value = k % 2 ? 32'h0001_2345 + k : 32'h2 << k % 5;
      bit [1:0] write_response;
      int write_answered;
      bit write_lost;
      int write_accepted;
      fork
        raw_read(address, data, response, accepted, answered, lost);
        raw_write(address, value, 4'hf, k - 3, write_response, write_accepted, write_answered, write_lost);
      join
      check_write(address, value, 4'hf, write_response);
      if (response != OKAY || (data != old_value && data != (k % 2 ? value & 32'h3ffff : value & 32'h3e)))
        fail($sformatf("read of 0x%04h beside a write gave 0x%08h, old 0x%08h, new 0x%08h",
                       address, data, old_value, value));
      else
        note($sformatf("read beside a write returned the %s value", data == old_value ? "old" : "new"));
      read(address);
    end
    case_name("axi: three reads and two writes presented back to back");
    begin
      bit [15:0] addresses [$];
      bit [31:0] values [$] = '{32'h4, 32'h20};
      bit [31:0] run_data [$];
      bit [1:0] run_response [$];
      int run_accepted [$];
      bit [3:0] strobes [$];
      addresses = '{ID, CONFIG, IRQ_ENABLE};
      axi.read_run(addresses, run_data, run_response, run_accepted);
      if (run_data.size() != 3 || run_response[0] != OKAY || run_data[0] != 32'h4441_5254
          || run_response[1] != OKAY || run_data[1] != delta_slots || run_data[2] != reg_irq_enable)
        fail("reads presented back to back answered wrongly or out of order");
      strobes = '{4'hf, 4'hf};
      addresses = '{IRQ_ENABLE, IRQ_ENABLE};
      axi.write_run(addresses, values, strobes, run_response);
      if (run_response.size() != 2 || run_response[0] != OKAY || run_response[1] != OKAY)
        fail("writes presented back to back answered wrongly");
      reg_irq_enable = 32'h20;
      read(IRQ_ENABLE);
      for (int k = 0; k < 4; k++) begin
        strobes = '{4'hf, 4'hf ^ (4'h1 << k)};
        values = '{32'h2 << k, 32'h3e};
        addresses = '{IRQ_ENABLE, k % 2 ? SCRAPE_RANGE : IRQ_ENABLE};
        axi.write_run(addresses, values, strobes, run_response);
        if (run_response.size() != 2 || run_response[0] != OKAY || run_response[1] != SLVERR)
          fail($sformatf("second write with strobe %h behind a first one answered wrongly", strobes[1]));
        reg_irq_enable = 32'h2 << k;
        read(IRQ_ENABLE);
        read(SCRAPE_RANGE);
      end
    end
    case_name("axi: responses held under backpressure");
    axi.ready_delay = 6;
    for (int k = 0; k < 16; k++) begin
      read(test_addresses[k % test_addresses.size()]);
      write(IRQ_ENABLE, 32'h2 << k % 5);
      window_check(random_range(0, 1023), 4'b0101);
    end
    axi.ready_delay = 0;
    all_lanes_off();
    irq_write(IRQ_ENABLE, 0, 0);
    log_drain();
    snapshot_bits();
    scrape_and_check(0, 40, 0);
    case_name("DR-16 snapshot bank: scrapes into banks that hold uncorrectable words");
    for (int bank = 1; bank < 4; bank++)
      scrape_and_check(256 * bank, 256 * bank + 40, 0, 4'b1111);
    snapshot_read_repair();
    wait_cycles(600);
    log_drain();
    log.check_complete();
  endtask

  // Counts in a short run never reach the upper bits of a snapshot word, so each coded bit of
  // every bank is set by a double flip of a word still at zero from the sweep, which must read
  // back uncorrectable.
  task automatic snapshot_bits();
    case_name("DR-16 snapshot bank: every coded bit of every bank holds a 1");
    for (int bank = 0; bank < 4; bank++)
      for (int j = 0; j < 62; j++) begin
        int counter = 256 * bank + 48 + j;
        inject_start(counter, 1, flip(j, j + 61, 0, 0));
        inject_finish();
        model.snap_bad[counter] = 1;
        window_check(counter, 4'b1001);
      end
    case_name("DR-16 snapshot bank: bit B alone selects each bit 0 to 61, with both counter words selected");
    for (int j = 0; j < 62; j++) begin
      int counter = 256 * (j % 4) + 168 + j;
      inject_start(counter, 1, flip(j + 61, j, 1, 1));
      inject_finish();
      model.snap_bad[counter] = 1;
      window_check(counter, 4'b1001);
    end
  endtask

  // The read must return the corrected word, so each word is read right after its flip and
  // before the bank's scrub can repair it.
  task automatic snapshot_read_repair();
    int bits [8] = '{0, 13, 31, 56, 57, 75, 100, 113};
    case_name("DR-16 snapshot CE in a data bit corrected on the window read, in every bank");
    for (int k = 0; k < 8; k++) begin
      int counter = 256 * (k % 4) + 128 + 110 + k;
      for (int i = 0; i < 3; i++)
        plan_event(now() + 2 + i, counter >> 7, counter & 127);
      wait_cycles(20);
      scrape_and_check(counter, counter, 0, 4'b1111);
    end
    for (int k = 0; k < 8; k++) begin
      int counter = 256 * (k % 4) + 128 + 110 + k;
      inject_start(counter, 1, flip(bits[k], -1, 0, 0));
      inject_finish();
      log.expect_record(5, counter, 1, 1, 0, group, now() + 2000);
      window_check(counter, 4'b1111);
    end
  endtask

  bit [15:0] test_addresses [$] = '{ID, CONFIG, STATUS, IRQ_ENABLE, SCRAPE_RANGE, SCRAPE_CMD, INJECT_BITS,
                                    INJECT_CMD, LOG_COUNT, NOSLOT_COUNT, 16'h002c, 16'h0030, 16'h0100,
                                    16'h1000, 16'h3ffc, 16'h8000, 16'hc010, 16'hfffc};

  // random mix

  task automatic test_random();
    int stop = now() + 14000;
    bit [1:0] response;
    int answered;
    reserve_quiet(124, 127);
    for (int lane = 0; lane < 8; lane++)
      if (random_range(0, 2) == 0)
        lane_full(lane, random_range(0, 15), 0, random_range(8, 127));
      else
        lane_random(lane, random_range(2, 15), 0, random_range(4, 127));
    axi.ready_delay = random_range(0, 4);
    case_name($sformatf("random: seed %0d", seed));
    while (now() < stop) begin
      int r = random_range(0, 9);
      case (r)
        0, 1, 2: begin
          int first = random_range(0, 1023);
          int last = first + random_range(0, 40);
          if (last > 1023)
            last = 1023;
          scrape_start(first, last, random_range(0, 1));
          if (random_range(0, 1)) begin
            int c;
            do
              c = random_range(0, 1023);
            while (reserved[c] || (c >= first && c <= last) || log.pending(c));
            inject_ue(c, -1, -1, random_range(1, 3));
          end
          scrape_finish();
          for (int c = first; c <= last; c++)
            if (random_range(0, 2) != 0)
              window_check(c, 4'(random_range(0, 15)) | 4'b0001);
        end
        3: begin
          int c = 128 * random_range(0, 7) + random_range(124, 127);
          if (!log.pending(c))
            inject_ce(c, SCRUB_BOUND + 1024);
        end
        4:
          window_check(random_range(0, 1023), 4'(random_range(0, 15)));
        5:
          log_drain();
        6: begin
          bit [31:0] value = 32'(random_range(0, 7)) << 2;
          reg_write(IRQ_ENABLE, {value[4], value[3], 1'b0, value[2], 1'b0} << 1, 4'hf,
                    random_range(-3, 3), response, answered);
          read(IRQ_ENABLE);
        end
        7:
          read(test_addresses[random_range(0, test_addresses.size() - 1)]);
        8:
          if (random_range(0, 3) == 0)
            for (int lane = 0; lane < 8; lane++)
              if (random_range(0, 1))
                lane_random(lane, random_range(0, 15), 0, random_range(4, 127));
        default:
          wait_cycles(random_range(1, 100));
      endcase
    end
    all_lanes_off();
    wait_cycles(400);
    log_drain();
    log.check_complete();
    scrape(0, 1023, 0);
    for (int i = 0; i < 24; i++)
      window_check(random_range(0, 1023), 4'b0101);
  endtask


  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rule=%s", rule));
    host_trace = $test$plusargs("host_trace");
    seed_random(seed);
    model = new();
    log = new();
    model.rule_a1 = rule == "a1";
    for (int lane = 0; lane < 8; lane++) begin
      evt_valid[lane] = 0;
      evt_index[lane] = 0;
      evt_length[lane] = 0;
      lane_mode[lane] = LANE_OFF;
      lane_low[lane] = 0;
      lane_high[lane] = 127;
    end
    note($sformatf("test %s seed %0d rule %s period %0.3f ns", test_name, seed, rule, period_ns));
    power_up();
    read(ID);
    read(CONFIG);
    read(STATUS);
    wait_sweep();
    case (test_name)
      "workload": begin
        cycle_limit = 60000;
        test_workload();
      end
      "forwarding":
        test_forwarding();
      "clear":
        test_clear();
      "slots":
        test_slots();
      "log":
        test_log();
      "core_reset":
        test_core_reset();
      "axi_reset":
        test_axi_reset();
      "recover":
        test_recover();
      "scrub":
        test_scrub();
      "window":
        test_window();
      "random":
        test_random();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_bench();
  end

endmodule
