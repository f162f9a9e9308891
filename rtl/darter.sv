module darter (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        evt0_valid,
  input  logic [6:0]  evt0_index,
  input  logic [13:0] evt0_length,
  input  logic        evt1_valid,
  input  logic [6:0]  evt1_index,
  input  logic [13:0] evt1_length,
  input  logic        evt2_valid,
  input  logic [6:0]  evt2_index,
  input  logic [13:0] evt2_length,
  input  logic        evt3_valid,
  input  logic [6:0]  evt3_index,
  input  logic [13:0] evt3_length,
  input  logic        evt4_valid,
  input  logic [6:0]  evt4_index,
  input  logic [13:0] evt4_length,
  input  logic        evt5_valid,
  input  logic [6:0]  evt5_index,
  input  logic [13:0] evt5_length,
  input  logic        evt6_valid,
  input  logic [6:0]  evt6_index,
  input  logic [13:0] evt6_length,
  input  logic        evt7_valid,
  input  logic [6:0]  evt7_index,
  input  logic [13:0] evt7_length,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        err_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic core_reset_synced_n;
  logic core_reset_stage1_n;
  logic core_reset_stage2_n;
  logic core_reset_stage3_n;
  logic bus_enable;
  logic axi_reset_synced_n;
  logic axi_reset_stage1_n;
  logic axi_reset_stage2_n;
  logic axi_reset_sampled_n;
  logic axi_accept_enable;
  logic axi_request_enable;
  logic axi_response_reset_n;

  // core reset
  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_synced_n)
  );

  // The bus valid bits are held low from the first reset cycle of the rec until the slices
  // have left reset. The rec leaves reset a cycle before the slices, and a reset of one or two
  // cycles would otherwise pass on a message that one side sent before its own reset.
  always_ff @(posedge clk) begin
    core_reset_stage1_n <= core_reset_synced_n;
    core_reset_stage2_n <= core_reset_stage1_n;
    core_reset_stage3_n <= core_reset_stage2_n;
    bus_enable <= core_reset_synced_n & core_reset_stage1_n & core_reset_stage2_n;
  end

  // axi reset
  sync_cell u_axi_reset_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (axi_reset_synced_n)
  );

  // The rec takes aresetn straight from the synchronizer, because its slave settles for two
  // more aclk edges before its ready outputs rise. The stage registers repeat the rec's reset
  // port registers, its stretched core reset and the settled flag, so the register slice opens
  // at the same aclk edge as the slave. The earlier taps close it one aclk cycle before the
  // slave, so that a transfer taken in the last open cycle still reaches the slave in time.
  always_ff @(posedge aclk) begin
    axi_reset_stage1_n <= axi_reset_synced_n;
    axi_reset_stage2_n <= axi_reset_stage1_n;
  end

  assign axi_accept_enable = axi_reset_synced_n & axi_reset_stage1_n & axi_reset_stage2_n
                             & core_reset_synced_n & core_reset_stage1_n
                             & core_reset_stage2_n & core_reset_stage3_n;

  // A request waits in the register slice from the synchronizer's first reset cycle until the
  // rec's stretched core reset has ended, so that its slave never takes one while in reset.
  assign axi_request_enable = axi_reset_synced_n & core_reset_synced_n & core_reset_stage1_n;

  // The valid outputs are masked from the edge that samples aresetn low, ahead of the
  // synchronizer, since no response may be shown during or after a reset of one cycle. The
  // sample only masks, so a metastable one at an asynchronous assertion settles long before
  // the master's next edge.
  always_ff @(posedge aclk)
    axi_reset_sampled_n <= aresetn;

  // responses from before an axi reset are dropped until the slave has cleared its own
  assign axi_response_reset_n = axi_reset_sampled_n & axi_reset_synced_n & axi_reset_stage1_n;

  // event lanes
  logic [7:0]       pin_valid;
  logic [7:0][6:0]  pin_index;
  logic [7:0][13:0] pin_length;
  logic [7:0]       lane_valid;
  logic [7:0][6:0]  lane_index;
  logic [7:0][13:0] lane_length;

  assign pin_valid = {evt7_valid, evt6_valid, evt5_valid, evt4_valid,
                      evt3_valid, evt2_valid, evt1_valid, evt0_valid};
  assign pin_index = {evt7_index, evt6_index, evt5_index, evt4_index,
                      evt3_index, evt2_index, evt1_index, evt0_index};
  assign pin_length = {evt7_length, evt6_length, evt5_length, evt4_length,
                       evt3_length, evt2_length, evt1_length, evt0_length};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    event_lane u_lane (
      .clk        (clk),
      .enable     (core_reset_synced_n),
      .in_valid   (pin_valid[lane]),
      .in_index   (pin_index[lane]),
      .in_length  (pin_length[lane]),
      .out_valid  (lane_valid[lane]),
      .out_index  (lane_index[lane]),
      .out_length (lane_length[lane])
    );
  end

  // slice buses
  logic         rec_req_valid [4];
  logic [1:0]   rec_req_op [4];
  logic         rec_req_pool [4];
  logic [6:0]   rec_req_index [4];
  logic [3:0]   rec_req_slot [4];
  logic [113:0] rec_req_data [4];
  logic         slice_req_valid [4];
  logic [1:0]   slice_req_op [4];
  logic         slice_req_pool [4];
  logic [6:0]   slice_req_index [4];
  logic [3:0]   slice_req_slot [4];
  logic [113:0] slice_req_data [4];
  logic         slice_ret0_valid [4];
  logic [2:0]   slice_ret0_kind [4];
  logic [6:0]   slice_ret0_index [4];
  logic [3:0]   slice_ret0_slot [4];
  logic [3:0]   slice_ret0_flags [4];
  logic         slice_ret1_valid [4];
  logic [2:0]   slice_ret1_kind [4];
  logic [6:0]   slice_ret1_index [4];
  logic [3:0]   slice_ret1_slot [4];
  logic [3:0]   slice_ret1_flags [4];
  logic [113:0] slice_ret_data [4];
  logic         rec_ret0_valid [4];
  logic [2:0]   rec_ret0_kind [4];
  logic [6:0]   rec_ret0_index [4];
  logic [3:0]   rec_ret0_slot [4];
  logic [3:0]   rec_ret0_flags [4];
  logic         rec_ret1_valid [4];
  logic [2:0]   rec_ret1_kind [4];
  logic [6:0]   rec_ret1_index [4];
  logic [3:0]   rec_ret1_slot [4];
  logic [3:0]   rec_ret1_flags [4];
  logic [113:0] rec_ret_data [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_bus
    slice_bus_stage u_bus (
      .clk              (clk),
      .enable           (bus_enable),
      .rec_req_valid    (rec_req_valid[slice]),
      .rec_req_op       (rec_req_op[slice]),
      .rec_req_pool     (rec_req_pool[slice]),
      .rec_req_index    (rec_req_index[slice]),
      .rec_req_slot     (rec_req_slot[slice]),
      .rec_req_data     (rec_req_data[slice]),
      .slice_req_valid  (slice_req_valid[slice]),
      .slice_req_op     (slice_req_op[slice]),
      .slice_req_pool   (slice_req_pool[slice]),
      .slice_req_index  (slice_req_index[slice]),
      .slice_req_slot   (slice_req_slot[slice]),
      .slice_req_data   (slice_req_data[slice]),
      .slice_ret0_valid (slice_ret0_valid[slice]),
      .slice_ret0_kind  (slice_ret0_kind[slice]),
      .slice_ret0_index (slice_ret0_index[slice]),
      .slice_ret0_slot  (slice_ret0_slot[slice]),
      .slice_ret0_flags (slice_ret0_flags[slice]),
      .slice_ret1_valid (slice_ret1_valid[slice]),
      .slice_ret1_kind  (slice_ret1_kind[slice]),
      .slice_ret1_index (slice_ret1_index[slice]),
      .slice_ret1_slot  (slice_ret1_slot[slice]),
      .slice_ret1_flags (slice_ret1_flags[slice]),
      .slice_ret_data   (slice_ret_data[slice]),
      .rec_ret0_valid   (rec_ret0_valid[slice]),
      .rec_ret0_kind    (rec_ret0_kind[slice]),
      .rec_ret0_index   (rec_ret0_index[slice]),
      .rec_ret0_slot    (rec_ret0_slot[slice]),
      .rec_ret0_flags   (rec_ret0_flags[slice]),
      .rec_ret1_valid   (rec_ret1_valid[slice]),
      .rec_ret1_kind    (rec_ret1_kind[slice]),
      .rec_ret1_index   (rec_ret1_index[slice]),
      .rec_ret1_slot    (rec_ret1_slot[slice]),
      .rec_ret1_flags   (rec_ret1_flags[slice]),
      .rec_ret_data     (rec_ret_data[slice])
    );
  end

  // scan heads and tails
  logic [8:0] core_scan_head;
  logic [8:0] core_scan_tail;
  logic       axi_scan_head;
  logic       axi_scan_tail;
  logic [7:0] slice_scan_out;
  logic [1:0] rec_scan_out;

  always_ff @(posedge clk) begin
    core_scan_head <= scan_in[8:0];
    core_scan_tail <= {rec_scan_out[0], slice_scan_out};
  end

  always_ff @(posedge aclk) begin
    axi_scan_head <= scan_in[9];
    axi_scan_tail <= rec_scan_out[1];
  end

  assign scan_out = {axi_scan_tail, core_scan_tail};

  // slices
  slc u_slc0 (
    .clk         (clk),
    .rst_n       (core_reset_stage2_n),
    .evt0_valid  (lane_valid[0]),
    .evt0_index  (lane_index[0]),
    .evt0_length (lane_length[0]),
    .evt1_valid  (lane_valid[1]),
    .evt1_index  (lane_index[1]),
    .evt1_length (lane_length[1]),
    .req_valid   (slice_req_valid[0]),
    .req_op      (slice_req_op[0]),
    .req_pool    (slice_req_pool[0]),
    .req_index   (slice_req_index[0]),
    .req_slot    (slice_req_slot[0]),
    .req_data    (slice_req_data[0]),
    .ret0_valid  (slice_ret0_valid[0]),
    .ret0_kind   (slice_ret0_kind[0]),
    .ret0_index  (slice_ret0_index[0]),
    .ret0_slot   (slice_ret0_slot[0]),
    .ret0_flags  (slice_ret0_flags[0]),
    .ret1_valid  (slice_ret1_valid[0]),
    .ret1_kind   (slice_ret1_kind[0]),
    .ret1_index  (slice_ret1_index[0]),
    .ret1_slot   (slice_ret1_slot[0]),
    .ret1_flags  (slice_ret1_flags[0]),
    .ret_data    (slice_ret_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (core_scan_head[1:0]),
    .scan_out    (slice_scan_out[1:0])
  );

  slc u_slc1 (
    .clk         (clk),
    .rst_n       (core_reset_stage2_n),
    .evt0_valid  (lane_valid[2]),
    .evt0_index  (lane_index[2]),
    .evt0_length (lane_length[2]),
    .evt1_valid  (lane_valid[3]),
    .evt1_index  (lane_index[3]),
    .evt1_length (lane_length[3]),
    .req_valid   (slice_req_valid[1]),
    .req_op      (slice_req_op[1]),
    .req_pool    (slice_req_pool[1]),
    .req_index   (slice_req_index[1]),
    .req_slot    (slice_req_slot[1]),
    .req_data    (slice_req_data[1]),
    .ret0_valid  (slice_ret0_valid[1]),
    .ret0_kind   (slice_ret0_kind[1]),
    .ret0_index  (slice_ret0_index[1]),
    .ret0_slot   (slice_ret0_slot[1]),
    .ret0_flags  (slice_ret0_flags[1]),
    .ret1_valid  (slice_ret1_valid[1]),
    .ret1_kind   (slice_ret1_kind[1]),
    .ret1_index  (slice_ret1_index[1]),
    .ret1_slot   (slice_ret1_slot[1]),
    .ret1_flags  (slice_ret1_flags[1]),
    .ret_data    (slice_ret_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (core_scan_head[3:2]),
    .scan_out    (slice_scan_out[3:2])
  );

  slc u_slc2 (
    .clk         (clk),
    .rst_n       (core_reset_stage2_n),
    .evt0_valid  (lane_valid[4]),
    .evt0_index  (lane_index[4]),
    .evt0_length (lane_length[4]),
    .evt1_valid  (lane_valid[5]),
    .evt1_index  (lane_index[5]),
    .evt1_length (lane_length[5]),
    .req_valid   (slice_req_valid[2]),
    .req_op      (slice_req_op[2]),
    .req_pool    (slice_req_pool[2]),
    .req_index   (slice_req_index[2]),
    .req_slot    (slice_req_slot[2]),
    .req_data    (slice_req_data[2]),
    .ret0_valid  (slice_ret0_valid[2]),
    .ret0_kind   (slice_ret0_kind[2]),
    .ret0_index  (slice_ret0_index[2]),
    .ret0_slot   (slice_ret0_slot[2]),
    .ret0_flags  (slice_ret0_flags[2]),
    .ret1_valid  (slice_ret1_valid[2]),
    .ret1_kind   (slice_ret1_kind[2]),
    .ret1_index  (slice_ret1_index[2]),
    .ret1_slot   (slice_ret1_slot[2]),
    .ret1_flags  (slice_ret1_flags[2]),
    .ret_data    (slice_ret_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (core_scan_head[5:4]),
    .scan_out    (slice_scan_out[5:4])
  );

  slc u_slc3 (
    .clk         (clk),
    .rst_n       (core_reset_stage2_n),
    .evt0_valid  (lane_valid[6]),
    .evt0_index  (lane_index[6]),
    .evt0_length (lane_length[6]),
    .evt1_valid  (lane_valid[7]),
    .evt1_index  (lane_index[7]),
    .evt1_length (lane_length[7]),
    .req_valid   (slice_req_valid[3]),
    .req_op      (slice_req_op[3]),
    .req_pool    (slice_req_pool[3]),
    .req_index   (slice_req_index[3]),
    .req_slot    (slice_req_slot[3]),
    .req_data    (slice_req_data[3]),
    .ret0_valid  (slice_ret0_valid[3]),
    .ret0_kind   (slice_ret0_kind[3]),
    .ret0_index  (slice_ret0_index[3]),
    .ret0_slot   (slice_ret0_slot[3]),
    .ret0_flags  (slice_ret0_flags[3]),
    .ret1_valid  (slice_ret1_valid[3]),
    .ret1_kind   (slice_ret1_kind[3]),
    .ret1_index  (slice_ret1_index[3]),
    .ret1_slot   (slice_ret1_slot[3]),
    .ret1_flags  (slice_ret1_flags[3]),
    .ret_data    (slice_ret_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (core_scan_head[7:6]),
    .scan_out    (slice_scan_out[7:6])
  );

  // axi register slice
  logic        rec_awvalid;
  logic        rec_awready;
  logic [15:0] rec_awaddr;
  logic        rec_wvalid;
  logic        rec_wready;
  logic [31:0] rec_wdata;
  logic [3:0]  rec_wstrb;
  logic        rec_bvalid;
  logic        rec_bready;
  logic [1:0]  rec_bresp;
  logic        rec_arvalid;
  logic        rec_arready;
  logic [15:0] rec_araddr;
  logic        rec_rvalid;
  logic        rec_rready;
  logic [31:0] rec_rdata;
  logic [1:0]  rec_rresp;
  logic        rec_rtaken;

  axi_register_slice u_axi_slice (
    .aclk             (aclk),
    .request_reset_n  (axi_reset_synced_n),
    .request_enable   (axi_request_enable),
    .response_reset_n (axi_response_reset_n),
    .response_enable  (axi_reset_sampled_n),
    .accept_enable    (axi_accept_enable),
    .s_awvalid        (axi_awvalid),
    .s_awready        (axi_awready),
    .s_awaddr         (axi_awaddr),
    .s_wvalid         (axi_wvalid),
    .s_wready         (axi_wready),
    .s_wdata          (axi_wdata),
    .s_wstrb          (axi_wstrb),
    .s_bvalid         (axi_bvalid),
    .s_bready         (axi_bready),
    .s_bresp          (axi_bresp),
    .s_arvalid        (axi_arvalid),
    .s_arready        (axi_arready),
    .s_araddr         (axi_araddr),
    .s_rvalid         (axi_rvalid),
    .s_rready         (axi_rready),
    .s_rdata          (axi_rdata),
    .s_rresp          (axi_rresp),
    .m_awvalid        (rec_awvalid),
    .m_awready        (rec_awready),
    .m_awaddr         (rec_awaddr),
    .m_wvalid         (rec_wvalid),
    .m_wready         (rec_wready),
    .m_wdata          (rec_wdata),
    .m_wstrb          (rec_wstrb),
    .m_bvalid         (rec_bvalid),
    .m_bready         (rec_bready),
    .m_bresp          (rec_bresp),
    .m_arvalid        (rec_arvalid),
    .m_arready        (rec_arready),
    .m_araddr         (rec_araddr),
    .m_rvalid         (rec_rvalid),
    .m_rready         (rec_rready),
    .m_rdata          (rec_rdata),
    .m_rresp          (rec_rresp),
    .m_rtaken         (rec_rtaken)
  );

  // recovery partition
  logic rec_irq;

  rec u_rec (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (core_reset_stage1_n),
    .aresetn         (axi_reset_synced_n),
    .s0_req_valid    (rec_req_valid[0]),
    .s0_req_op       (rec_req_op[0]),
    .s0_req_pool     (rec_req_pool[0]),
    .s0_req_index    (rec_req_index[0]),
    .s0_req_slot     (rec_req_slot[0]),
    .s0_req_data     (rec_req_data[0]),
    .s0_ret0_valid   (rec_ret0_valid[0]),
    .s0_ret0_kind    (rec_ret0_kind[0]),
    .s0_ret0_index   (rec_ret0_index[0]),
    .s0_ret0_slot    (rec_ret0_slot[0]),
    .s0_ret0_flags   (rec_ret0_flags[0]),
    .s0_ret1_valid   (rec_ret1_valid[0]),
    .s0_ret1_kind    (rec_ret1_kind[0]),
    .s0_ret1_index   (rec_ret1_index[0]),
    .s0_ret1_slot    (rec_ret1_slot[0]),
    .s0_ret1_flags   (rec_ret1_flags[0]),
    .s0_ret_data     (rec_ret_data[0]),
    .s1_req_valid    (rec_req_valid[1]),
    .s1_req_op       (rec_req_op[1]),
    .s1_req_pool     (rec_req_pool[1]),
    .s1_req_index    (rec_req_index[1]),
    .s1_req_slot     (rec_req_slot[1]),
    .s1_req_data     (rec_req_data[1]),
    .s1_ret0_valid   (rec_ret0_valid[1]),
    .s1_ret0_kind    (rec_ret0_kind[1]),
    .s1_ret0_index   (rec_ret0_index[1]),
    .s1_ret0_slot    (rec_ret0_slot[1]),
    .s1_ret0_flags   (rec_ret0_flags[1]),
    .s1_ret1_valid   (rec_ret1_valid[1]),
    .s1_ret1_kind    (rec_ret1_kind[1]),
    .s1_ret1_index   (rec_ret1_index[1]),
    .s1_ret1_slot    (rec_ret1_slot[1]),
    .s1_ret1_flags   (rec_ret1_flags[1]),
    .s1_ret_data     (rec_ret_data[1]),
    .s2_req_valid    (rec_req_valid[2]),
    .s2_req_op       (rec_req_op[2]),
    .s2_req_pool     (rec_req_pool[2]),
    .s2_req_index    (rec_req_index[2]),
    .s2_req_slot     (rec_req_slot[2]),
    .s2_req_data     (rec_req_data[2]),
    .s2_ret0_valid   (rec_ret0_valid[2]),
    .s2_ret0_kind    (rec_ret0_kind[2]),
    .s2_ret0_index   (rec_ret0_index[2]),
    .s2_ret0_slot    (rec_ret0_slot[2]),
    .s2_ret0_flags   (rec_ret0_flags[2]),
    .s2_ret1_valid   (rec_ret1_valid[2]),
    .s2_ret1_kind    (rec_ret1_kind[2]),
    .s2_ret1_index   (rec_ret1_index[2]),
    .s2_ret1_slot    (rec_ret1_slot[2]),
    .s2_ret1_flags   (rec_ret1_flags[2]),
    .s2_ret_data     (rec_ret_data[2]),
    .s3_req_valid    (rec_req_valid[3]),
    .s3_req_op       (rec_req_op[3]),
    .s3_req_pool     (rec_req_pool[3]),
    .s3_req_index    (rec_req_index[3]),
    .s3_req_slot     (rec_req_slot[3]),
    .s3_req_data     (rec_req_data[3]),
    .s3_ret0_valid   (rec_ret0_valid[3]),
    .s3_ret0_kind    (rec_ret0_kind[3]),
    .s3_ret0_index   (rec_ret0_index[3]),
    .s3_ret0_slot    (rec_ret0_slot[3]),
    .s3_ret0_flags   (rec_ret0_flags[3]),
    .s3_ret1_valid   (rec_ret1_valid[3]),
    .s3_ret1_kind    (rec_ret1_kind[3]),
    .s3_ret1_index   (rec_ret1_index[3]),
    .s3_ret1_slot    (rec_ret1_slot[3]),
    .s3_ret1_flags   (rec_ret1_flags[3]),
    .s3_ret_data     (rec_ret_data[3]),
    .axi_awvalid     (rec_awvalid),
    .axi_awready     (rec_awready),
    .axi_awaddr      (rec_awaddr),
    .axi_wvalid      (rec_wvalid),
    .axi_wready      (rec_wready),
    .axi_wdata       (rec_wdata),
    .axi_wstrb       (rec_wstrb),
    .axi_bvalid      (rec_bvalid),
    .axi_bready      (rec_bready),
    .axi_bresp       (rec_bresp),
    .axi_arvalid     (rec_arvalid),
    .axi_arready     (rec_arready),
    .axi_araddr      (rec_araddr),
    .axi_rvalid      (rec_rvalid),
    .axi_rready      (rec_rready),
    .axi_rdata       (rec_rdata),
    .axi_rresp       (rec_rresp),
    .axi_rtaken      (rec_rtaken),
    .irq             (rec_irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({axi_scan_head, core_scan_head[8]}),
    .scan_out        (rec_scan_out)
  );

  // interrupt
  always_ff @(posedge clk) begin
    err_irq <= rec_irq;
  end

endmodule
