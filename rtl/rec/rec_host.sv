module rec_host (
  input  logic         aclk,
  input  logic         axi_reset,
  input  logic         scan_en,
  input  logic         host_reset,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         axi_rtaken,

  output logic         write_request,
  output logic [15:0]  write_address,
  output logic [31:0]  write_data,
  output logic [3:0]   write_strobe,
  input  logic         write_open,
  input  logic         write_done,
  input  logic         write_error,
  output logic         read_request,
  output logic [15:0]  read_address,
  input  logic         read_open,
  input  logic         read_done,
  input  logic         read_error,
  input  logic [31:0]  read_data,
  input  logic         read_took,
  output logic         log_commit
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        settled;
  logic        allowed;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_failed;
  logic        read_failed;

  logic        write_respond;
  logic        write_respond_error;
  logic        read_respond;
  logic        read_respond_error;
  logic        host_took;
  logic        slice_took;

  logic        aw_clock;
  logic        w_clock;
  logic        ar_clock;
  logic        b_clock;
  logic        r_clock;

  // after an AXI reset the slave waits until the core side has closed every old request
  assign allowed = (settled | (~write_open & ~read_open)) & ~host_reset;

  always_ff @(posedge aclk) begin
    if (axi_reset)
      settled <= 1'b0;
    else if (~write_open & ~read_open)
      settled <= 1'b1;
  end

  // address and data registers load only at edges where ready is high
  clock_gate u_aw_gate (
    .clk       (aclk),
    .enable    (axi_awready),
    .scan_en   (scan_en),
    .gated_clk (aw_clock)
  );

  always_ff @(posedge aw_clock)
    write_address <= axi_awaddr;

  clock_gate u_w_gate (
    .clk       (aclk),
    .enable    (axi_wready),
    .scan_en   (scan_en),
    .gated_clk (w_clock)
  );

  always_ff @(posedge w_clock) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  clock_gate u_ar_gate (
    .clk       (aclk),
    .enable    (axi_arready),
    .scan_en   (scan_en),
    .gated_clk (ar_clock)
  );

  always_ff @(posedge ar_clock)
    read_address <= axi_araddr;

  // a handshake is seen in its own cycle, so each valid input feeds the next state of its ready
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= allowed & ~aw_fire & ~aw_held & ~axi_bvalid;
      axi_wready <= allowed & ~w_fire & ~w_held & ~axi_bvalid;
      axi_arready <= allowed & ~ar_fire & ~ar_held & ~axi_rvalid;
    end
  end

  // write
  always_comb begin
    write_respond = 1'b0;
    write_respond_error = 1'b1;
    if (write_request & host_reset) begin
      write_respond = 1'b1;
    end else if (write_request & write_done) begin
      write_respond = 1'b1;
      write_respond_error = write_error;
    end else if (~write_request & aw_held & w_held & (write_failed | host_reset)) begin
      write_respond = 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_failed <= 1'b0;
      write_request <= 1'b0;
    end else if (write_respond) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_failed <= 1'b0;
      write_request <= 1'b0;
    end else begin
      if (aw_fire)
        aw_held <= 1'b1;
      if (w_fire)
        w_held <= 1'b1;
      if (host_reset & (aw_held | w_held | aw_fire | w_fire))
        write_failed <= 1'b1;
      if (aw_held & w_held & ~write_failed & ~host_reset & ~write_open & ~axi_bvalid)
        write_request <= 1'b1;
    end
  end

  // a valid output may not fall before its handshake, so the ready input acts in the same cycle
  always_ff @(posedge aclk) begin
    if (axi_reset)
      axi_bvalid <= 1'b0;
    else
      axi_bvalid <= write_respond | (axi_bvalid & ~axi_bready);
  end

  clock_gate u_b_gate (
    .clk       (aclk),
    .enable    (write_respond),
    .scan_en   (scan_en),
    .gated_clk (b_clock)
  );

  always_ff @(posedge b_clock)
    axi_bresp <= write_respond_error ? SLVERR : OKAY;

  // read
  always_comb begin
    read_respond = 1'b0;
    read_respond_error = 1'b1;
    if (read_request & host_reset) begin
      read_respond = 1'b1;
    end else if (read_request & read_done) begin
      read_respond = 1'b1;
      read_respond_error = read_error;
    end else if (~read_request & ar_held & (read_failed | host_reset)) begin
      read_respond = 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      ar_held <= 1'b0;
      read_failed <= 1'b0;
      read_request <= 1'b0;
    end else if (read_respond) begin
      ar_held <= 1'b0;
      read_failed <= 1'b0;
      read_request <= 1'b0;
    end else begin
      if (ar_fire)
        ar_held <= 1'b1;
      if (host_reset & (ar_held | ar_fire))
        read_failed <= 1'b1;
      if (ar_held & ~read_failed & ~host_reset & ~read_open & ~axi_rvalid)
        read_request <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset)
      axi_rvalid <= 1'b0;
    else
      axi_rvalid <= read_respond | (axi_rvalid & ~axi_rready);
  end

  clock_gate u_r_gate (
    .clk       (aclk),
    .enable    (read_respond),
    .scan_en   (scan_en),
    .gated_clk (r_clock)
  );

  always_ff @(posedge r_clock) begin
    axi_rdata <= (read_respond_error | host_reset) ? 32'b0 : read_data;
    axi_rresp <= read_respond_error ? SLVERR : OKAY;
  end

  // A log record that an answer carries leaves the log once the top's register slice reports
  // that the master has taken that answer (axi_rtaken). The slice holds one answer, so one
  // flag follows the answer here and one the answer in the slice.
  always_ff @(posedge aclk) begin
    if (axi_reset | host_reset) begin
      host_took <= 1'b0;
      slice_took <= 1'b0;
    end else begin
      if (read_respond)
        host_took <= read_request & read_took;
      if (axi_rvalid & axi_rready)
        slice_took <= host_took;
      else if (axi_rtaken)
        slice_took <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (host_reset)
      log_commit <= 1'b0;
    else
      log_commit <= axi_rtaken & slice_took;
  end

endmodule
