module rec_snapshot (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [3:0]         rebuild_request,
  input  logic [7:0]         rebuild_address,
  input  logic [3:0]         window_request,
  input  logic [7:0]         window_address,
  input  logic [3:0]         inject_request,
  input  logic [7:0]         inject_address,
  input  logic [127:0]       inject_mask,

  input  logic [3:0]         scrape_active,
  input  logic [3:0]         scrape_wait,
  input  logic [3:0]         scrape_write,
  input  logic [3:0][7:0]    scrape_address,
  input  logic [3:0][113:0]  scrape_counts,
  input  logic               scrape_clear,

  output logic               sweep_done,
  output logic [3:0]         bank_locked,
  output logic [3:0]         bank_read_pending,

  output logic               rebuild_result,
  output logic               window_result,
  output logic [3:0]         inject_done,
  output logic [114:0]       result_data,
  output logic               result_uncorrectable,

  output logic               error_valid,
  output logic [9:0]         error_counter
);

  localparam logic [1:0] OP_INJECT  = 2'd2;
  localparam logic [1:0] OP_REBUILD = 2'd0;
  localparam logic [1:0] OP_WINDOW  = 2'd1;

  logic [1:0]          phase;
  logic [3:0][127:0]   bank_word;
  logic [3:0]          capture;
  logic [3:0]          decode;
  logic [3:0]          finish;
  logic [3:0][1:0]     operation;
  logic [3:0][7:0]     operation_address;
  logic [3:0]          bank_sweep_done;

  logic [127:0]        capture_word;
  logic [127:0]        read_word;
  logic [127:0]        flipped_word;
  logic                read_clock;
  logic [114:0]        corrected_data;
  logic                single_error;
  logic                double_error;
  logic                decoded_clock;
  logic [114:0]        decoded_data;
  logic                decoded_single;
  logic                decoded_double;

  logic [1:0]          finish_operation;
  logic [9:0]          finish_counter;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= '0;
    else
      phase <= phase + 2'd1;
  end

  // banks
  for (genvar s = 0; s < 4; s++) begin : g_bank
    rec_bank u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .phase_match       (phase == 2'(s)),
      .rebuild_request   (rebuild_request[s]),
      .rebuild_address   (rebuild_address),
      .window_request    (window_request[s]),
      .window_address    (window_address),
      .inject_request    (inject_request[s]),
      .inject_address    (inject_address),
      .scrape_active     (scrape_active[s]),
      .scrape_wait       (scrape_wait[s]),
      .scrape_write      (scrape_write[s]),
      .scrape_address    (scrape_address[s]),
      .scrape_data       ({scrape_clear, scrape_counts[s]}),
      .decoded_data      (decoded_data),
      .decoded_single    (decoded_single),
      .flipped_word      (flipped_word),
      .read_word         (bank_word[s]),
      .capture           (capture[s]),
      .decode            (decode[s]),
      .finish            (finish[s]),
      .operation         (operation[s]),
      .operation_address (operation_address[s]),
      .sweep_done        (bank_sweep_done[s]),
      .locked            (bank_locked[s]),
      .read_pending      (bank_read_pending[s])
    );
  end

  assign sweep_done = &bank_sweep_done;

  // shared read register and decoder
  always_comb begin
    capture_word = '0;
    for (int s = 0; s < 4; s++)
      capture_word |= bank_word[s] & {128{capture[s]}};
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (|capture),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock)
    read_word <= capture_word;

  assign flipped_word = read_word ^ inject_mask;

  ecc_decode #(
    .DATA_BITS (115)
  ) u_decode (
    .word         (read_word[122:0]),
    .data         (corrected_data),
    .single_error (single_error),
    .double_error (double_error)
  );

  clock_gate u_decoded_gate (
    .clk       (clk),
    .enable    (|decode),
    .scan_en   (scan_en),
    .gated_clk (decoded_clock)
  );

  always_ff @(posedge decoded_clock) begin
    decoded_data <= corrected_data;
    decoded_single <= single_error;
    decoded_double <= double_error;
  end

  // results of the finishing bank
  always_comb begin
    finish_operation = '0;
    finish_counter = '0;
    for (int s = 0; s < 4; s++) begin
      if (finish[s]) begin
        finish_operation = operation[s];
        finish_counter = {2'(s), operation_address[s]};
      end
    end
  end

  assign rebuild_result = |finish & (finish_operation == OP_REBUILD);
  assign window_result = |finish & (finish_operation == OP_WINDOW);

  for (genvar s = 0; s < 4; s++) begin : g_inject_done
    assign inject_done[s] = finish[s] & (operation[s] == OP_INJECT);
  end

  assign result_data = decoded_data;
  assign result_uncorrectable = decoded_double;

  assign error_valid = |finish & (finish_operation != OP_INJECT) & decoded_single;
  assign error_counter = finish_counter;

endmodule
