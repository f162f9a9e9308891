module slc_pool #(
  parameter int DELTA_SLOTS = 8,
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 event_valid,
  input  logic [6:0]           event_index,
  input  logic [13:0]          event_length,

  input  logic                 scrape_waiting,
  input  logic [6:0]           scrape_index,
  input  logic                 scrape_clear,
  output logic                 scrape_taken,

  input  logic                 inject_waiting,
  input  logic [6:0]           inject_index,
  input  logic [15:0]          inject_flips,
  output logic                 inject_taken,

  input  logic                 rebuild_request,
  input  logic [SLOT_BITS-1:0] rebuild_request_slot,
  input  logic [113:0]         rebuild_request_data,

  output logic                 message_valid,
  output logic [2:0]           message_kind,
  output logic [6:0]           message_index,
  output logic [SLOT_BITS-1:0] message_slot,
  output logic [3:0]           message_flags,
  output logic [113:0]         message_data
);

  localparam int COUNT_BITS = 57;
  localparam int FORWARD_COPIES = 4;
  localparam int COPY_BITS = (2 * COUNT_BITS + FORWARD_COPIES - 1) / FORWARD_COPIES;

  localparam logic [2:0] KIND_SCRAPE = 3'd0;
  localparam logic [2:0] KIND_CE = 3'd1;
  localparam logic [2:0] KIND_UE = 3'd2;
  localparam logic [2:0] KIND_NO_SLOT = 3'd3;
  localparam logic [2:0] KIND_REBUILD = 3'd4;
  localparam logic [2:0] KIND_INJECT = 3'd5;

  typedef struct packed {
    logic                 update;
    logic                 scrape;
    logic                 clear;
    logic                 inject;
    logic                 rebuild;
    logic [6:0]           index;
    logic [13:0]          length;
    logic [SLOT_BITS-1:0] slot;
  } operation_t;

  // what an operation behind needs to know of a forwarding source
  typedef struct packed {
    logic                 in_slot;
    logic [SLOT_BITS-1:0] slot;
    logic                 update;
    logic                 cleared;
    logic                 injected;
  } outcome_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] flags;
    logic       from_history;
    logic       retire;
  } message_t;

  // P1 issue
  logic                   choose_rebuild;
  logic                   choose_inject;
  logic                   choose_scrape;
  logic                   choose_scrub;
  logic                   scrape_turn;
  logic [6:0]             scrub_pointer;
  logic [127:0]           written;
  logic                   rebuild_waiting;
  logic [SLOT_BITS-1:0]   rebuild_slot;
  logic [6:0]             rebuild_index;
  logic                   p1_valid;
  operation_t             p1;
  logic [4:1]             p1_match;

  // P2
  logic                   p2_valid;
  operation_t             p2;
  logic [4:1]             p2_match;
  logic [DELTA_SLOTS-1:0] lookup_hit;

  // P3
  logic                   p3_valid;
  operation_t             p3;
  logic [4:1]             p3_match;
  logic                   p3_written;
  logic [DELTA_SLOTS-1:0] p3_hit;
  logic [63:0]            p3_byte_word;
  logic [63:0]            p3_packet_word;
  logic [56:0]            memory_byte;
  logic [56:0]            memory_packet;
  logic                   byte_single;
  logic                   byte_double;
  logic                   packet_single;
  logic                   packet_double;
  logic [56:0]            slot_byte;
  logic [56:0]            slot_packet;
  logic                   free_valid;
  logic [SLOT_BITS-1:0]   free_slot;
  logic [56:0]            rebuild_byte;
  logic [56:0]            rebuild_packet;
  logic [4:1]             ahead_source;
  logic [4:1]             ahead_in_slot;
  logic [4:1]             ahead_update;
  logic [4:1]             ahead_cleared;
  logic [4:1]             ahead_injected;
  logic [4:1]             usable;
  logic [4:1]             youngest;
  logic [4:1]             counted;
  logic [4:1]             youngest_counted;
  logic                   forwarded;
  logic                   forwarded_in_slot;
  logic [SLOT_BITS-1:0]   forwarded_slot;
  logic                   forwarded_injected;
  logic                   hit_any;
  logic [SLOT_BITS-1:0]   hit_slot;
  logic                   uses_memory;
  logic                   memory_ue;
  logic                   memory_ce;
  logic                   poison_ce;
  logic                   poison_ue;
  logic                   need_slot;
  logic                   allocate;
  logic                   dropped;
  logic                   in_slot;
  logic                   cleared;
  logic                   corrected;
  logic                   gate_addend;
  logic                   zero_base;
  logic                   select_d2;
  logic                   select_d3;
  logic                   select_d4;
  logic                   select_slot;
  logic [113:0]           source_value;
  logic [56:0]            base_byte;
  logic [56:0]            base_packet;
  logic [56:0]            addend_byte;
  logic [56:0]            addend_packet;
  outcome_t               p3_outcome;
  logic                   p3_message_valid;
  message_t               p3_message;
  logic                   scrape_clock;
  logic [113:0]           scrape_value;

  // P4
  logic                   p4_source;
  outcome_t               p4_outcome;
  logic                   p4_message_valid;
  message_t               p4_message;
  logic [6:0]             p4_index;
  logic [56:0]            p4_base_byte;
  logic [56:0]            p4_base_packet;
  logic [56:0]            p4_addend_byte;
  logic [56:0]            p4_addend_packet;
  logic                   p4_gate;
  logic [FORWARD_COPIES-1:0] p4_forward;
  logic [113:0]           loop_base;
  logic [56:0]            loop_addend_byte;
  logic [56:0]            loop_addend_packet;
  logic [56:0]            sum_byte;
  logic [56:0]            sum_packet;

  // P5 and history
  logic                   p5_source;
  outcome_t               p5_outcome;
  logic                   p5_message_valid;
  message_t               p5_message;
  logic [6:0]             p5_index;
  logic [56:0]            p5_byte;
  logic [56:0]            p5_packet;
  logic [63:0]            byte_word_clean;
  logic [63:0]            packet_word_clean;
  logic [63:0]            byte_word;
  logic [63:0]            packet_word;
  logic [63:0]            flip_mask;
  logic                   flip_clock;
  logic [63:0]            p5_byte_flips;
  logic [63:0]            p5_packet_flips;
  logic                   write_memory;
  logic                   h6_source;
  outcome_t               h6_outcome;
  logic [56:0]            h6_byte;
  logic [56:0]            h6_packet;
  logic                   h7_source;
  outcome_t               h7_outcome;
  logic [56:0]            h7_byte;
  logic [56:0]            h7_packet;

  // operation choice, an event always takes the slot
  assign choose_rebuild = !event_valid && rebuild_waiting;
  assign choose_inject = !event_valid && !rebuild_waiting && inject_waiting;
  assign choose_scrape = !event_valid && !rebuild_waiting && !inject_waiting && scrape_waiting && scrape_turn;
  assign choose_scrub = !event_valid && !rebuild_waiting && !inject_waiting && !choose_scrape;

  assign scrape_taken = choose_scrape;
  assign inject_taken = choose_inject;
  assign p1_valid = !reset;

  always_comb begin
    p1 = '0;
    p1.update = event_valid;
    p1.scrape = choose_scrape;
    p1.clear = choose_scrape && scrape_clear;
    p1.inject = choose_inject;
    p1.rebuild = choose_rebuild;
    p1.length = event_valid ? event_length : '0;
    p1.slot = rebuild_slot;
    if (event_valid)
      p1.index = event_index;
    else if (choose_rebuild)
      p1.index = rebuild_index;
    else if (choose_inject)
      p1.index = inject_index;
    else if (choose_scrape)
      p1.index = scrape_index;
    else
      p1.index = scrub_pointer;
  end

  // scrape and scrub alternate, starting with the scrape
  always_ff @(posedge clk)
    if (reset)
      scrape_turn <= 1'b1;
    else if (choose_scrape)
      scrape_turn <= 1'b0;
    else if (choose_scrub)
      scrape_turn <= 1'b1;

  always_ff @(posedge clk)
    if (reset)
      scrub_pointer <= '0;
    else if (choose_scrub)
      scrub_pointer <= scrub_pointer + 7'd1;

  // compare with the four operations ahead
  assign p1_match[1] = p2_valid && p2.index == p1.index;
  assign p1_match[2] = p3_valid && p3.index == p1.index;
  assign p1_match[3] = p4_source && p4_index == p1.index;
  assign p1_match[4] = p5_source && p5_index == p1.index;

  always_ff @(posedge clk)
    if (reset) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end

  always_ff @(posedge clk) begin
    p2 <= p1;
    p2_match <= p1_match;
  end

  always_ff @(posedge clk)
    if (reset)
      written <= '0;
    else if (write_memory)
      written[p5_index] <= 1'b1;

  // counter macros
  slc_regfile u_byte_macro (
    .clk           (clk),
    .read_enable   (p1_valid),
    .read_address  (p1.index),
    .read_word     (p3_byte_word),
    .write_enable  (write_memory),
    .write_address (p5_index),
    .write_word    (byte_word)
  );

  slc_regfile u_packet_macro (
    .clk           (clk),
    .read_enable   (p1_valid),
    .read_address  (p1.index),
    .read_word     (p3_packet_word),
    .write_enable  (write_memory),
    .write_address (p5_index),
    .write_word    (packet_word)
  );

  // P2 slot lookup and written bit. The written bit is read a cycle after the macro, which can add only the d = 4 write, and that operation is then a forwarding source, so the bit is unused.
  always_ff @(posedge clk) begin
    p3 <= p2;
    p3_match <= p2_match;
    p3_written <= written[p2.index];
    p3_hit <= lookup_hit;
  end

  slc_slots #(
    .DELTA_SLOTS (DELTA_SLOTS),
    .SLOT_BITS   (SLOT_BITS)
  ) u_slots (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lookup_index         (p2.index),
    .lookup_hit           (lookup_hit),
    .read_select          (p3_hit),
    .read_byte            (slot_byte),
    .read_packet          (slot_packet),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .allocate             (p3_valid && allocate),
    .allocate_slot        (free_slot),
    .allocate_index       (p3.index),
    .retire               (p5_message_valid && p5_message.retire),
    .retire_slot          (p5_outcome.slot),
    .write                (h6_source && h6_outcome.in_slot),
    .write_slot           (h6_outcome.slot),
    .write_byte           (h6_byte),
    .write_packet         (h6_packet),
    .rebuild_request      (rebuild_request),
    .rebuild_request_slot (rebuild_request_slot),
    .rebuild_request_data (rebuild_request_data),
    .rebuild_waiting      (rebuild_waiting),
    .rebuild_slot         (rebuild_slot),
    .rebuild_index        (rebuild_index),
    .rebuild_taken        (choose_rebuild),
    .addend_byte          (rebuild_byte),
    .addend_packet        (rebuild_packet)
  );

  // P3 decode
  ecc_decode #(
    .DATA_BITS (COUNT_BITS)
  ) u_byte_decode (
    .word         (p3_byte_word),
    .data         (memory_byte),
    .single_error (byte_single),
    .double_error (byte_double)
  );

  ecc_decode #(
    .DATA_BITS (COUNT_BITS)
  ) u_packet_decode (
    .word         (p3_packet_word),
    .data         (memory_packet),
    .single_error (packet_single),
    .double_error (packet_double)
  );

  // operations ahead at d = 1 to 4
  assign ahead_source = {h7_source, h6_source, p5_source, p4_source};
  assign ahead_in_slot = {h7_outcome.in_slot, h6_outcome.in_slot, p5_outcome.in_slot, p4_outcome.in_slot};
  assign ahead_update = {h7_outcome.update, h6_outcome.update, p5_outcome.update, p4_outcome.update};
  assign ahead_cleared = {h7_outcome.cleared, h6_outcome.cleared, p5_outcome.cleared, p4_outcome.cleared};
  assign ahead_injected = {h7_outcome.injected, h6_outcome.injected, p5_outcome.injected, p4_outcome.injected};

  // youngest forwarding source, an operation dropped for lack of a slot is never one
  assign usable = p3_match & ahead_source;
  assign youngest[1] = usable[1];
  assign youngest[2] = usable[2] && !usable[1];
  assign youngest[3] = usable[3] && usable[2:1] == 2'b00;
  assign youngest[4] = usable[4] && usable[3:1] == 3'b000;
  assign forwarded = |usable;

  assign forwarded_in_slot = |(youngest & ahead_in_slot);
  assign forwarded_slot = ({SLOT_BITS{youngest[1]}} & p4_outcome.slot) | ({SLOT_BITS{youngest[2]}} & p5_outcome.slot) | ({SLOT_BITS{youngest[3]}} & h6_outcome.slot) | ({SLOT_BITS{youngest[4]}} & h7_outcome.slot);

  assign forwarded_injected = |(youngest & ahead_injected);

  always_comb begin
    hit_slot = '0;
    for (int k = 0; k < DELTA_SLOTS; k++)
      if (p3_hit[k])
        hit_slot = SLOT_BITS'(k);
  end

  assign hit_any = |p3_hit;

  // an operation that forwards from an injection does not see the flipped word, so it takes the error over
  assign poison_ce = (inject_flips[15] || inject_flips[14]) && (inject_flips[6] ^ inject_flips[13]);
  assign poison_ue = (inject_flips[15] || inject_flips[14]) && inject_flips[6] && inject_flips[13] && inject_flips[5:0] != inject_flips[12:7];

  // memory errors and the slot rule
  assign uses_memory = !forwarded && !hit_any && p3_written;
  assign memory_ue = uses_memory && (byte_double || packet_double);
  assign memory_ce = uses_memory && (byte_single || packet_single) && !memory_ue;
  assign need_slot = !p3.rebuild && (memory_ue || (forwarded_injected && poison_ue));
  assign allocate = need_slot && !p3.inject && free_valid;
  assign dropped = need_slot && !allocate;
  assign in_slot = !p3.rebuild && (allocate || (forwarded ? forwarded_in_slot : hit_any));
  assign corrected = memory_ce || (forwarded_injected && poison_ce && !need_slot);
  assign cleared = p3.clear && !in_slot && !need_slot;

  // A0 rule, an update adds nothing when the youngest update or clear ahead of it is a clear
  assign counted = usable & (ahead_update | ahead_cleared);
  assign youngest_counted[1] = counted[1];
  assign youngest_counted[2] = counted[2] && !counted[1];
  assign youngest_counted[3] = counted[3] && counted[2:1] == 2'b00;
  assign youngest_counted[4] = counted[4] && counted[3:1] == 3'b000;
  assign gate_addend = p3.update && !need_slot && |(youngest_counted & ahead_cleared);

  // base select, the d = 1 case is taken at P4
  assign zero_base = cleared || need_slot;
  assign select_d2 = youngest[2];
  assign select_d3 = youngest[3];
  assign select_d4 = youngest[4];
  assign select_slot = !forwarded && hit_any;

  always_comb begin
    source_value[56:0] = ({57{select_d2}} & p5_byte) | ({57{select_d3}} & h6_byte) | ({57{select_d4}} & h7_byte) | ({57{select_slot}} & slot_byte) | ({57{uses_memory}} & memory_byte);
    source_value[113:57] = ({57{select_d2}} & p5_packet) | ({57{select_d3}} & h6_packet) | ({57{select_d4}} & h7_packet) | ({57{select_slot}} & slot_packet) | ({57{uses_memory}} & memory_packet);
  end

  assign base_byte = source_value[56:0] & {57{!zero_base}};
  assign base_packet = source_value[113:57] & {57{!zero_base}};

  // addend
  assign addend_byte = p3.rebuild ? rebuild_byte : {43'd0, p3.length};
  assign addend_packet = p3.rebuild ? rebuild_packet : {56'd0, p3.update};

  // outcome and message
  always_comb begin
    p3_outcome.in_slot = in_slot;
    p3_outcome.update = p3.update;
    p3_outcome.cleared = cleared;
    p3_outcome.injected = p3.inject && !dropped && !in_slot;
    if (p3.rebuild)
      p3_outcome.slot = p3.slot;
    else if (allocate)
      p3_outcome.slot = free_slot;
    else if (forwarded)
      p3_outcome.slot = forwarded_slot;
    else
      p3_outcome.slot = hit_slot;
  end

  always_comb begin
    p3_message.kind = KIND_CE;
    p3_message.flags = '0;
    p3_message.from_history = youngest[1];
    p3_message.retire = p3.rebuild;
    p3_message_valid = p3_valid;
    if (p3.scrape) begin
      p3_message.kind = KIND_SCRAPE;
      p3_message.flags = {corrected, in_slot, need_slot, in_slot || dropped};
    end else if (p3.inject)
      p3_message.kind = KIND_INJECT;
    else if (p3.rebuild)
      p3_message.kind = KIND_REBUILD;
    else if (allocate)
      p3_message.kind = KIND_UE;
    else if (dropped)
      p3_message.kind = KIND_NO_SLOT;
    else if (!corrected)
      p3_message_valid = 1'b0;
  end

  // the scrape value before any clear, used unless the d = 1 result in H6 is the answer
  clock_gate u_scrape_gate (
    .clk       (clk),
    .enable    (p3_valid && p3.scrape),
    .scan_en   (scan_en),
    .gated_clk (scrape_clock)
  );

  always_ff @(posedge scrape_clock)
    scrape_value <= source_value;

  // P3 to P4 registers
  always_ff @(posedge clk)
    if (reset) begin
      p4_source <= 1'b0;
      p4_message_valid <= 1'b0;
    end else begin
      p4_source <= p3_valid && !dropped;
      p4_message_valid <= p3_message_valid;
    end

  always_ff @(posedge clk) begin
    p4_outcome <= p3_outcome;
    p4_message <= p3_message;
    p4_index <= p3.index;
    p4_base_byte <= base_byte;
    p4_base_packet <= base_packet;
    p4_addend_byte <= addend_byte;
    p4_addend_packet <= addend_packet;
    p4_gate <= gate_addend;
  end

  // d = 1 select copies, kept apart by synthesis so that each drives about 29 selects
  for (genvar c = 0; c < FORWARD_COPIES; c++) begin : g_forward
    (* keep *)
    always_ff @(posedge clk)
      p4_forward[c] <= youngest[1] && !zero_base;
  end

  // P4 loop, each select copy drives one group of bits
  for (genvar i = 0; i < 2 * COUNT_BITS; i++) begin : g_loop_select
    localparam int COPY = i / COPY_BITS;
    if (i < COUNT_BITS) begin : g_byte
      assign loop_base[i] = p4_forward[COPY] ? p5_byte[i] : p4_base_byte[i];
    end else begin : g_packet
      assign loop_base[i] = p4_forward[COPY] ? p5_packet[i-COUNT_BITS] : p4_base_packet[i-COUNT_BITS];
    end
  end

  // A0 gating sits on the addend side, off the loop. Only events are gated, and their addends fit in these bits.
  assign loop_addend_byte = {p4_addend_byte[56:14], p4_addend_byte[13:0] & {14{!p4_gate}}};
  assign loop_addend_packet = {p4_addend_packet[56:1], p4_addend_packet[0] && !p4_gate};

  slc_adder #(
    .WIDTH (COUNT_BITS)
  ) u_byte_adder (
    .a   (loop_base[56:0]),
    .b   (loop_addend_byte),
    .sum (sum_byte)
  );

  slc_adder #(
    .WIDTH (COUNT_BITS)
  ) u_packet_adder (
    .a   (loop_base[113:57]),
    .b   (loop_addend_packet),
    .sum (sum_packet)
  );

  // Injection masks are decoded and registered as the injection enters P5, and cleared behind it, so
  // P5 only adds an XOR after the encoder. The flips are held from the request until the injection is done.
  assign flip_mask = ({64{inject_flips[6]}} & (64'd1 << inject_flips[5:0])) ^ ({64{inject_flips[13]}} & (64'd1 << inject_flips[12:7]));

  clock_gate u_flip_gate (
    .clk       (clk),
    .enable    (reset || p4_outcome.injected || p5_outcome.injected),
    .scan_en   (scan_en),
    .gated_clk (flip_clock)
  );

  always_ff @(posedge flip_clock) begin
    p5_byte_flips <= flip_mask & {64{p4_outcome.injected && inject_flips[14]}};
    p5_packet_flips <= flip_mask & {64{p4_outcome.injected && inject_flips[15]}};
  end

  // P4 to P5 registers
  always_ff @(posedge clk)
    if (reset) begin
      p5_source <= 1'b0;
      p5_message_valid <= 1'b0;
    end else begin
      p5_source <= p4_source;
      p5_message_valid <= p4_message_valid;
    end

  always_ff @(posedge clk) begin
    p5_outcome <= p4_outcome;
    p5_message <= p4_message;
    p5_index <= p4_index;
    p5_byte <= sum_byte;
    p5_packet <= sum_packet;
  end

  // P5 encode, injection and write
  ecc_encode #(
    .DATA_BITS (COUNT_BITS)
  ) u_byte_encode (
    .data (p5_byte),
    .word (byte_word_clean)
  );

  ecc_encode #(
    .DATA_BITS (COUNT_BITS)
  ) u_packet_encode (
    .data (p5_packet),
    .word (packet_word_clean)
  );

  assign byte_word = byte_word_clean ^ p5_byte_flips;
  assign packet_word = packet_word_clean ^ p5_packet_flips;
  assign write_memory = p5_source && !p5_outcome.in_slot;

  // history H6 and H7
  always_ff @(posedge clk)
    if (reset) begin
      h6_source <= 1'b0;
      h7_source <= 1'b0;
    end else begin
      h6_source <= p5_source;
      h7_source <= h6_source;
    end

  always_ff @(posedge clk) begin
    h6_outcome <= p5_outcome;
    h6_byte <= p5_byte;
    h6_packet <= p5_packet;
    h7_outcome <= h6_outcome;
    h7_byte <= h6_byte;
    h7_packet <= h6_packet;
  end

  // message to the return registers
  assign message_valid = p5_message_valid;
  assign message_kind = p5_message.kind;
  assign message_index = p5_index;
  assign message_slot = p5_outcome.slot;
  assign message_flags = p5_message.flags;
  assign message_data = p5_message.from_history ? {h6_packet, h6_byte} : scrape_value;

endmodule
