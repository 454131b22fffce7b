// Parse lane: three interleaved graph walks sharing one graph macro.
module ipp_lane
  import ipp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic start_ready,
  input  logic start_valid,
  input  logic [4:0] start_ticket,
  input  logic [2:0] start_port,
  input  logic [511:0] header,
  input  logic graph_write,
  input  logic graph_read,
  input  logic [5:0] graph_state,
  input  logic [3:0] graph_slice,
  output logic graph_read_done,
  output logic [15:0] graph_read_data,
  output logic result_valid,
  input  logic result_ready,
  output logic [4:0] result_ticket,
  output logic [2:0] result_port,
  output logic [1:0] result_status,
  output logic [47:0] result_key,
  output logic busy
);

  localparam int TRANSITIONS = 4;
  localparam int TRANSITION_FIELD_BITS = TRANSITIONS * TRANSITION_BITS;

  // Walk state that travels round the ring with its context. The state
  // number itself is not kept, since the macro holds it as its address.
  typedef struct packed {
    logic walking;
    logic waiting;            // walk ended, result not yet buffered
    logic [1:0] status;
    logic [6:0] base;
    logic [3:0] count;        // states visited before this one
    logic [47:0] class_key;
    logic [4:0] ticket;
    logic [2:0] port;
  } walk_t;

  typedef struct packed {
    logic [4:0] ticket;
    logic [2:0] port;
    logic [1:0] status;
    logic [47:0] class_key;
  } result_t;

  walk_t walk_a;
  walk_t walk_b;
  walk_t walk_c;
  walk_t walk_b_next;
  walk_t walk_c_next;

  logic [2:0] phase_c;        // one-hot, window of the context in stage C
  logic [2:0] phase_b;

  logic [CONTEXTS-1:0] window_clk;
  logic [511:0] window_selected [CONTEXTS];

  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_address;
  logic [255:0] read_word;

  // RING PHASE
  // The context in stage B reaches stage C next, so its window is the next
  // one round the ring.
  assign phase_b = {phase_c[1:0], phase_c[2]};

  always_ff @(posedge clk) begin
    phase_c <= phase_b;
    if (rst) begin
      phase_c <= 3'b001;
    end
  end

  // HEADER WINDOWS
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_window
    ipp_clock_gate u_window_gate (
      .clk(clk),
      .enable(start_valid & phase_c[k]),
      .test_enable(scan_en),
      .gated_clk(window_clk[k])
    );

    logic [511:0] window;

    always_ff @(posedge window_clk[k]) begin
      window <= header;
    end

    assign window_selected[k] = window & {512{phase_b[k]}};
  end

  // GRAPH MACRO
  ipp_sram_graph u_graph (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(header[511:256]),
    .read_data(read_word)
  );

  // STAGE A
  // Byte addresses are summed here from the base, so that stage B starts
  // its selects from flops. An address of 64 or more reads as zero.
  logic [7:0] key_sum;
  logic [7:0] field_sum;
  logic [7:0] length_sum;
  logic length_from_byte;

  assign key_sum = {1'b0, walk_a.base} + {2'b00, read_word[KEY_OFFSET_LSB +: 6]};
  assign field_sum = {1'b0, walk_a.base} + {2'b00, read_word[FIELD_OFFSET_LSB +: 6]};
  assign length_sum = {1'b0, walk_a.base} + {2'b00, read_word[LENGTH_OFFSET_LSB +: 6]};
  assign length_from_byte = read_word[LENGTH_FROM_BYTE_BIT] & (length_sum[7:6] == 2'b00);

  logic [TRANSITION_FIELD_BITS-1:0] transitions_b;
  logic [5:0] default_next_b;
  logic default_valid_b;
  logic accept_b;
  logic [1:0] field_slot_b;
  logic [5:0] key_address_b;
  logic key_inside_b;
  logic [5:0] field_address_b;
  logic field_inside_b;
  logic [5:0] length_address_b;
  logic [7:0] length_mask_b;  // zero when the length is not read from the header
  logic [1:0] length_shift_b;
  logic [6:0] length_add_b;

  always_ff @(posedge clk) begin
    transitions_b <= read_word[TRANSITION_FIELD_BITS-1:0];
    default_next_b <= read_word[DEFAULT_NEXT_LSB +: 6];
    default_valid_b <= read_word[DEFAULT_VALID_BIT];
    accept_b <= read_word[ACCEPT_BIT];
    field_slot_b <= read_word[FIELD_SLOT_LSB +: 2];
    key_address_b <= key_sum[5:0];
    key_inside_b <= key_sum[7:6] == 2'b00;
    field_address_b <= field_sum[5:0];
    field_inside_b <= field_sum[7:6] == 2'b00;
    length_address_b <= length_sum[5:0];
    length_mask_b <= read_word[LENGTH_MASK_LSB +: 8] & {8{length_from_byte}};
    length_shift_b <= read_word[LENGTH_SHIFT_LSB +: 2];
    length_add_b <= read_word[LENGTH_ADD_LSB +: 7];
  end

  // STAGE B
  // Window select
  logic [511:0] window_b;

  always_comb begin
    window_b = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      window_b = window_b | window_selected[k];
    end
  end

  // Byte and byte-pair selects
  logic [63:0][7:0] window_bytes;
  logic [63:0][15:0] window_pairs;

  assign window_bytes = window_b;

  for (genvar i = 0; i < 64; i++) begin : g_pair
    if (i == 63) begin : g_last
      assign window_pairs[i] = {window_bytes[i], 8'h00};
    end else begin : g_inner
      assign window_pairs[i] = {window_bytes[i], window_bytes[i + 1]};
    end
  end

  logic [15:0] match_key_b;
  logic [15:0] field_b;
  logic [7:0] length_byte;

  assign match_key_b = window_pairs[key_address_b] & {16{key_inside_b}};
  assign field_b = window_pairs[field_address_b] & {16{field_inside_b}};
  assign length_byte = window_bytes[length_address_b];

  // Length byte, masked and shifted
  // The add and the clamp are left to stage C, which has the shorter path.
  logic [10:0] length_shifted;

  assign length_shifted = {3'b000, length_byte & length_mask_b} << length_shift_b;

  // Class key field write
  always_comb begin
    walk_b_next = walk_b;
    if (walk_b.walking) begin
      case (field_slot_b)
        2'd0: walk_b_next.class_key[15:0] = field_b;
        2'd1: walk_b_next.class_key[31:16] = field_b;
        2'd2: walk_b_next.class_key[47:32] = field_b;
        default: walk_b_next.class_key = walk_b.class_key;
      endcase
    end
  end

  logic [TRANSITION_FIELD_BITS-1:0] transitions_c;
  logic [5:0] default_next_c;
  logic default_valid_c;
  logic accept_c;
  logic [15:0] match_key_c;
  logic [6:0] length_low_c;
  logic length_high_c;        // shifted byte alone is 128 or more
  logic [6:0] length_add_c;

  always_ff @(posedge clk) begin
    transitions_c <= transitions_b;
    default_next_c <= default_next_b;
    default_valid_c <= default_valid_b;
    accept_c <= accept_b;
    match_key_c <= match_key_b;
    length_low_c <= length_shifted[6:0];
    length_high_c <= |length_shifted[10:7];
    length_add_c <= length_add_b;
  end

  // STAGE C
  // Masked compares and first-match pick
  logic [TRANSITIONS-1:0] hit;
  logic [TRANSITIONS-1:0] first_hit;
  logic [5:0] transition_next [TRANSITIONS];
  logic [5:0] next_state;

  for (genvar t = 0; t < TRANSITIONS; t++) begin : g_compare
    logic [15:0] value;
    logic [15:0] mask;

    assign value = transitions_c[TRANSITION_BITS * t +: 16];
    assign mask = transitions_c[TRANSITION_BITS * t + 16 +: 16];
    assign transition_next[t] = transitions_c[TRANSITION_BITS * t + 32 +: 6];
    assign hit[t] = transitions_c[TRANSITION_BITS * t + 38] & ~|((match_key_c ^ value) & mask);
  end

  assign first_hit[0] = hit[0];
  assign first_hit[1] = hit[1] & ~hit[0];
  assign first_hit[2] = hit[2] & ~|hit[1:0];
  assign first_hit[3] = hit[3] & ~|hit[2:0];

  always_comb begin
    next_state = default_next_c & {6{~|hit}};
    for (int t = 0; t < TRANSITIONS; t++) begin
      next_state = next_state | (transition_next[t] & {6{first_hit[t]}});
    end
  end

  // End of walk
  // Accept and the state limit are known from flops at the start of the
  // stage, so start_ready never waits for the compares. A walk that ends on
  // NO_TRANSITION frees its context one rotation later.
  logic last_state;
  logic finish_early;
  logic no_transition;
  logic finishing;
  logic continuing;
  logic [1:0] finish_status;
  logic result_room;

  assign last_state = walk_c.count == 4'(STATE_LIMIT - 1);
  assign finish_early = accept_c | last_state;
  assign no_transition = ~|hit & ~default_valid_c;
  assign finishing = walk_c.walking & (finish_early | no_transition);
  assign continuing = walk_c.walking & ~finish_early;

  always_comb begin
    if (accept_c) begin
      finish_status = WALK_ACCEPT;
    end else if (no_transition) begin
      finish_status = WALK_NO_TRANSITION;
    end else begin
      finish_status = WALK_LIMIT;
    end
  end

  assign start_ready = ~(walk_c.walking | walk_c.waiting) | (((walk_c.walking & finish_early) | walk_c.waiting) & result_room);

  // Length clamped at 64, next base held at 127
  logic [7:0] length_total;
  logic length_over;
  logic [6:0] length;
  logic [7:0] base_sum;

  assign length_total = {1'b0, length_low_c} + {1'b0, length_add_c};
  assign length_over = length_high_c | length_total[7] | (length_total[6] & (|length_total[5:0]));
  assign length = length_over ? 7'd64 : length_total[6:0];
  assign base_sum = {1'b0, walk_c.base} + {1'b0, length};

  // Context back into stage A
  always_comb begin
    walk_c_next = walk_c;
    walk_c_next.count = walk_c.count + 4'd1;
    walk_c_next.base = base_sum[7] ? 7'd127 : base_sum[6:0];
    if (finishing) begin
      walk_c_next.walking = 1'b0;
      walk_c_next.waiting = ~result_room;
      walk_c_next.status = finish_status;
    end
    if (walk_c.waiting) begin
      walk_c_next.waiting = ~result_room;
    end
    if (start_valid) begin
      walk_c_next.walking = 1'b1;
      walk_c_next.waiting = 1'b0;
      walk_c_next.base = '0;
      walk_c_next.count = '0;
      walk_c_next.class_key = '0;
      walk_c_next.ticket = start_ticket;
      walk_c_next.port = start_port;
    end
  end

  always_ff @(posedge clk) begin
    walk_a <= walk_c_next;
    walk_b <= walk_a;
    walk_c <= walk_b_next;
    if (rst) begin
      walk_a.walking <= 1'b0;
      walk_a.waiting <= 1'b0;
      walk_b.walking <= 1'b0;
      walk_b.waiting <= 1'b0;
      walk_c.walking <= 1'b0;
      walk_c.waiting <= 1'b0;
    end
  end

  // Macro address
  // A context that ends or starts reads state 0. Configuration uses the
  // macro only while every context is idle.
  logic graph_access;

  assign graph_access = graph_write | graph_read;
  assign macro_enable = graph_access | continuing | start_valid;
  assign macro_write = graph_write;
  assign macro_address = graph_access ? graph_state : (next_state & {6{continuing}});

  // RESULT BUFFER
  // Two entries, the older in the head, which drives the outputs. Entry
  // data is loaded whenever the context in stage C could finish, so that
  // only the valid bits wait for the compares.
  result_t head_entry;
  result_t tail_entry;
  result_t push_entry;
  logic head_valid;
  logic tail_valid;
  logic offer;
  logic push;
  logic pop;
  logic kept_valid;

  assign result_room = ~tail_valid;
  assign offer = result_room & (walk_c.walking | walk_c.waiting);
  assign push = result_room & (finishing | walk_c.waiting);
  assign pop = head_valid & result_ready;
  assign kept_valid = pop ? tail_valid : head_valid;

  assign push_entry.ticket = walk_c.ticket;
  assign push_entry.port = walk_c.port;
  assign push_entry.status = walk_c.waiting ? walk_c.status : finish_status;
  assign push_entry.class_key = walk_c.class_key;

  always_ff @(posedge clk) begin
    if (pop & tail_valid) begin
      head_entry <= tail_entry;
    end else if (offer & ~kept_valid) begin
      head_entry <= push_entry;
    end
    if (offer & kept_valid) begin
      tail_entry <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    head_valid <= kept_valid | push;
    tail_valid <= (tail_valid & ~pop) | (push & kept_valid);
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end
  end

  assign result_valid = head_valid;
  assign result_ticket = head_entry.ticket;
  assign result_port = head_entry.port;
  assign result_status = head_entry.status;
  assign result_key = head_entry.class_key;

  assign busy = walk_a.walking | walk_a.waiting | walk_b.walking | walk_b.waiting | walk_c.walking | walk_c.waiting | head_valid;

  // GRAPH READ
  // The slice is taken from the macro output one cycle after the read.
  logic read_pending;
  logic [3:0] read_slice;

  always_ff @(posedge clk) begin
    read_pending <= graph_read;
    read_slice <= graph_slice;
    graph_read_done <= read_pending;
    if (rst) begin
      read_pending <= 1'b0;
      graph_read_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      graph_read_data <= read_word[16 * read_slice +: 16];
    end
  end

  // DISPATCH RULES
  assert property (@(posedge clk) disable iff (rst) ~start_valid | start_ready);
  assert property (@(posedge clk) disable iff (rst) ~graph_write | ~busy & ~start_valid);
  assert property (@(posedge clk) disable iff (rst) ~graph_read | ~busy & ~start_valid);

endmodule
