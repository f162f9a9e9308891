module rec_registers #(
  parameter int DELTA_SLOTS = 8
) (
  input  logic           clk,
  input  logic           core_reset,
  input  logic           scan_en,

  output logic           host_reset,
  input  logic           write_request,
  input  logic [15:0]    write_address,
  input  logic [31:0]    write_data,
  input  logic [3:0]     write_strobe,
  output logic           write_open,
  output logic           write_done,
  output logic           write_error,
  input  logic           read_request,
  input  logic [15:0]    read_address,
  output logic           read_open,
  output logic           read_done,
  output logic           read_error,
  output logic [31:0]    read_data,
  output logic           read_took,

  output logic           scrape_start,
  output logic [9:0]     scrape_first,
  output logic [9:0]     scrape_last,
  output logic           scrape_clear,
  input  logic           scrape_busy,

  output logic           inject_start,
  output logic [9:0]     inject_counter,
  output logic           inject_target,
  output logic [17:0]    inject_bits,
  input  logic           inject_busy,

  output logic           log_read,
  output logic           overflow_clear,
  output logic [5:1]     irq_enable,
  input  logic [5:0]     log_count,
  input  logic [7:0]     overflow_count,
  input  logic           head_valid,
  input  logic [2:0]     head_kind,
  input  logic [9:0]     head_counter,
  input  logic           overflow_event,
  input  logic           log_irq,

  output logic [3:0]     window_request,
  output logic [7:0]     window_address,
  input  logic           window_result,
  input  logic [114:0]   result_data,
  input  logic           result_uncorrectable,

  input  logic           sweep_done,
  input  logic           rebuild_waiting,
  input  logic           recovering,
  input  logic [7:0]     noslot_lane,

  output logic           irq
);

  localparam logic [31:0] BLOCK_ID = 32'h44415254;

  localparam logic [3:0] REG_ID           = 4'h0;
  localparam logic [3:0] REG_CONFIG       = 4'h1;
  localparam logic [3:0] REG_STATUS       = 4'h2;
  localparam logic [3:0] REG_IRQ_ENABLE   = 4'h3;
  localparam logic [3:0] REG_SCRAPE_RANGE = 4'h4;
  localparam logic [3:0] REG_SCRAPE_CMD   = 4'h5;
  localparam logic [3:0] REG_INJECT_BITS  = 4'h6;
  localparam logic [3:0] REG_INJECT_CMD   = 4'h7;
  localparam logic [3:0] REG_LOG_COUNT    = 4'h8;
  localparam logic [3:0] REG_LOG_DATA     = 4'h9;
  localparam logic [3:0] REG_NOSLOT_COUNT = 4'hA;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_APPLY,
    WRITE_DONE
  } write_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_WAIT,
    READ_EXECUTE,
    READ_WINDOW,
    READ_DONE
  } read_state_t;

  logic          core_reset_delayed;
  write_state_t  write_state;
  read_state_t   read_state;

  logic          write_register;
  logic [3:0]    write_select;
  logic          write_accept;
  logic          status_write;
  logic          irq_enable_write;
  logic          range_write;
  logic          scrape_write;
  logic          inject_bits_write;
  logic          inject_write;
  logic          log_count_write;
  logic          noslot_write;

  logic          read_register;
  logic          read_pops;
  logic          read_window;
  logic [3:0]    read_select;
  logic [1:0]    read_word;
  logic [9:0]    read_counter;
  logic [31:0]   register_value;
  logic          register_valid;
  logic [31:0]   window_value;
  logic          window_match;
  logic [31:0]   response_value;
  logic          response_error;
  logic          response_took;
  logic          response_load;
  logic          response_clock;

  logic          log_overflow;
  logic [15:0]   noslot_count;
  logic [3:0]    noslot_events;
  logic          noslot_any;
  logic [16:0]   noslot_sum;
  logic [3:0]    noslot_lane_count;

  logic          latch_valid;
  logic [9:0]    latch_counter;
  logic          latch_uncorrectable;
  logic          latch_cleared;
  logic [56:0]   latch_packets;
  logic [56:0]   latch_bytes;
  logic          latch_load;
  logic          latch_clock;
  logic [56:0]   shown_packets;
  logic [56:0]   shown_bytes;

  // held two cycles so that the AXI side sees every core reset
  always_ff @(posedge clk)
    core_reset_delayed <= core_reset;

  assign host_reset = core_reset | core_reset_delayed;

  // write decode
  assign write_register = (write_address[15:6] == 10'd0);
  assign write_select = write_address[5:2];

  always_comb begin
    write_accept = 1'b0;
    if (write_register & (write_strobe == 4'hF)) begin
      case (write_select)
        REG_STATUS:       write_accept = 1'b1;
        REG_IRQ_ENABLE:   write_accept = 1'b1;
        REG_SCRAPE_RANGE: write_accept = 1'b1;
        REG_SCRAPE_CMD:   write_accept = ~scrape_busy;
        REG_INJECT_BITS:  write_accept = 1'b1;
        REG_INJECT_CMD:   write_accept = ~inject_busy;
        REG_LOG_COUNT:    write_accept = 1'b1;
        REG_NOSLOT_COUNT: write_accept = 1'b1;
        default:          write_accept = 1'b0;
      endcase
    end
  end

  // write strobes are registered one cycle before they act
  always_ff @(posedge clk) begin
    if (host_reset) begin
      write_state <= WRITE_IDLE;
      status_write <= 1'b0;
      irq_enable_write <= 1'b0;
      range_write <= 1'b0;
      scrape_write <= 1'b0;
      inject_bits_write <= 1'b0;
      inject_write <= 1'b0;
      log_count_write <= 1'b0;
      noslot_write <= 1'b0;
    end else begin
      status_write <= 1'b0;
      irq_enable_write <= 1'b0;
      range_write <= 1'b0;
      scrape_write <= 1'b0;
      inject_bits_write <= 1'b0;
      inject_write <= 1'b0;
      log_count_write <= 1'b0;
      noslot_write <= 1'b0;
      case (write_state)
        WRITE_IDLE: begin
          if (write_request) begin
            write_state <= WRITE_APPLY;
            status_write <= write_accept & (write_select == REG_STATUS);
            irq_enable_write <= write_accept & (write_select == REG_IRQ_ENABLE);
            range_write <= write_accept & (write_select == REG_SCRAPE_RANGE);
            scrape_write <= write_accept & (write_select == REG_SCRAPE_CMD);
            inject_bits_write <= write_accept & (write_select == REG_INJECT_BITS);
            inject_write <= write_accept & (write_select == REG_INJECT_CMD);
            log_count_write <= write_accept & (write_select == REG_LOG_COUNT);
            noslot_write <= write_accept & (write_select == REG_NOSLOT_COUNT);
          end
        end
        WRITE_APPLY: begin
          write_state <= WRITE_DONE;
        end
        WRITE_DONE: begin
          if (~write_request)
            write_state <= WRITE_IDLE;
        end
        default: write_state <= WRITE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((write_state == WRITE_IDLE) & write_request)
      write_error <= ~write_accept;
  end

  assign write_open = write_state != WRITE_IDLE;
  assign write_done = write_state == WRITE_DONE;

  // control registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      irq_enable <= '0;
      scrape_first <= '0;
      scrape_last <= '0;
      scrape_clear <= 1'b0;
      inject_bits <= '0;
    end else begin
      if (irq_enable_write)
        irq_enable <= write_data[5:1];
      if (range_write) begin
        scrape_first <= write_data[9:0];
        scrape_last <= write_data[25:16];
      end
      if (scrape_start)
        scrape_clear <= write_data[1];
      if (inject_bits_write)
        inject_bits <= write_data[17:0];
    end
  end

  assign scrape_start = scrape_write & write_data[0];
  assign inject_start = inject_write;
  assign inject_counter = write_data[9:0];
  assign inject_target = write_data[16];
  assign overflow_clear = log_count_write;

  // sticky status bits, a set in the cycle of the clear wins
  always_ff @(posedge clk) begin
    if (core_reset)
      log_overflow <= 1'b0;
    else
      log_overflow <= overflow_event | (log_overflow & ~status_write);
  end

  // no-slot reports
  always_comb begin
    noslot_lane_count = '0;
    for (int l = 0; l < 8; l++)
      noslot_lane_count += 4'(noslot_lane[l]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      noslot_events <= '0;
      noslot_any <= 1'b0;
    end else begin
      noslot_events <= noslot_lane_count;
      noslot_any <= |noslot_lane;
    end
  end

  assign noslot_sum = (noslot_write ? 17'd0 : 17'(noslot_count)) + 17'(noslot_any ? noslot_events : 4'd0);

  always_ff @(posedge clk) begin
    if (core_reset)
      noslot_count <= '0;
    else if (noslot_sum[16])
      noslot_count <= 16'hFFFF;
    else
      noslot_count <= noslot_sum[15:0];
  end

  // read decode
  assign read_register = (read_address[15:6] == 10'd0);
  assign read_window = (read_address[15:14] == 2'b01);
  assign read_select = read_address[5:2];
  assign read_word = read_address[3:2];
  assign read_counter = read_address[13:4];

  always_comb begin
    register_valid = read_register;
    case (read_select)
      REG_ID:           register_value = BLOCK_ID;
      REG_CONFIG:       register_value = 32'(DELTA_SLOTS);
      REG_STATUS:       register_value = {19'b0, recovering, rebuild_waiting, inject_busy, scrape_busy, sweep_done, 7'b0, log_overflow};
      REG_IRQ_ENABLE:   register_value = {26'b0, irq_enable, 1'b0};
      REG_SCRAPE_RANGE: register_value = {6'b0, scrape_last, 6'b0, scrape_first};
      REG_SCRAPE_CMD:   register_value = {30'b0, scrape_clear, scrape_busy};
      REG_INJECT_BITS:  register_value = {14'b0, inject_bits};
      REG_INJECT_CMD:   register_value = {31'b0, inject_busy};
      REG_LOG_COUNT:    register_value = {8'b0, overflow_count, 10'b0, log_count};
      REG_LOG_DATA:     register_value = head_valid ? {1'b1, 12'b0, head_kind, 6'b0, head_counter} : 32'b0;
      REG_NOSLOT_COUNT: register_value = {16'b0, noslot_count};
      default: begin
        register_value = 32'b0;
        register_valid = 1'b0;
      end
    endcase
  end

  // window words 1 to 3 come from the latch
  assign shown_packets = latch_packets & {57{~latch_uncorrectable}};
  assign shown_bytes = latch_bytes & {57{~latch_uncorrectable}};
  assign window_match = latch_valid & (latch_counter == read_counter);

  always_comb begin
    case (read_word)
      2'd1:    window_value = {7'b0, shown_bytes[56:32]};
      2'd2:    window_value = shown_packets[31:0];
      2'd3:    window_value = {latch_cleared & ~latch_uncorrectable, latch_uncorrectable, 5'b0, shown_packets[56:32]};
      default: window_value = shown_bytes[31:0];
    endcase
  end

  // read sequence, two cycles behind a write that arrives with it
  always_ff @(posedge clk) begin
    if (host_reset) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_request)
            read_state <= READ_WAIT;
        end
        READ_WAIT: begin
          read_state <= READ_EXECUTE;
        end
        READ_EXECUTE: begin
          if (read_window & (read_word == 2'd0))
            read_state <= READ_WINDOW;
          else
            read_state <= READ_DONE;
        end
        READ_WINDOW: begin
          if (window_result)
            read_state <= READ_DONE;
        end
        READ_DONE: begin
          if (~read_request)
            read_state <= READ_IDLE;
        end
        default: read_state <= READ_IDLE;
      endcase
    end
  end

  assign read_open = read_state != READ_IDLE;
  assign read_done = read_state == READ_DONE;
  // the pop is decoded a cycle early to keep the address decode off the log update
  always_ff @(posedge clk)
    read_pops <= read_register & (read_select == REG_LOG_DATA);

  // a read that the host has given up in an axi reset takes no record
  assign log_read = (read_state == READ_EXECUTE) & read_pops & read_request;

  for (genvar s = 0; s < 4; s++) begin : g_window
    assign window_request[s] = (read_state == READ_WINDOW) & (read_counter[9:8] == 2'(s));
  end

  assign window_address = read_counter[7:0];
  assign latch_load = (read_state == READ_WINDOW) & window_result;

  always_comb begin
    response_load = 1'b0;
    response_value = 32'b0;
    response_error = 1'b1;
    response_took = 1'b0;
    if (latch_load) begin
      response_load = 1'b1;
      response_value = result_uncorrectable ? 32'b0 : result_data[31:0];
      response_error = 1'b0;
    end else if ((read_state == READ_EXECUTE) & read_window & (read_word != 2'd0)) begin
      response_load = 1'b1;
      response_value = window_match ? window_value : 32'b0;
      response_error = ~window_match;
    end else if ((read_state == READ_EXECUTE) & ~read_window) begin
      response_load = 1'b1;
      response_value = register_valid ? register_value : 32'b0;
      response_error = ~register_valid;
      response_took = log_read & head_valid;
    end
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    read_data <= response_value;
    read_error <= response_error;
    read_took <= response_took;
  end

  // window latch
  always_ff @(posedge clk) begin
    if (core_reset)
      latch_valid <= 1'b0;
    else if (latch_load)
      latch_valid <= 1'b1;
  end

  clock_gate u_latch_gate (
    .clk       (clk),
    .enable    (latch_load),
    .scan_en   (scan_en),
    .gated_clk (latch_clock)
  );

  always_ff @(posedge latch_clock) begin
    latch_counter <= read_counter;
    latch_uncorrectable <= result_uncorrectable;
    latch_cleared <= result_data[114];
    latch_packets <= result_data[113:57];
    latch_bytes <= result_data[56:0];
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (core_reset)
      irq <= 1'b0;
    else
      irq <= log_irq | rebuild_waiting;
  end

endmodule
