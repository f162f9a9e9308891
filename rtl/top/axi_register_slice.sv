module axi_register_slice (
  input  logic        aclk,
  input  logic        request_reset_n,
  input  logic        request_enable,
  input  logic        response_reset_n,
  input  logic        response_enable,
  input  logic        accept_enable,

  input  logic        s_awvalid,
  output logic        s_awready,
  input  logic [15:0] s_awaddr,
  input  logic        s_wvalid,
  output logic        s_wready,
  input  logic [31:0] s_wdata,
  input  logic [3:0]  s_wstrb,
  output logic        s_bvalid,
  input  logic        s_bready,
  output logic [1:0]  s_bresp,
  input  logic        s_arvalid,
  output logic        s_arready,
  input  logic [15:0] s_araddr,
  output logic        s_rvalid,
  input  logic        s_rready,
  output logic [31:0] s_rdata,
  output logic [1:0]  s_rresp,

  output logic        m_awvalid,
  input  logic        m_awready,
  output logic [15:0] m_awaddr,
  output logic        m_wvalid,
  input  logic        m_wready,
  output logic [31:0] m_wdata,
  output logic [3:0]  m_wstrb,
  input  logic        m_bvalid,
  output logic        m_bready,
  input  logic [1:0]  m_bresp,
  output logic        m_arvalid,
  input  logic        m_arready,
  output logic [15:0] m_araddr,
  input  logic        m_rvalid,
  output logic        m_rready,
  input  logic [31:0] m_rdata,
  input  logic [1:0]  m_rresp,
  output logic        m_rtaken
);

  // Each channel holds one transfer behind a registered ready, so it passes at most one transfer
  // in two cycles. The slave behind it takes one read and one write at a time, which is slower.

  // The ready outputs fall only once the synchronizer has seen aresetn, so after an axi reset
  // of one cycle a master can still be accepted in the first cycle after it. A request taken
  // while request_reset_n is low is therefore kept and offered once the slave is out of reset.
  // Requests also wait while request_enable is low, so that none reaches the slave while its
  // core side is in reset.

  // The valid outputs follow aresetn as sampled at the last edge (response_enable), because
  // the synchronized reset clears the response registers two edges too late for a short reset.

  logic aw_take;
  logic aw_held;
  logic aw_hold;
  logic w_take;
  logic w_held;
  logic w_hold;
  logic ar_take;
  logic ar_held;
  logic ar_hold;
  logic b_take;
  logic b_full;
  logic b_valid;
  logic r_take;
  logic r_full;
  logic r_valid;
  logic r_handshake;

  // write address
  assign aw_take = s_awvalid & s_awready;
  assign aw_hold = aw_take | (request_reset_n & aw_held & ~(m_awvalid & m_awready));

  always_ff @(posedge aclk) begin
    aw_held <= aw_hold;
    m_awvalid <= request_enable & aw_hold;
    s_awready <= accept_enable & ~aw_hold;
    if (aw_take)
      m_awaddr <= s_awaddr;
  end

  // write data
  assign w_take = s_wvalid & s_wready;
  assign w_hold = w_take | (request_reset_n & w_held & ~(m_wvalid & m_wready));

  always_ff @(posedge aclk) begin
    w_held <= w_hold;
    m_wvalid <= request_enable & w_hold;
    s_wready <= accept_enable & ~w_hold;
    if (w_take) begin
      m_wdata <= s_wdata;
      m_wstrb <= s_wstrb;
    end
  end

  // read address
  assign ar_take = s_arvalid & s_arready;
  assign ar_hold = ar_take | (request_reset_n & ar_held & ~(m_arvalid & m_arready));

  always_ff @(posedge aclk) begin
    ar_held <= ar_hold;
    m_arvalid <= request_enable & ar_hold;
    s_arready <= accept_enable & ~ar_hold;
    if (ar_take)
      m_araddr <= s_araddr;
  end

  // write response
  assign b_take = m_bvalid & m_bready;
  assign b_full = response_reset_n & (b_take | (s_bvalid & ~s_bready));
  assign s_bvalid = response_enable & b_valid;

  always_ff @(posedge aclk) begin
    b_valid <= b_full;
    m_bready <= ~b_full;
    if (b_take)
      s_bresp <= m_bresp;
  end

  // read response
  assign r_take = m_rvalid & m_rready;
  assign r_full = response_reset_n & (r_take | (s_rvalid & ~s_rready));
  assign s_rvalid = response_enable & r_valid;

  always_ff @(posedge aclk) begin
    r_valid <= r_full;
    m_rready <= ~r_full;
    if (r_take) begin
      s_rdata <= m_rdata;
      s_rresp <= m_rresp;
    end
  end

  // The slave keeps a popped log record until the master has taken its answer. A handshake
  // counts once the edge that made it has also sampled aresetn high.
  always_ff @(posedge aclk)
    r_handshake <= s_rvalid & s_rready;

  assign m_rtaken = response_enable & r_handshake;

endmodule
