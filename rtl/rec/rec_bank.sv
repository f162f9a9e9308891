module rec_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         phase_match,

  input  logic         rebuild_request,
  input  logic [7:0]   rebuild_address,
  input  logic         window_request,
  input  logic [7:0]   window_address,
  input  logic         inject_request,
  input  logic [7:0]   inject_address,

  input  logic         scrape_active,
  input  logic         scrape_wait,
  input  logic         scrape_write,
  input  logic [7:0]   scrape_address,
  input  logic [114:0] scrape_data,

  input  logic [114:0] decoded_data,
  input  logic         decoded_single,
  input  logic [127:0] flipped_word,

  output logic [127:0] read_word,
  output logic         capture,
  output logic         decode,
  output logic         finish,
  output logic [1:0]   operation,
  output logic [7:0]   operation_address,
  output logic         sweep_done,
  output logic         locked,
  output logic         read_pending
);

  localparam logic [1:0] OP_REBUILD = 2'd0;
  localparam logic [1:0] OP_WINDOW  = 2'd1;
  localparam logic [1:0] OP_INJECT  = 2'd2;
  localparam logic [1:0] OP_SCRUB   = 2'd3;
  localparam int DATA_BITS = 115;
  localparam int ENCODE_COPIES = 8;
  localparam int COPY_BITS = (DATA_BITS + ENCODE_COPIES - 1) / ENCODE_COPIES;

  logic         sweeping;
  logic [7:0]   sweep_address;
  logic [7:0]   scrub_address;
  logic [3:0]   stage;
  logic [ENCODE_COPIES-1:0] encode_repair;

  logic         start_allowed;
  logic         start_read;
  logic         start_scrub;
  logic [1:0]   start_operation;
  logic [7:0]   start_address;
  logic         flip_write;
  logic         repair_write;

  logic [114:0] encode_data;
  logic [122:0] encoded_word;

  logic         memory_enable_next;
  logic         memory_write_next;
  logic [7:0]   memory_address_next;
  logic [127:0] memory_data_next;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;
  logic         data_clock;

  // read sequence: access, capture, decode, finish
  assign locked = |stage;
  assign capture = stage[1];
  assign decode = stage[2];
  assign finish = stage[3];
  assign read_pending = rebuild_request | window_request | inject_request;

  // reads start only in this bank's phase so that the shared decoder serves one bank per cycle
  assign start_allowed = ~sweeping & ~locked & phase_match & ~scrape_wait & ~scrape_write;
  assign start_scrub = ~read_pending & ~scrape_active;
  assign start_read = start_allowed & (read_pending | start_scrub);

  always_comb begin
    if (rebuild_request) begin
      start_operation = OP_REBUILD;
      start_address = rebuild_address;
    end else if (window_request) begin
      start_operation = OP_WINDOW;
      start_address = window_address;
    end else if (inject_request) begin
      start_operation = OP_INJECT;
      start_address = inject_address;
    end else begin
      start_operation = OP_SCRUB;
      start_address = scrub_address;
    end
  end

  // write-backs of the running sequence
  assign flip_write = stage[2] & (operation == OP_INJECT);
  assign repair_write = stage[3] & (operation != OP_INJECT) & decoded_single;

  // encoder, its input chosen by copies of stage[3] because a scrape write never meets a repair
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_encode_data
    assign encode_data[i] = encode_repair[i / COPY_BITS] ? decoded_data[i] : scrape_data[i];
  end

  ecc_encode #(
    .DATA_BITS (DATA_BITS)
  ) u_encode (
    .data (encode_data),
    .word (encoded_word)
  );

  // macro inputs
  always_comb begin
    memory_enable_next = 1'b1;
    memory_write_next = 1'b1;
    memory_address_next = sweep_address;
    memory_data_next = '0;
    if (sweeping) begin
      memory_data_next = '0;
    end else if (scrape_write) begin
      memory_address_next = scrape_address;
      memory_data_next = {5'b0, encoded_word};
    end else if (flip_write) begin
      memory_address_next = operation_address;
      memory_data_next = flipped_word;
    end else if (repair_write) begin
      memory_address_next = operation_address;
      memory_data_next = {5'b0, encoded_word};
    end else begin
      memory_enable_next = start_read;
      memory_write_next = 1'b0;
      memory_address_next = start_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= memory_enable_next;
      memory_write <= memory_write_next;
    end
  end

  always_ff @(posedge clk)
    memory_address <= memory_address_next;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (memory_write_next),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock)
    memory_data <= memory_data_next;

  snapshot_ram u_ram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (read_word)
  );

  always_ff @(posedge clk)
    if (~reset)
      assert (~(scrape_write & (locked | sweeping)));

  // sweep after core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF)
        sweeping <= 1'b0;
    end
  end

  assign sweep_done = ~sweeping;

  // read sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
      scrub_address <= '0;
    end else begin
      stage <= {stage[2:0], start_read};
      if (start_read & (start_operation == OP_SCRUB))
        scrub_address <= scrub_address + 8'd1;
    end
  end

  // stage[3] copies for the encoder select, kept apart by synthesis so that each drives 15 selects
  for (genvar c = 0; c < ENCODE_COPIES; c++) begin : g_encode_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        encode_repair[c] <= 1'b0;
      else
        encode_repair[c] <= stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      operation <= start_operation;
      operation_address <= start_address;
    end
  end

endmodule
