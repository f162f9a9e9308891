`timescale 1ns / 1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 40;
  localparam int UNKNOWN = -1000000;
  localparam int RUN_CYCLES = 600;
  // the ready outputs are due by the fourth aclk edge after edge k+1 of clk
  localparam int SETTLE_EDGES = 10;
  localparam int TOP_OUTPUTS = 6;
  localparam int PARTITION_OUTPUTS = 8 + 4 + 7;
  localparam int OUTPUTS = TOP_OUTPUTS + PARTITION_OUTPUTS;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire err_irq;
  wire [9:0] scan_out;

  // aclk rises with every other rising edge of clk, both set in one step so that neither
  // domain sees the other's new values at a shared edge
  initial begin
    forever begin
      #0.5 clk = 1'b1;
      aclk = 1'b1;
      #0.5 clk = 1'b0;
      #0.5 clk = 1'b1;
      aclk = 1'b0;
      #0.5 clk = 1'b0;
    end
  end

  // idle inputs
  darter dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .evt0_valid  (1'b0),
    .evt0_index  (7'd0),
    .evt0_length (14'd0),
    .evt1_valid  (1'b0),
    .evt1_index  (7'd0),
    .evt1_length (14'd0),
    .evt2_valid  (1'b0),
    .evt2_index  (7'd0),
    .evt2_length (14'd0),
    .evt3_valid  (1'b0),
    .evt3_index  (7'd0),
    .evt3_length (14'd0),
    .evt4_valid  (1'b0),
    .evt4_index  (7'd0),
    .evt4_length (14'd0),
    .evt5_valid  (1'b0),
    .evt5_index  (7'd0),
    .evt5_length (14'd0),
    .evt6_valid  (1'b0),
    .evt6_index  (7'd0),
    .evt6_length (14'd0),
    .evt7_valid  (1'b0),
    .evt7_index  (7'd0),
    .evt7_length (14'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .err_irq     (err_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // control outputs of the top and at the partitions' ports
  wire [OUTPUTS-1:0] control = {
    err_irq, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
    dut.u_slc0.ret0_valid, dut.u_slc0.ret1_valid, dut.u_slc1.ret0_valid, dut.u_slc1.ret1_valid,
    dut.u_slc2.ret0_valid, dut.u_slc2.ret1_valid, dut.u_slc3.ret0_valid, dut.u_slc3.ret1_valid,
    dut.u_rec.s0_req_valid, dut.u_rec.s1_req_valid, dut.u_rec.s2_req_valid, dut.u_rec.s3_req_valid,
    dut.u_rec.irq, dut.u_rec.axi_awready, dut.u_rec.axi_wready, dut.u_rec.axi_arready,
    dut.u_rec.axi_bvalid, dut.u_rec.axi_rvalid, dut.u_rec.axi_rtaken
  };

  string names [OUTPUTS] = '{
    "err_irq", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
    "u_slc0.ret0_valid", "u_slc0.ret1_valid", "u_slc1.ret0_valid", "u_slc1.ret1_valid",
    "u_slc2.ret0_valid", "u_slc2.ret1_valid", "u_slc3.ret0_valid", "u_slc3.ret1_valid",
    "u_rec.s0_req_valid", "u_rec.s1_req_valid", "u_rec.s2_req_valid", "u_rec.s3_req_valid",
    "u_rec.irq", "u_rec.axi_awready", "u_rec.axi_wready", "u_rec.axi_arready",
    "u_rec.axi_bvalid", "u_rec.axi_rvalid", "u_rec.axi_rtaken"
  };

  initial begin
    int unknown [OUTPUTS];
    int first_unknown [OUTPUTS];
    int known_from [OUTPUTS];
    int faults;
    logic [OUTPUTS-1:0] sample;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
      known_from[i] = UNKNOWN;
    end

    // both resets are released together between edges, after edge k-1 of clk
    for (int edge_number = -RESET_CYCLES; edge_number < RUN_CYCLES; edge_number++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_number == -1) begin
        rst_n = 1'b1;
        aresetn = 1'b1;
      end
      sample = control;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (sample[OUTPUTS-1-i] !== 1'b0 && sample[OUTPUTS-1-i] !== 1'b1) begin
          known_from[i] = UNKNOWN;
          if (edge_number >= SETTLE_EDGES) begin
            if (unknown[i] == 0)
              first_unknown[i] = edge_number;
            unknown[i]++;
          end
        end else if (known_from[i] == UNKNOWN) begin
          known_from[i] = edge_number;
        end
      end
    end

    faults = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("%s: known from edge k%s%0d", names[i], known_from[i] < 0 ? "-" : "+",
                 known_from[i] < 0 ? -known_from[i] : known_from[i]);
      end else begin
        $display("FAULT %s: unknown at %0d edges from edge k+%0d", names[i], unknown[i], first_unknown[i]);
        faults++;
      end
    end
    if (faults)
      $display("FOURSTATE FAIL: %0d of %0d control outputs unknown after edge k+%0d", faults, OUTPUTS, SETTLE_EDGES);
    else
      $display("FOURSTATE PASS: %0d control outputs known from edge k+%0d to k+%0d", OUTPUTS, SETTLE_EDGES,
               RUN_CYCLES - 1);
    $finish;
  end

endmodule
