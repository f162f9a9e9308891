module axi_register_slice (
  input  logic        aclk,
  input  logic        reset_n,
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
  input  logic [1:0]  m_rresp
);

  // Each channel holds one transfer behind a registered ready, so it passes at most one transfer
  // in two cycles. The slave behind it takes one read and one write at a time, which is slower.

  logic aw_take;
  logic aw_full;
  logic w_take;
  logic w_full;
  logic ar_take;
  logic ar_full;
  logic b_take;
  logic b_full;
  logic r_take;
  logic r_full;

  // write address
  assign aw_take = s_awvalid & s_awready;
  assign aw_full = reset_n & (aw_take | (m_awvalid & ~m_awready));

  always_ff @(posedge aclk) begin
    m_awvalid <= aw_full;
    s_awready <= accept_enable & ~aw_full;
    if (aw_take)
      m_awaddr <= s_awaddr;
  end

  // write data
  assign w_take = s_wvalid & s_wready;
  assign w_full = reset_n & (w_take | (m_wvalid & ~m_wready));

  always_ff @(posedge aclk) begin
    m_wvalid <= w_full;
    s_wready <= accept_enable & ~w_full;
    if (w_take) begin
      m_wdata <= s_wdata;
      m_wstrb <= s_wstrb;
    end
  end

  // read address
  assign ar_take = s_arvalid & s_arready;
  assign ar_full = reset_n & (ar_take | (m_arvalid & ~m_arready));

  always_ff @(posedge aclk) begin
    m_arvalid <= ar_full;
    s_arready <= accept_enable & ~ar_full;
    if (ar_take)
      m_araddr <= s_araddr;
  end

  // write response
  assign b_take = m_bvalid & m_bready;
  assign b_full = reset_n & (b_take | (s_bvalid & ~s_bready));

  always_ff @(posedge aclk) begin
    s_bvalid <= b_full;
    m_bready <= ~b_full;
    if (b_take)
      s_bresp <= m_bresp;
  end

  // read response
  assign r_take = m_rvalid & m_rready;
  assign r_full = reset_n & (r_take | (s_rvalid & ~s_rready));

  always_ff @(posedge aclk) begin
    s_rvalid <= r_full;
    m_rready <= ~r_full;
    if (r_take) begin
      s_rdata <= m_rdata;
      s_rresp <= m_rresp;
    end
  end

endmodule
