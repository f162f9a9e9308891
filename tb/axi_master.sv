module axi_master (
  input  logic        aclk,
  input  logic        clk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import darter_model_pkg::*;

  int ready_delay = 0;
  int timeout = 3000;
  bit ready_held;

  int reads_open;
  int addresses_open;
  int data_open;
  int address_handshakes;
  int data_handshakes;
  int read_handshakes;

  // outputs of the slave as they were at the last rising edge of aclk
  bit        sample_reset_n;
  bit        sample_awready;
  bit        sample_wready;
  bit        sample_bvalid;
  bit [1:0]  sample_bresp;
  bit        sample_arready;
  bit        sample_rvalid;
  bit [31:0] sample_rdata;
  bit [1:0]  sample_rresp;
  event      sampled;

  bit        held_rvalid;
  bit [31:0] held_rdata;
  bit [1:0]  held_rresp;
  bit        held_bvalid;
  bit [1:0]  held_bresp;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  function automatic int pause();
    return ready_delay == 0 ? 0 : random_range(0, ready_delay);
  endfunction

  // Inputs of the slave change on the falling edge of clk, half a core cycle after the aclk edge,
  // so that flops on gated copies of aclk never see them change at their own edge.
  task automatic drive_edge();
    @(negedge clk);
  endtask

  // bready and rready at 1 from the next cycle on, also between transfers, as AXI allows
  task automatic hold_ready(bit on);
    drive_edge();
    ready_held = on;
    bready = on;
    rready = on;
  endtask

  always @(posedge aclk) begin
    sample_reset_n = aresetn;
    sample_awready = awready;
    sample_wready = wready;
    sample_bvalid = bvalid;
    sample_bresp = bresp;
    sample_arready = arready;
    sample_rvalid = rvalid;
    sample_rdata = rdata;
    sample_rresp = rresp;
    if (!aresetn) begin
      reads_open = 0;
      addresses_open = 0;
      data_open = 0;
      held_rvalid = 0;
      held_bvalid = 0;
    end else begin
      if (held_rvalid && (!rvalid || rdata != held_rdata || rresp != held_rresp))
        fail("axi: read response changed before it was taken");
      if (held_bvalid && (!bvalid || bresp != held_bresp))
        fail("axi: write response changed before it was taken");
      if (rvalid && reads_open == 0)
        fail("axi: read response with no read outstanding");
      if (bvalid && (addresses_open == 0 || data_open == 0))
        fail("axi: write response before both channels were accepted");
      if (rvalid && rresp != 2'd0 && rresp != 2'd2)
        fail($sformatf("axi: read response code %0d", rresp));
      if (bvalid && bresp != 2'd0 && bresp != 2'd2)
        fail($sformatf("axi: write response code %0d", bresp));
      if (rvalid && rready && reads_open > 0)
        reads_open--;
      if (bvalid && bready && addresses_open > 0 && data_open > 0) begin
        addresses_open--;
        data_open--;
      end
      if (arvalid && arready) begin
        if (reads_open >= 2)
          fail("axi: a third read was accepted while two were held");
        reads_open++;
        read_handshakes++;
      end
      if (awvalid && awready) begin
        if (addresses_open >= 2)
          fail("axi: a third write address was accepted while two were held");
        addresses_open++;
        address_handshakes++;
      end
      if (wvalid && wready) begin
        if (data_open >= 2)
          fail("axi: a third write data beat was accepted while two were held");
        data_open++;
        data_handshakes++;
      end
      held_rvalid = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;
      held_bvalid = bvalid && !bready;
      held_bresp = bresp;
    end
    -> sampled;
  end

  task automatic read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                      output int accepted, output int answered, output bit lost);
    int wait_count = 0;
    int delay;
    lost = 0;
    data = 0;
    response = 0;
    accepted = 0;
    answered = 0;
    drive_edge();
    arvalid = 1;
    araddr = address;
    forever begin
      @(sampled);
      if (!sample_reset_n) begin
        drive_edge();
        arvalid = 0;
        lost = 1;
        return;
      end
      if (sample_arready)
        break;
      wait_count++;
      if (wait_count > timeout) begin
        fail($sformatf("axi: read of 0x%04h never accepted", address));
        drive_edge();
        arvalid = 0;
        lost = 1;
        return;
      end
    end
    accepted = now();
    delay = pause();
    drive_edge();
    arvalid = 0;
    rready = ready_held || delay == 0;
    wait_count = 0;
    forever begin
      @(sampled);
      if (!sample_reset_n) begin
        drive_edge();
        rready = ready_held;
        lost = 1;
        return;
      end
      if (sample_rvalid && rready)
        break;
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          drive_edge();
          rready = 1;
        end
      end
      wait_count++;
      if (wait_count > timeout) begin
        fail($sformatf("axi: read of 0x%04h never answered", address));
        drive_edge();
        rready = ready_held;
        lost = 1;
        return;
      end
    end
    data = sample_rdata;
    response = sample_rresp;
    answered = now();
    drive_edge();
    rready = ready_held;
  endtask

  // order > 0 holds the data back by that many edges, order < 0 holds the address back
  task automatic write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobe, input int order,
                       output bit [1:0] response, output int accepted, output int answered, output bit lost);
    int address_wait = order < 0 ? -order : 0;
    int data_wait = order > 0 ? order : 0;
    bit address_done = 0;
    bit data_done = 0;
    int wait_count = 0;
    int delay;
    lost = 0;
    response = 0;
    accepted = 0;
    answered = 0;
    drive_edge();
    if (address_wait == 0) begin
      awvalid = 1;
      awaddr = address;
    end
    if (data_wait == 0) begin
      wvalid = 1;
      wdata = value;
      wstrb = strobe;
    end
    while (!(address_done && data_done)) begin
      bit address_now;
      bit data_now;
      @(sampled);
      if (!sample_reset_n) begin
        drive_edge();
        awvalid = 0;
        wvalid = 0;
        lost = 1;
        return;
      end
      address_now = awvalid && sample_awready;
      data_now = wvalid && sample_wready;
      if (!address_done && !awvalid)
        address_wait--;
      if (!data_done && !wvalid)
        data_wait--;
      drive_edge();
      if (address_now) begin
        address_done = 1;
        awvalid = 0;
      end
      if (data_now) begin
        data_done = 1;
        wvalid = 0;
      end
      if (!address_done && !awvalid && address_wait <= 0) begin
        awvalid = 1;
        awaddr = address;
      end
      if (!data_done && !wvalid && data_wait <= 0) begin
        wvalid = 1;
        wdata = value;
        wstrb = strobe;
      end
      wait_count++;
      if (wait_count > timeout) begin
        fail($sformatf("axi: write of 0x%04h never accepted", address));
        awvalid = 0;
        wvalid = 0;
        lost = 1;
        return;
      end
    end
    accepted = now();
    delay = pause();
    bready = ready_held || delay == 0;
    wait_count = 0;
    forever begin
      @(sampled);
      if (!sample_reset_n) begin
        drive_edge();
        bready = ready_held;
        lost = 1;
        return;
      end
      if (sample_bvalid && bready)
        break;
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          drive_edge();
          bready = 1;
        end
      end
      wait_count++;
      if (wait_count > timeout) begin
        fail($sformatf("axi: write of 0x%04h never answered", address));
        drive_edge();
        bready = ready_held;
        lost = 1;
        return;
      end
    end
    response = sample_bresp;
    answered = now();
    drive_edge();
    bready = ready_held;
  endtask

  // present only the write address and leave it waiting for its data
  task automatic address_only(input bit [15:0] address, output bit taken);
    int wait_count = 0;
    taken = 0;
    drive_edge();
    awvalid = 1;
    awaddr = address;
    forever begin
      @(sampled);
      if (sample_reset_n && sample_awready)
        taken = 1;
      if (!sample_reset_n || taken || wait_count > timeout) begin
        drive_edge();
        awvalid = 0;
        return;
      end
      wait_count++;
    end
  endtask

  // present only the read address, and leave its response to take_response
  task automatic read_address_only(input bit [15:0] address, output int accepted, output bit lost);
    int wait_count = 0;
    accepted = 0;
    lost = 0;
    drive_edge();
    arvalid = 1;
    araddr = address;
    forever begin
      @(sampled);
      if (sample_reset_n && sample_arready)
        break;
      if (!sample_reset_n || wait_count > timeout) begin
        if (sample_reset_n)
          fail($sformatf("axi: read of 0x%04h never accepted", address));
        drive_edge();
        arvalid = 0;
        lost = 1;
        return;
      end
      wait_count++;
    end
    accepted = now();
    drive_edge();
    arvalid = 0;
  endtask

  // rready at 1 for exactly one read handshake
  task automatic take_response(output bit [31:0] data, output bit [1:0] response, output int answered,
                               output bit lost);
    int wait_count = 0;
    data = 0;
    response = 0;
    answered = 0;
    lost = 0;
    drive_edge();
    rready = 1;
    forever begin
      @(sampled);
      if (!sample_reset_n) begin
        drive_edge();
        rready = ready_held;
        lost = 1;
        return;
      end
      if (sample_rvalid)
        break;
      wait_count++;
      if (wait_count > timeout) begin
        fail("axi: read response never presented");
        drive_edge();
        rready = ready_held;
        lost = 1;
        return;
      end
    end
    data = sample_rdata;
    response = sample_rresp;
    answered = now();
    drive_edge();
    rready = ready_held;
  endtask

  // read addresses presented back to back, each as soon as the one before is accepted
  task automatic read_run(input bit [15:0] address [$], output bit [31:0] data [$], output bit [1:0] response [$],
                          output int accepted [$]);
    int wait_count = 0;
    int sent = 0;
    data.delete();
    response.delete();
    accepted.delete();
    drive_edge();
    arvalid = 1;
    araddr = address[0];
    rready = 1;
    while (data.size() < address.size()) begin
      bit address_now;
      @(sampled);
      if (!sample_reset_n) begin
        drive_edge();
        arvalid = 0;
        rready = ready_held;
        return;
      end
      address_now = arvalid && sample_arready;
      if (address_now)
        accepted.push_back(now());
      if (sample_rvalid && rready) begin
        data.push_back(sample_rdata);
        response.push_back(sample_rresp);
      end
      if (address_now || data.size() == address.size()) begin
        drive_edge();
        if (address_now) begin
          sent++;
          if (sent < address.size())
            araddr = address[sent];
          else
            arvalid = 0;
        end
        if (data.size() == address.size())
          rready = ready_held;
      end
      wait_count++;
      if (wait_count > timeout) begin
        fail("axi: reads presented back to back never completed");
        drive_edge();
        arvalid = 0;
        rready = ready_held;
        return;
      end
    end
  endtask

  // writes presented back to back on both channels
  task automatic write_run(input bit [15:0] address [$], input bit [31:0] value [$], input bit [3:0] strobe [$],
                           output bit [1:0] response [$]);
    int wait_count = 0;
    int address_sent = 0;
    int data_sent = 0;
    response.delete();
    drive_edge();
    awvalid = 1;
    awaddr = address[0];
    wvalid = 1;
    wdata = value[0];
    wstrb = strobe[0];
    bready = 1;
    while (response.size() < address.size()) begin
      bit address_now;
      bit data_now;
      @(sampled);
      address_now = awvalid && sample_awready;
      data_now = wvalid && sample_wready;
      if (sample_bvalid && bready)
        response.push_back(sample_bresp);
      drive_edge();
      if (address_now) begin
        address_sent++;
        if (address_sent < address.size())
          awaddr = address[address_sent];
        else
          awvalid = 0;
      end
      if (data_now) begin
        data_sent++;
        if (data_sent < address.size()) begin
          wdata = value[data_sent];
          wstrb = strobe[data_sent];
        end else
          wvalid = 0;
      end
      if (response.size() == address.size())
        bready = ready_held;
      wait_count++;
      if (wait_count > timeout) begin
        fail("axi: writes presented back to back never completed");
        awvalid = 0;
        wvalid = 0;
        bready = ready_held;
        return;
      end
    end
  endtask

endmodule
