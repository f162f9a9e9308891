module rec #(
  parameter int DELTA_SLOTS = 16,
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 aclk,
  input  logic                 rst_n,
  input  logic                 aresetn,

  output logic                 s0_req_valid,
  output logic [1:0]           s0_req_op,
  output logic                 s0_req_pool,
  output logic [6:0]           s0_req_index,
  output logic [SLOT_BITS-1:0] s0_req_slot,
  output logic [113:0]         s0_req_data,
  input  logic                 s0_ret0_valid,
  input  logic [2:0]           s0_ret0_kind,
  input  logic [6:0]           s0_ret0_index,
  input  logic [SLOT_BITS-1:0] s0_ret0_slot,
  input  logic [3:0]           s0_ret0_flags,
  input  logic                 s0_ret1_valid,
  input  logic [2:0]           s0_ret1_kind,
  input  logic [6:0]           s0_ret1_index,
  input  logic [SLOT_BITS-1:0] s0_ret1_slot,
  input  logic [3:0]           s0_ret1_flags,
  input  logic [113:0]         s0_ret_data,

  output logic                 s1_req_valid,
  output logic [1:0]           s1_req_op,
  output logic                 s1_req_pool,
  output logic [6:0]           s1_req_index,
  output logic [SLOT_BITS-1:0] s1_req_slot,
  output logic [113:0]         s1_req_data,
  input  logic                 s1_ret0_valid,
  input  logic [2:0]           s1_ret0_kind,
  input  logic [6:0]           s1_ret0_index,
  input  logic [SLOT_BITS-1:0] s1_ret0_slot,
  input  logic [3:0]           s1_ret0_flags,
  input  logic                 s1_ret1_valid,
  input  logic [2:0]           s1_ret1_kind,
  input  logic [6:0]           s1_ret1_index,
  input  logic [SLOT_BITS-1:0] s1_ret1_slot,
  input  logic [3:0]           s1_ret1_flags,
  input  logic [113:0]         s1_ret_data,

  output logic                 s2_req_valid,
  output logic [1:0]           s2_req_op,
  output logic                 s2_req_pool,
  output logic [6:0]           s2_req_index,
  output logic [SLOT_BITS-1:0] s2_req_slot,
  output logic [113:0]         s2_req_data,
  input  logic                 s2_ret0_valid,
  input  logic [2:0]           s2_ret0_kind,
  input  logic [6:0]           s2_ret0_index,
  input  logic [SLOT_BITS-1:0] s2_ret0_slot,
  input  logic [3:0]           s2_ret0_flags,
  input  logic                 s2_ret1_valid,
  input  logic [2:0]           s2_ret1_kind,
  input  logic [6:0]           s2_ret1_index,
  input  logic [SLOT_BITS-1:0] s2_ret1_slot,
  input  logic [3:0]           s2_ret1_flags,
  input  logic [113:0]         s2_ret_data,

  output logic                 s3_req_valid,
  output logic [1:0]           s3_req_op,
  output logic                 s3_req_pool,
  output logic [6:0]           s3_req_index,
  output logic [SLOT_BITS-1:0] s3_req_slot,
  output logic [113:0]         s3_req_data,
  input  logic                 s3_ret0_valid,
  input  logic [2:0]           s3_ret0_kind,
  input  logic [6:0]           s3_ret0_index,
  input  logic [SLOT_BITS-1:0] s3_ret0_slot,
  input  logic [3:0]           s3_ret0_flags,
  input  logic                 s3_ret1_valid,
  input  logic [2:0]           s3_ret1_kind,
  input  logic [6:0]           s3_ret1_index,
  input  logic [SLOT_BITS-1:0] s3_ret1_slot,
  input  logic [3:0]           s3_ret1_flags,
  input  logic [113:0]         s3_ret_data,

  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [15:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [15:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  input  logic                 axi_rtaken,

  output logic                 irq,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic                        rst_n_q;
  logic                        aresetn_q;
  logic                        core_reset;
  logic                        axi_reset;
  logic                        host_reset;

  logic [7:0]                  message_valid;
  logic [7:0][2:0]             message_kind;
  logic [7:0][6:0]             message_index;
  logic [7:0][SLOT_BITS-1:0]   message_slot;
  logic [7:0][3:0]             message_flags;
  logic [3:0][113:0]           message_data;

  logic                        write_request;
  logic [15:0]                 write_address;
  logic [31:0]                 write_data;
  logic [3:0]                  write_strobe;
  logic                        write_open;
  logic                        write_done;
  logic                        write_error;
  logic                        read_request;
  logic [15:0]                 read_address;
  logic                        read_open;
  logic                        read_done;
  logic                        read_error;
  logic [31:0]                 read_data;
  logic                        read_took;
  logic                        log_commit;

  logic                        scrape_start;
  logic [9:0]                  scrape_first;
  logic [9:0]                  scrape_last;
  logic                        scrape_clear;
  logic [3:0]                  scrape_request;
  logic [3:0]                  scrape_pool;
  logic [3:0][6:0]             scrape_index;
  logic [3:0]                  scrape_grant;
  logic [3:0]                  scrape_write;
  logic [3:0][7:0]             scrape_address;
  logic [3:0]                  scrape_outstanding;
  logic [3:0]                  scrape_active;
  logic [3:0]                  scrape_slice_busy;

  logic                        inject_start;
  logic [9:0]                  inject_counter;
  logic                        inject_target;
  logic [17:0]                 inject_bits;
  logic                        inject_busy;
  logic [3:0]                  inject_slice_request;
  logic [3:0]                  inject_slice_grant;
  logic                        inject_pool;
  logic [6:0]                  inject_index;
  logic [17:0]                 inject_data;
  logic [7:0]                  inject_slice_done;
  logic [3:0]                  inject_bank_request;
  logic [7:0]                  inject_address;
  logic [127:0]                inject_mask;
  logic [3:0]                  inject_bank_done;

  logic                        place_free;
  logic                        second_place_free;
  logic                        reserve;
  logic [3:0]                  rebuild_bank_request;
  logic [7:0]                  rebuild_address;
  logic [3:0]                  rebuild_slice_request;
  logic                        rebuild_pool;
  logic [6:0]                  rebuild_index;
  logic [SLOT_BITS-1:0]        rebuild_slot;
  logic [113:0]                rebuild_data;
  logic [7:0]                  rebuilt_valid;
  logic [7:0]                  rebuilt_from_zero;
  logic [7:0][6:0]             rebuilt_index;
  logic [7:0]                  rebuilt_taken;
  logic                        rebuild_waiting;
  logic                        recovering;
  logic [7:0][DELTA_SLOTS-1:0] slot_held;

  logic                        log_read;
  logic                        overflow_clear;
  logic [5:1]                  irq_enable;
  logic [5:0]                  log_count;
  logic [7:0]                  overflow_count;
  logic                        head_valid;
  logic [2:0]                  head_kind;
  logic [9:0]                  head_counter;
  logic                        overflow_event;
  logic                        log_irq;

  logic [3:0]                  window_request;
  logic [7:0]                  window_address;
  logic                        sweep_done;
  logic [3:0]                  bank_locked;
  logic [3:0]                  bank_read_pending;
  logic                        rebuild_result;
  logic                        window_result;
  logic [114:0]                result_data;
  logic                        result_uncorrectable;
  logic                        snapshot_error;
  logic [9:0]                  snapshot_counter;

  logic [7:0]                  noslot_lane;

  // resets, held released in test mode
  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  always_ff @(posedge aclk)
    aresetn_q <= aresetn;

  assign core_reset = ~(rst_n_q | test_mode);
  assign axi_reset = ~(aresetn_q | test_mode);

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // slice buses
  rec_slice_port #(
    .SLOT_BITS (SLOT_BITS)
  ) u_slice0 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .req_valid       (s0_req_valid),
    .req_op          (s0_req_op),
    .req_pool        (s0_req_pool),
    .req_index       (s0_req_index),
    .req_slot        (s0_req_slot),
    .req_data        (s0_req_data),
    .ret0_valid      (s0_ret0_valid),
    .ret0_kind       (s0_ret0_kind),
    .ret0_index      (s0_ret0_index),
    .ret0_slot       (s0_ret0_slot),
    .ret0_flags      (s0_ret0_flags),
    .ret1_valid      (s0_ret1_valid),
    .ret1_kind       (s0_ret1_kind),
    .ret1_index      (s0_ret1_index),
    .ret1_slot       (s0_ret1_slot),
    .ret1_flags      (s0_ret1_flags),
    .ret_data        (s0_ret_data),
    .message_valid   (message_valid[1:0]),
    .message_kind    (message_kind[1:0]),
    .message_index   (message_index[1:0]),
    .message_slot    (message_slot[1:0]),
    .message_flags   (message_flags[1:0]),
    .message_data    (message_data[0]),
    .rebuild_request (rebuild_slice_request[0]),
    .rebuild_pool    (rebuild_pool),
    .rebuild_index   (rebuild_index),
    .rebuild_slot    (rebuild_slot),
    .rebuild_data    (rebuild_data),
    .inject_request  (inject_slice_request[0]),
    .inject_pool     (inject_pool),
    .inject_index    (inject_index),
    .inject_data     (inject_data),
    .inject_grant    (inject_slice_grant[0]),
    .scrape_request  (scrape_request[0]),
    .scrape_clear    (scrape_clear),
    .scrape_pool     (scrape_pool[0]),
    .scrape_index    (scrape_index[0]),
    .scrape_grant    (scrape_grant[0])
  );

  rec_slice_port #(
    .SLOT_BITS (SLOT_BITS)
  ) u_slice1 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .req_valid       (s1_req_valid),
    .req_op          (s1_req_op),
    .req_pool        (s1_req_pool),
    .req_index       (s1_req_index),
    .req_slot        (s1_req_slot),
    .req_data        (s1_req_data),
    .ret0_valid      (s1_ret0_valid),
    .ret0_kind       (s1_ret0_kind),
    .ret0_index      (s1_ret0_index),
    .ret0_slot       (s1_ret0_slot),
    .ret0_flags      (s1_ret0_flags),
    .ret1_valid      (s1_ret1_valid),
    .ret1_kind       (s1_ret1_kind),
    .ret1_index      (s1_ret1_index),
    .ret1_slot       (s1_ret1_slot),
    .ret1_flags      (s1_ret1_flags),
    .ret_data        (s1_ret_data),
    .message_valid   (message_valid[3:2]),
    .message_kind    (message_kind[3:2]),
    .message_index   (message_index[3:2]),
    .message_slot    (message_slot[3:2]),
    .message_flags   (message_flags[3:2]),
    .message_data    (message_data[1]),
    .rebuild_request (rebuild_slice_request[1]),
    .rebuild_pool    (rebuild_pool),
    .rebuild_index   (rebuild_index),
    .rebuild_slot    (rebuild_slot),
    .rebuild_data    (rebuild_data),
    .inject_request  (inject_slice_request[1]),
    .inject_pool     (inject_pool),
    .inject_index    (inject_index),
    .inject_data     (inject_data),
    .inject_grant    (inject_slice_grant[1]),
    .scrape_request  (scrape_request[1]),
    .scrape_clear    (scrape_clear),
    .scrape_pool     (scrape_pool[1]),
    .scrape_index    (scrape_index[1]),
    .scrape_grant    (scrape_grant[1])
  );

  rec_slice_port #(
    .SLOT_BITS (SLOT_BITS)
  ) u_slice2 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .req_valid       (s2_req_valid),
    .req_op          (s2_req_op),
    .req_pool        (s2_req_pool),
    .req_index       (s2_req_index),
    .req_slot        (s2_req_slot),
    .req_data        (s2_req_data),
    .ret0_valid      (s2_ret0_valid),
    .ret0_kind       (s2_ret0_kind),
    .ret0_index      (s2_ret0_index),
    .ret0_slot       (s2_ret0_slot),
    .ret0_flags      (s2_ret0_flags),
    .ret1_valid      (s2_ret1_valid),
    .ret1_kind       (s2_ret1_kind),
    .ret1_index      (s2_ret1_index),
    .ret1_slot       (s2_ret1_slot),
    .ret1_flags      (s2_ret1_flags),
    .ret_data        (s2_ret_data),
    .message_valid   (message_valid[5:4]),
    .message_kind    (message_kind[5:4]),
    .message_index   (message_index[5:4]),
    .message_slot    (message_slot[5:4]),
    .message_flags   (message_flags[5:4]),
    .message_data    (message_data[2]),
    .rebuild_request (rebuild_slice_request[2]),
    .rebuild_pool    (rebuild_pool),
    .rebuild_index   (rebuild_index),
    .rebuild_slot    (rebuild_slot),
    .rebuild_data    (rebuild_data),
    .inject_request  (inject_slice_request[2]),
    .inject_pool     (inject_pool),
    .inject_index    (inject_index),
    .inject_data     (inject_data),
    .inject_grant    (inject_slice_grant[2]),
    .scrape_request  (scrape_request[2]),
    .scrape_clear    (scrape_clear),
    .scrape_pool     (scrape_pool[2]),
    .scrape_index    (scrape_index[2]),
    .scrape_grant    (scrape_grant[2])
  );

  rec_slice_port #(
    .SLOT_BITS (SLOT_BITS)
  ) u_slice3 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .req_valid       (s3_req_valid),
    .req_op          (s3_req_op),
    .req_pool        (s3_req_pool),
    .req_index       (s3_req_index),
    .req_slot        (s3_req_slot),
    .req_data        (s3_req_data),
    .ret0_valid      (s3_ret0_valid),
    .ret0_kind       (s3_ret0_kind),
    .ret0_index      (s3_ret0_index),
    .ret0_slot       (s3_ret0_slot),
    .ret0_flags      (s3_ret0_flags),
    .ret1_valid      (s3_ret1_valid),
    .ret1_kind       (s3_ret1_kind),
    .ret1_index      (s3_ret1_index),
    .ret1_slot       (s3_ret1_slot),
    .ret1_flags      (s3_ret1_flags),
    .ret_data        (s3_ret_data),
    .message_valid   (message_valid[7:6]),
    .message_kind    (message_kind[7:6]),
    .message_index   (message_index[7:6]),
    .message_slot    (message_slot[7:6]),
    .message_flags   (message_flags[7:6]),
    .message_data    (message_data[3]),
    .rebuild_request (rebuild_slice_request[3]),
    .rebuild_pool    (rebuild_pool),
    .rebuild_index   (rebuild_index),
    .rebuild_slot    (rebuild_slot),
    .rebuild_data    (rebuild_data),
    .inject_request  (inject_slice_request[3]),
    .inject_pool     (inject_pool),
    .inject_index    (inject_index),
    .inject_data     (inject_data),
    .inject_grant    (inject_slice_grant[3]),
    .scrape_request  (scrape_request[3]),
    .scrape_clear    (scrape_clear),
    .scrape_pool     (scrape_pool[3]),
    .scrape_index    (scrape_index[3]),
    .scrape_grant    (scrape_grant[3])
  );

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign inject_slice_done[l] = message_valid[l] & (message_kind[l] == 3'd5);
    assign noslot_lane[l] = message_valid[l] & ((message_kind[l] == 3'd3) | ((message_kind[l] == 3'd0) & message_flags[l][0] & ~message_flags[l][2]));
  end

  // host interface
  rec_host u_host (
    .aclk          (aclk),
    .axi_reset     (axi_reset),
    .scan_en       (scan_en),
    .host_reset    (host_reset),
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
    .axi_rtaken    (axi_rtaken),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_open    (write_open),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_open     (read_open),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data),
    .read_took     (read_took),
    .log_commit    (log_commit)
  );

  rec_registers #(
    .DELTA_SLOTS (DELTA_SLOTS)
  ) u_registers (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .host_reset           (host_reset),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_open           (write_open),
    .write_done           (write_done),
    .write_error          (write_error),
    .read_request         (read_request),
    .read_address         (read_address),
    .read_open            (read_open),
    .read_done            (read_done),
    .read_error           (read_error),
    .read_data            (read_data),
    .read_took            (read_took),
    .scrape_start         (scrape_start),
    .scrape_first         (scrape_first),
    .scrape_last          (scrape_last),
    .scrape_clear         (scrape_clear),
    .scrape_busy          (|scrape_slice_busy),
    .inject_start         (inject_start),
    .inject_counter       (inject_counter),
    .inject_target        (inject_target),
    .inject_bits          (inject_bits),
    .inject_busy          (inject_busy),
    .log_read             (log_read),
    .overflow_clear       (overflow_clear),
    .irq_enable           (irq_enable),
    .log_count            (log_count),
    .overflow_count       (overflow_count),
    .head_valid           (head_valid),
    .head_kind            (head_kind),
    .head_counter         (head_counter),
    .overflow_event       (overflow_event),
    .log_irq              (log_irq),
    .window_request       (window_request),
    .window_address       (window_address),
    .window_result        (window_result),
    .result_data          (result_data),
    .result_uncorrectable (result_uncorrectable),
    .sweep_done           (sweep_done),
    .rebuild_waiting      (rebuild_waiting),
    .recovering           (recovering),
    .noslot_lane          (noslot_lane),
    .irq                  (irq)
  );

  // scrape engine, one walker per slice
  for (genvar s = 0; s < 4; s++) begin : g_scrape
    rec_scrape #(
      .SLICE       (s),
      .DELTA_SLOTS (DELTA_SLOTS),
      .SLOT_BITS   (SLOT_BITS)
    ) u_scrape (
      .clk               (clk),
      .reset             (core_reset),
      .start             (scrape_start),
      .first             (scrape_first),
      .last              (scrape_last),
      .sweep_done        (sweep_done),
      .bank_locked       (bank_locked[s]),
      .bank_read_pending (bank_read_pending[s]),
      .request           (scrape_request[s]),
      .request_pool      (scrape_pool[s]),
      .request_index     (scrape_index[s]),
      .grant             (scrape_grant[s]),
      .answer_valid      (message_valid[2*s+1:2*s] & {message_kind[2*s+1] == 3'd0, message_kind[2*s] == 3'd0}),
      .answer_flags      (message_flags[2*s+1:2*s]),
      .answer_slot       (message_slot[2*s+1:2*s]),
      .slot_held         (slot_held[2*s+1:2*s]),
      .write             (scrape_write[s]),
      .write_address     (scrape_address[s]),
      .outstanding       (scrape_outstanding[s]),
      .active            (scrape_active[s]),
      .busy              (scrape_slice_busy[s])
    );
  end

  rec_inject u_inject (
    .clk           (clk),
    .reset         (core_reset),
    .start         (inject_start),
    .counter       (inject_counter),
    .target        (inject_target),
    .bits          (inject_bits),
    .busy          (inject_busy),
    .slice_request (inject_slice_request),
    .request_pool  (inject_pool),
    .request_index (inject_index),
    .request_data  (inject_data),
    .slice_grant   (inject_slice_grant),
    .slice_done    (inject_slice_done),
    .bank_request  (inject_bank_request),
    .bank_address  (inject_address),
    .mask          (inject_mask),
    .bank_done     (inject_bank_done)
  );

  rec_rebuild #(
    .DELTA_SLOTS (DELTA_SLOTS),
    .SLOT_BITS   (SLOT_BITS)
  ) u_rebuild (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .message_valid        (message_valid),
    .message_kind         (message_kind),
    .message_index        (message_index),
    .message_slot         (message_slot),
    .message_flags        (message_flags),
    .place_free           (place_free),
    .second_place_free    (second_place_free),
    .reserve              (reserve),
    .bank_request         (rebuild_bank_request),
    .bank_address         (rebuild_address),
    .result_valid         (rebuild_result),
    .result_data          (result_data),
    .result_uncorrectable (result_uncorrectable),
    .slice_request        (rebuild_slice_request),
    .request_pool         (rebuild_pool),
    .request_index        (rebuild_index),
    .request_slot         (rebuild_slot),
    .request_data         (rebuild_data),
    .rebuilt_valid        (rebuilt_valid),
    .rebuilt_from_zero    (rebuilt_from_zero),
    .rebuilt_index        (rebuilt_index),
    .rebuilt_taken        (rebuilt_taken),
    .rebuild_waiting      (rebuild_waiting),
    .recovering           (recovering),
    .slot_held            (slot_held)
  );

  rec_log u_log (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .message_valid     (message_valid),
    .message_kind      (message_kind),
    .message_index     (message_index),
    .message_flags     (message_flags),
    .snapshot_error    (snapshot_error),
    .snapshot_counter  (snapshot_counter),
    .rebuilt_valid     (rebuilt_valid),
    .rebuilt_from_zero (rebuilt_from_zero),
    .rebuilt_index     (rebuilt_index),
    .rebuilt_taken     (rebuilt_taken),
    .reserve           (reserve),
    .place_free        (place_free),
    .second_place_free (second_place_free),
    .read_record       (log_read),
    .commit            (log_commit),
    .cancel            (axi_reset),
    .overflow_clear    (overflow_clear),
    .irq_enable        (irq_enable),
    .count             (log_count),
    .overflow_count    (overflow_count),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_counter      (head_counter),
    .overflow_event    (overflow_event),
    .irq_pending       (log_irq)
  );

  // snapshot bank
  rec_snapshot u_snapshot (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .rebuild_request      (rebuild_bank_request),
    .rebuild_address      (rebuild_address),
    .window_request       (window_request),
    .window_address       (window_address),
    .inject_request       (inject_bank_request),
    .inject_address       (inject_address),
    .inject_mask          (inject_mask),
    .scrape_active        (scrape_active),
    .scrape_wait          (scrape_outstanding),
    .scrape_write         (scrape_write),
    .scrape_address       (scrape_address),
    .scrape_counts        (message_data),
    .scrape_clear         (scrape_clear),
    .sweep_done           (sweep_done),
    .bank_locked          (bank_locked),
    .bank_read_pending    (bank_read_pending),
    .rebuild_result       (rebuild_result),
    .window_result        (window_result),
    .inject_done          (inject_bank_done),
    .result_data          (result_data),
    .result_uncorrectable (result_uncorrectable),
    .error_valid          (snapshot_error),
    .error_counter        (snapshot_counter)
  );

endmodule
