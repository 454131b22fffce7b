package hosho_ipp_tb_pkg;

  import ipp_model_pkg::*;

  // GRAPH STATES
  localparam int S_ETHERNET     = 0;
  localparam int S_VLAN         = 1;
  localparam int S_IPV4         = 2;
  localparam int S_IPV6         = 3;
  localparam int S_IPV6_EXT     = 4;
  localparam int S_TCP_SRC      = 5;
  localparam int S_TCP_DST      = 6;
  localparam int S_UDP_SRC      = 7;
  localparam int S_UDP_DST      = 8;
  localparam int S_L2_DONE      = 9;
  localparam int S_L3_DONE      = 10;
  localparam int S_TEST         = 11;
  localparam int S_LOOP         = 12;
  localparam int S_DEAD         = 13;
  localparam int S_JUMP         = 14;
  localparam int S_SATURATE     = 15;
  localparam int S_SATURATE_END = 16;
  localparam int S_COUNT        = 17;
  localparam int S_COUNT_END    = 18;
  localparam int STATES_USED    = 19;
  localparam int SPARE_FIRST    = 19;  // written with random words, never reached
  localparam int SPARE_LAST     = 23;
  localparam int S_KEY_MIDDLE   = 24;  // key sweep walk, entered from a rewritten state 0
  localparam int S_KEY_HIGH     = 25;
  localparam int S_KEY_END      = 26;

  // TEST SELECTORS (bytes 14 and 15 after EtherType 0x99xx)
  localparam logic [15:0] SELECT_LOOP  = 16'h0001;
  localparam logic [15:0] SELECT_DEAD  = 16'h0002;
  localparam logic [15:0] SELECT_JUMP  = 16'h0003;
  localparam logic [15:0] SELECT_COUNT = 16'h0004;

  // RANDOM SOURCE
  // A private generator keeps the stimulus the same whatever seed the simulator gets.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] word256();
      logic [255:0] word;
      for (int i = 0; i < 8; i++)
        word[32 * i +: 32] = next();
      return word;
    endfunction

    function header_t header512();
      return {word256(), word256()};
    endfunction
  endclass

  // FRAME RECORD
  class frame_record;
    int id;
    int port;
    int length;
    header_t raw;       // bytes on the bus, garbage past the length included
    header_t header;    // what the block must see
    bit cfg;
    string kind;
    bit partial;        // beat 0 only, abandoned by a later pb_sop

    bit droppable;
    bit full_allowed;
    bit lost_allowed;
    bit full_required;
    bit lost_required;
    bit forbid_defaults;
    bit measure_latency;
    realtime completed_at;
    int outstanding;
    int hold_episode;   // stall from an empty block, or -1
    bit answered;
    logic [15:0] result;

    function new(int port, int length, header_t raw, string kind);
      this.port = port;
      this.length = length;
      this.raw = raw;
      this.kind = kind;
      header = clear_past_length(raw, length);
      cfg = is_config(header);
      partial = 1'b0;
      droppable = 1'b0;
      full_allowed = 1'b0;
      lost_allowed = 1'b0;
      full_required = 1'b0;
      lost_required = 1'b0;
      forbid_defaults = 1'b0;
      measure_latency = 1'b0;
      completed_at = 0.0;
      outstanding = 0;
      hold_episode = -1;
      answered = 1'b0;
      result = 16'h0000;
    endfunction
  endclass

  // GRAPH CONTENTS
  function automatic transition_t arc(logic [15:0] value, logic [15:0] mask, int next);
    transition_t entry;
    entry.valid = 1'b1;
    entry.next = next[5:0];
    entry.mask = mask;
    entry.value = value;
    return entry;
  endfunction

  // Unused fields carry random bits so that the walk is seen to ignore them.
  function automatic state_t blank_state(random_source rng);
    state_t word;
    word = state_t'(rng.word256());
    for (int t = 0; t < 4; t++)
      word.transition[t].valid = 1'b0;
    word.default_valid = 1'b0;
    word.accept = 1'b0;
    word.field_slot = 2'd3;
    word.length_from_byte = 1'b0;
    word.length_add = 7'd0;
    return word;
  endfunction

  function automatic state_t fixed_length(state_t word, int length);
    state_t result;
    result = word;
    result.length_from_byte = 1'b0;
    result.length_add = length[6:0];
    return result;
  endfunction

  function automatic state_t byte_length(state_t word, int offset, logic [7:0] mask, int shift, int add);
    state_t result;
    result = word;
    result.length_from_byte = 1'b1;
    result.length_offset = offset[5:0];
    result.length_mask = mask;
    result.length_shift = shift[1:0];
    result.length_add = add[6:0];
    return result;
  endfunction

  function automatic state_t with_field(state_t word, int offset, int slot);
    state_t result;
    result = word;
    result.field_offset = offset[5:0];
    result.field_slot = slot[1:0];
    return result;
  endfunction

  function automatic state_t with_default(state_t word, int next);
    state_t result;
    result = word;
    result.default_valid = 1'b1;
    result.default_next = next[5:0];
    return result;
  endfunction

  function automatic state_t accepting(state_t word, int field_offset, int field_slot);
    state_t result;
    result = with_field(word, field_offset, field_slot);
    result.accept = 1'b1;
    // Transitions stay valid with random contents, so accept must win over them.
    for (int t = 0; t < 4; t++)
      result.transition[t].valid = 1'b1;
    result.default_valid = 1'b1;
    return result;
  endfunction

  function automatic state_t graph_state(int index, random_source rng);
    state_t word;
    word = blank_state(rng);
    case (index)
      S_ETHERNET: begin
        word.key_offset = 6'd12;
        word.transition[0] = arc(16'h8100, 16'hFFFF, S_VLAN);
        word.transition[1] = arc(16'h0800, 16'hFFFF, S_IPV4);
        word.transition[2] = arc(16'h86DD, 16'hFFFF, S_IPV6);
        word.transition[3] = arc(16'h9900, 16'hFF00, S_TEST);
        word = with_default(word, S_L2_DONE);
        word = with_field(word, 12, 0);
        word = fixed_length(word, 14);
      end
      S_VLAN: begin
        word.key_offset = 6'd2;
        word.transition[0] = arc(16'h8100, 16'hFFFF, S_VLAN);
        word.transition[1] = arc(16'h0800, 16'hFFFF, S_IPV4);
        word.transition[2] = arc(16'h86DD, 16'hFFFF, S_IPV6);
        word = with_default(word, S_L2_DONE);
        word = with_field(word, 2, 0);
        word = fixed_length(word, 4);
      end
      S_IPV4: begin
        word.key_offset = 6'd8;
        word.transition[0] = arc(16'h0006, 16'h00FF, S_TCP_SRC);
        word.transition[1] = arc(16'h0011, 16'h00FF, S_UDP_SRC);
        word = with_default(word, S_L3_DONE);
        word = with_field(word, 8, 1);
        word = byte_length(word, 0, 8'h0F, 2, 0);
      end
      S_IPV6: begin
        word.key_offset = 6'd6;
        word.transition[0] = arc(16'h0600, 16'hFF00, S_TCP_SRC);
        word.transition[1] = arc(16'h1100, 16'hFF00, S_UDP_SRC);
        word.transition[2] = arc(16'h0000, 16'hFF00, S_IPV6_EXT);
        word.transition[3] = arc(16'h3C00, 16'hFF00, S_IPV6_EXT);
        word = with_default(word, S_L3_DONE);
        word = with_field(word, 6, 1);
        word = fixed_length(word, 40);
      end
      S_IPV6_EXT: begin
        word.key_offset = 6'd0;
        word.transition[0] = arc(16'h0600, 16'hFF00, S_TCP_SRC);
        word.transition[1] = arc(16'h1100, 16'hFF00, S_UDP_SRC);
        word.transition[2] = arc(16'h3C00, 16'hFF00, S_IPV6_EXT);
        word.transition[3] = arc(16'h2B00, 16'hFF00, S_IPV6_EXT);
        word = with_default(word, S_L3_DONE);
        word = byte_length(word, 1, 8'hFF, 3, 8);
      end
      S_TCP_SRC, S_UDP_SRC: begin
        word.key_offset = 6'd0;
        word = with_default(word, index == S_TCP_SRC ? S_TCP_DST : S_UDP_DST);
        word = with_field(word, 0, 1);
        word = fixed_length(word, 0);
      end
      S_TCP_DST, S_UDP_DST, S_COUNT_END, S_SATURATE_END: begin
        word = accepting(word, index == S_SATURATE_END || index == S_COUNT_END ? 0 : 2, 2);
      end
      S_L2_DONE, S_L3_DONE: begin
        word = accepting(word, 0, 3);
      end
      S_TEST: begin
        word.key_offset = 6'd0;
        word.transition[0] = arc(SELECT_LOOP, 16'hFFFF, S_LOOP);
        word.transition[1] = arc(SELECT_DEAD, 16'hFFFF, S_DEAD);
        word.transition[2] = arc(SELECT_JUMP, 16'hFFFF, S_JUMP);
        word.transition[3] = arc(SELECT_COUNT, 16'hFFFF, S_COUNT);
        word = with_field(word, 0, 1);
        word = fixed_length(word, 2);
      end
      S_LOOP: begin
        word.key_offset = 6'd0;
        word = with_default(word, S_LOOP);
        word = fixed_length(word, 3);
      end
      S_DEAD: begin
        word.key_offset = 6'd0;
        word.transition[0] = arc(16'h1234, 16'hFFFF, S_L3_DONE);
        word = fixed_length(word, 2);
      end
      S_JUMP: begin
        word.key_offset = 6'd0;
        word.transition[0] = arc(16'h0100, 16'hFF00, S_JUMP);
        word = with_default(word, S_SATURATE);
        word = with_field(word, 0, 2);
        word = byte_length(word, 1, 8'hFF, 0, 0);
      end
      S_SATURATE: begin
        word.key_offset = 6'd0;
        word = with_default(word, S_SATURATE_END);
        word = with_field(word, 40, 1);
        // Above 64 on purpose: the fixed length is clamped as well.
        word = fixed_length(word, 100);
      end
      S_COUNT: begin
        word.key_offset = 6'd0;
        word.transition[0] = arc(16'hAAAA, 16'hFFFF, S_COUNT);
        word.transition[1] = arc(16'h5555, 16'hFFFF, S_DEAD);
        word = with_default(word, S_COUNT_END);
        word = fixed_length(word, 2);
      end
      default: begin
        word = state_t'(rng.word256());
      end
    endcase
    return word;
  endfunction

  // KEY SWEEP GRAPH
  // Slot 0 is written in state 0 and slots 1 and 2 in the next two states, so every
  // slot is carried once more round the ring before the walk accepts.
  function automatic state_t key_sweep_state(int index, random_source rng);
    state_t word;
    word = blank_state(rng);
    case (index)
      S_ETHERNET: begin
        word = with_default(word, S_KEY_MIDDLE);
        word = with_field(word, 16, 0);
      end
      S_KEY_MIDDLE: begin
        word = with_default(word, S_KEY_HIGH);
        word = with_field(word, 18, 1);
      end
      S_KEY_HIGH: begin
        word = with_default(word, S_KEY_END);
        word = with_field(word, 20, 2);
      end
      default: begin
        word = accepting(word, 0, 3);
      end
    endcase
    return word;
  endfunction

  // RULES
  function automatic rule_t make_rule(logic [15:0] slot2, logic [15:0] slot1, logic [15:0] slot0,
                                      logic [15:0] mask2, logic [15:0] mask1, logic [15:0] mask0,
                                      int priority_level, int drop_class, bit valid);
    rule_t rule;
    rule.value = {slot2, slot1, slot0};
    rule.mask = {mask2, mask1, mask0};
    rule.priority_level = priority_level[2:0];
    rule.drop_class = drop_class[1:0];
    rule.valid = valid;
    return rule;
  endfunction

  function automatic rule_t rule_entry(int index);
    case (index)
      0:  return make_rule(16'd22,  16'h0000, 16'h0800, 16'hFFFF, 16'h0000, 16'hFFFF, 7, 0, 1);
      1:  return make_rule(16'd179, 16'h0000, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 7, 0, 1);
      2:  return make_rule(16'd0,   16'h0000, 16'h86DD, 16'hFFFF, 16'hFFFF, 16'hFFFF, 5, 1, 1);
      3:  return make_rule(16'd0,   16'h0000, 16'h9999, 16'hFFFF, 16'hFFFF, 16'hFFFF, 4, 2, 1);
      4:  return make_rule(16'd53,  16'h0000, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 6, 0, 1);
      5:  return make_rule(16'd443, 16'h0000, 16'h86DD, 16'hFFFF, 16'h0000, 16'hFFFF, 5, 0, 1);
      6:  return make_rule(16'd0,   16'h0400, 16'h0000, 16'h0000, 16'hFC00, 16'h0000, 1, 2, 1);
      7:  return make_rule(16'd0,   16'h0000, 16'h0800, 16'h0000, 16'h0000, 16'hFFFF, 2, 1, 1);
      8:  return make_rule(16'd0,   16'h0000, 16'h86DD, 16'h0000, 16'h0000, 16'hFFFF, 3, 1, 1);
      9:  return make_rule(16'd0,   16'h0000, 16'h0806, 16'h0000, 16'h0000, 16'hFFFF, 6, 0, 1);
      // Matches every key if its valid bit were ignored.
      10: return make_rule(16'd0,   16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 7, 3, 0);
      11: return make_rule(16'd0,   16'h0000, 16'h9900, 16'h0000, 16'h0000, 16'hFF00, 0, 3, 1);
      12: return make_rule(16'd80,  16'h0000, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 4, 0, 1);
      13: return make_rule(16'd25,  16'h0000, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 3, 2, 0);
      14: return make_rule(16'd0,   16'h0001, 16'h0800, 16'h0000, 16'h00FF, 16'hFFFF, 1, 1, 1);
      default: return make_rule(16'd0, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 0, 0, 0);
    endcase
  endfunction

  // Rule r compares bit r of every slot with the given level.
  function automatic rule_t bit_rule(int index, bit level);
    logic [15:0] selected;
    logic [15:0] value;
    selected = 16'(1) << index;
    value = level ? selected : 16'h0000;
    return make_rule(value, value, value, selected, selected, selected, index % 8, index / 4, 1'b1);
  endfunction

  function automatic port_default_t default_entry(int port);
    port_default_t entry;
    entry.priority_level = 3'((3 * port + 1) % 8);
    entry.drop_class = 2'((port + 1) % 4);
    return entry;
  endfunction

  // FRAME BUILDER
  class frame_maker;
    random_source rng;
    header_t raw;

    function new(random_source rng);
      this.rng = rng;
    endfunction

    function void put8(int address, logic [7:0] value);
      if (address < 64)
        raw[8 * address +: 8] = value;
    endfunction

    function void put16(int address, logic [15:0] value);
      put8(address, value[15:8]);
      put8(address + 1, value[7:0]);
    endfunction

    function void start(logic [15:0] ethertype);
      raw = rng.header512();
      put16(12, ethertype);
      // Keep the source MAC non-zero so that a wrapped base cannot read zeros by chance.
      put8(6, 8'h02);
    endfunction

    function logic [15:0] port_number();
      case (rng.range(0, 7))
        0: return 16'd22;
        1: return 16'd53;
        2: return 16'd179;
        3: return 16'd443;
        4: return 16'd80;
        5: return 16'd25;
        default: return 16'(rng.range(1024, 65535));
      endcase
    endfunction

    function logic [15:0] source_port();
      if (rng.chance(30))
        return 16'(rng.range(16'h0400, 16'h07FF));
      return 16'(rng.range(1024, 65535));
    endfunction

    function void vlan(int offset, logic [15:0] inner);
      put16(offset, 16'(rng.range(0, 65535)));
      put16(offset + 2, inner);
    endfunction

    function void ipv4(int offset, int words, logic [7:0] protocol);
      put8(offset, 8'h40 | 8'(words));
      put8(offset + 8, 8'(rng.range(1, 255)));
      put8(offset + 9, protocol);
    endfunction

    function void ipv6(int offset, logic [7:0] next_header);
      put8(offset, 8'h60);
      put8(offset + 6, next_header);
    endfunction

    function void extension(int offset, logic [7:0] next_header, logic [7:0] units);
      put8(offset, next_header);
      put8(offset + 1, units);
    endfunction

    function void transport(int offset);
      put16(offset, source_port());
      put16(offset + 2, port_number());
    endfunction

    function logic [7:0] l4_protocol();
      return rng.chance(50) ? 8'd6 : 8'd17;
    endfunction

    function frame_record finish(int port, int length, string kind);
      frame_record frame;
      frame = new(port, length, raw, kind);
      return frame;
    endfunction

    // Six-state walks of four shapes, each accepting in its sixth state.
    function frame_record six_state(int port, int length = 64);
      case (rng.range(0, 3))
        0: begin
          start(16'h8100);
          vlan(14, 16'h8100);
          vlan(18, 16'h0800);
          ipv4(22, 5, l4_protocol());
          transport(42);
          return finish(port, length, "qinq-ipv4");
        end
        1: begin
          start(16'h86DD);
          ipv6(14, 8'd0);
          extension(54, 8'd60, 8'd0);
          extension(62, l4_protocol(), 8'(rng.range(0, 255)));
          return finish(port, length, "ipv6-ext-ext");
        end
        2: begin
          start(16'h8100);
          vlan(14, 16'h86DD);
          ipv6(18, rng.chance(50) ? 8'd0 : 8'd60);
          extension(58, l4_protocol(), 8'(rng.range(0, 255)));
          return finish(port, length, "vlan-ipv6-ext");
        end
        default: begin
          start(16'h8100);
          vlan(14, 16'h8100);
          vlan(18, 16'h86DD);
          ipv6(22, l4_protocol());
          put16(62, source_port());
          return finish(port, length, "qinq-ipv6");
        end
      endcase
    endfunction

    function frame_record loop_frame(int port, int length = 64);
      start(16'h9900 | 16'(rng.range(0, 255)));
      put16(14, SELECT_LOOP);
      return finish(port, length, "loop");
    endfunction

    function frame_record dead_frame(int port, int length = 64);
      start(16'h9999);
      put16(14, SELECT_DEAD);
      if (rng.chance(20))
        put16(16, 16'h1234);
      return finish(port, length, "dead");
    endfunction

    // Chain of JUMP states, each length from the byte after its key.
    function frame_record jump_frame(int port, int length = 64);
      int base;
      start(16'h9999);
      put16(14, SELECT_JUMP);
      base = 16;
      while (base < 64) begin
        put8(base, rng.chance(70) ? 8'h01 : 8'(rng.range(0, 255)));
        put8(base + 1, rng.chance(80) ? 8'(rng.range(0, 48)) : 8'(rng.range(0, 255)));
        base = base + 2 + rng.range(0, 10);
      end
      return finish(port, length, "jump");
    endfunction

    // COUNT repeats once per 0xAAAA word, so the walk has k + 4 states.
    function frame_record count_frame(int port, int repeats, logic [15:0] last, int length = 64);
      start(16'h9999);
      put16(14, SELECT_COUNT);
      for (int i = 0; i < repeats; i++)
        put16(16 + 2 * i, 16'hAAAA);
      put16(16 + 2 * repeats, last);
      return finish(port, length, "count");
    endfunction

    function frame_record test_frame(int port, int length = 64);
      case (rng.range(0, 4))
        0: return loop_frame(port, length);
        1: return dead_frame(port, length);
        2: return jump_frame(port, length);
        3: return count_frame(port, rng.range(0, 20), rng.chance(70) ? 16'h0000 : 16'h5555, length);
        default: begin
          start(16'h99AB);
          put16(14, 16'(rng.range(5, 65535)));
          return finish(port, length, "test-unknown");
        end
      endcase
    endfunction

    function int random_length();
      case (rng.range(0, 9))
        0: return rng.range(1, 32);
        1: return rng.range(33, 63);
        2: return rng.range(65, 1518);
        3: return rng.range(65, 256);
        default: return 64;
      endcase
    endfunction

    // Mixed traffic
    function frame_record random_frame(int port);
      int length;
      length = random_length();
      case (rng.range(0, 11))
        0, 1: return six_state(port, length);
        2: begin
          start(16'h0800);
          ipv4(14, rng.range(5, 15), l4_protocol());
          transport(14 + 4 * int'(raw[8 * 14 +: 4]));
          return finish(port, length, "ipv4-l4");
        end
        3: begin
          start(16'h0800);
          ipv4(14, rng.range(0, 15), 8'(rng.range(0, 255)));
          return finish(port, length, "ipv4-other");
        end
        4: begin
          start(16'h86DD);
          ipv6(14, rng.chance(50) ? l4_protocol() : 8'(rng.range(0, 255)));
          transport(54);
          return finish(port, length, "ipv6");
        end
        5: begin
          start(16'h86DD);
          ipv6(14, rng.chance(50) ? 8'd0 : 8'd43);
          extension(54, rng.chance(50) ? 8'd60 : l4_protocol(), 8'(rng.range(0, 255)));
          return finish(port, length, "ipv6-ext");
        end
        6: begin
          start(16'h0806);
          return finish(port, length, "arp");
        end
        7: begin
          start(16'h8100);
          vlan(14, rng.chance(50) ? 16'h0800 : 16'(rng.range(0, 65535)));
          ipv4(18, 5, l4_protocol());
          transport(38);
          return finish(port, length, "vlan-ipv4");
        end
        8, 9: return test_frame(port, length);
        10: begin
          start(16'(rng.range(0, 65535)));
          return finish(port, length, "random-type");
        end
        default: begin
          // Configuration EtherType with an opcode that makes it a data frame.
          start(16'h88B5);
          put8(14, rng.chance(50) ? 8'd0 : 8'(rng.range(3, 255)));
          return finish(port, length, "not-config");
        end
      endcase
    endfunction

    // The same 16-bit value in bytes 16 to 21, one copy for each slot of the key sweep
    function frame_record key_frame(int port, logic [15:0] value);
      start(16'h0800);
      put16(16, value);
      put16(18, value);
      put16(20, value);
      return finish(port, 64, "key-sweep");
    endfunction

    function frame_record config_frame(int port, logic [7:0] opcode, logic [7:0] target, logic [7:0] index,
                                       logic [7:0] slice, logic [255:0] data, int length = 64);
      raw = config_header(opcode, target, index, slice, data, rng.header512());
      return finish(port, length, "config");
    endfunction
  endclass

endpackage


module hosho_ipp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ipp_model_pkg::*;
  import hosho_ipp_tb_pkg::*;

  // PINS
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic pb_valid = 1'b0;
  logic pb_sop = 1'b0;
  logic pb_eop = 1'b0;
  logic [2:0] pb_port = 3'd0;
  logic [13:0] pb_len = 14'd0;
  logic [255:0] pb_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [15:0] res_data;
  logic res_cfg;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  hosho_ipp dut (
    .clk_mac(clk_mac),
    .clk_core(clk_core),
    .rst_mac_n(rst_mac_n),
    .rst_core_n(rst_core_n),
    .pb_valid(pb_valid),
    .pb_sop(pb_sop),
    .pb_eop(pb_eop),
    .pb_port(pb_port),
    .pb_len(pb_len),
    .pb_data(pb_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_cfg(res_cfg),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // LIMITS OF THE CHECKS
  // The bench cannot see the FIFO, so it judges FIFO_FULL and LOST by the frames
  // it has outstanding (headers completed less results taken). Below these counts
  // a default is an error. While res_ready is held low, above them it is required.
  localparam int FULL_POSSIBLE = 56;     // 64 less the pointer return latency
  localparam int LOST_POSSIBLE = 120;    // 128 less the same
  localparam int FULL_CERTAIN = 104;     // 64 plus tickets, skid and pipeline, with margin
  localparam int LOST_CERTAIN = 168;     // 128 plus the same
  // With admission stalled from an empty block, frames ahead of a new one sit in the
  // descriptor queue and the ticket queue, so below this count it is never lost.
  localparam int HOLD_LOST_FIRST = 128 + 32;
  localparam int LATENCY_GOAL = 32;
  localparam real INTERVAL_GOAL = 2.2;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 1.0;
  realtime mac_period = 1.28;
  realtime mac_phase = 0.173;
  realtime mac_stretch = 0.0;
  random_source rng;
  frame_maker maker;
  ipp_model model;

  // CLOCKS
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The latency run stretches single low phases of clk_mac by at most 1% to sweep the phase.
  initial begin : mac_clock
    void'($value$plusargs("mac_phase_ns=%f", mac_phase));
    #(mac_phase);
    forever begin
      #(mac_period / 2.0);
      clk_mac = 1'b1;
      #(mac_period / 2.0 + mac_stretch);
      clk_mac = 1'b0;
      mac_stretch = 0.0;
    end
  end

  // ERRORS
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, first ones above", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("%0t ERROR %s", $time, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // DRIVER STATE
  typedef struct {
    int frame;
    bit sop;
    bit eop;
    bit completes;
    logic [13:0] length;
    logic [255:0] data;
  } beat_t;

  typedef enum int {CAPTURE_OPEN, CAPTURE_DROPPABLE, CAPTURE_CLOSED} capture_t;

  beat_t port_queue [8][$];
  beat_t urgent_queue [$];
  int urgent_port = 0;
  int marker_frame = -1;
  beat_t probe_beat;
  bit probe_pending = 1'b0;
  int probe_port = 0;
  frame_record pending [int];
  frame_record expected [$];
  int next_frame_id = 0;

  bit beat_on_bus = 1'b0;
  int bus_port = 0;
  beat_t bus_beat;
  int port_frame [8];
  int port_epoch [8];
  capture_t port_sop_status [8];
  int capture_epoch = 0;
  capture_t capture_status = CAPTURE_CLOSED;
  int mac_low_run = 0;
  int mac_high_run = 0;
  int core_low_mac = 0;
  int core_high_mac = 0;
  bit release_soon = 1'b0;
  longint mac_edges = 0;
  int bus_load = 100;           // percent of cycles a ready beat is sent

  int frames_completed = 0;
  int frames_void = 0;
  int configs_unsent = 0;
  bit strict_hold = 1'b0;
  bit forbid_defaults = 1'b0;
  bit latency_on = 1'b0;
  int hold_episode = -1;

  initial begin
    foreach (port_frame[p]) begin
      port_frame[p] = -1;
      port_epoch[p] = -1;
      port_sop_status[p] = CAPTURE_CLOSED;
    end
  end

  // FRAME SUBMISSION
  task automatic send(frame_record frame);
    int beats;
    beat_t beat;
    frame.id = next_frame_id++;
    beats = frame.length <= 32 ? 1 : (frame.length + 31) / 32;
    if (frame.partial)
      beats = 1;
    if (!frame.partial)
      pending[frame.id] = frame;
    if (frame.cfg && !frame.partial)
      configs_unsent++;
    for (int b = 0; b < beats; b++) begin
      beat.frame = frame.id;
      beat.sop = b == 0;
      beat.eop = !frame.partial && b == beats - 1;
      beat.completes = !frame.partial && (b == 1 || (b == 0 && beats == 1));
      beat.length = b == 0 ? 14'(frame.length) : 14'(rng.range(0, 16383));
      if (b == 0)
        beat.data = frame.raw[255:0];
      else if (b == 1)
        beat.data = frame.raw[511:256];
      else
        beat.data = rng.word256();
      port_queue[frame.port].push_back(beat);
    end
  endtask

  // A beat with no pb_sop since reset must be ignored.
  task automatic send_stray(int port, bit eop);
    beat_t beat;
    beat.frame = -1;
    beat.sop = 1'b0;
    beat.eop = eop;
    beat.completes = 1'b1;
    beat.length = 14'(rng.range(0, 16383));
    beat.data = rng.word256();
    port_queue[port].push_back(beat);
  endtask

  task automatic send_config(int port, logic [7:0] opcode, logic [7:0] target, logic [7:0] index,
                             logic [7:0] slice, logic [255:0] data, int length = 64);
    send(maker.config_frame(port, opcode, target, index, slice, data, length));
  endtask

  task automatic write_word(logic [7:0] target, int index, logic [255:0] word, int port = -1);
    logic [255:0] data;
    data = rng.word256();
    case (target)
      TARGET_STATE:   data = word;
      TARGET_RULE:    data[101:0] = word[101:0];
      TARGET_DEFAULT: data[4:0] = word[4:0];
      TARGET_CONTROL: data[0] = word[0];
      default:        data = word;
    endcase
    send_config(port < 0 ? rng.range(0, 7) : port, OPCODE_WRITE, target, 8'(index), 8'(rng.range(0, 255)), data);
  endtask

  task automatic read_word(logic [7:0] target, int index, int slice, int port = -1);
    send_config(port < 0 ? rng.range(0, 7) : port, OPCODE_READ, target, 8'(index), 8'(slice), rng.word256());
  endtask

  // CAPTURE WINDOW
  // Capture is open from the second clk_mac edge with rst_mac_n high and the
  // eighth with rst_core_n high. Around the start of a MAC reset a frame may or
  // may not be taken, so it is droppable there.
  function automatic capture_t window_status();
    if (core_low_mac > 0 || core_high_mac < 8)
      return CAPTURE_CLOSED;
    if (mac_low_run >= 4)
      return CAPTURE_CLOSED;
    if (mac_low_run >= 1)
      return CAPTURE_DROPPABLE;
    if (mac_high_run < 2)
      return CAPTURE_CLOSED;
    return CAPTURE_OPEN;
  endfunction

  function automatic bit next_edge_open();
    return rst_mac_n && rst_core_n && !release_soon && mac_high_run >= 1 && core_high_mac >= 7;
  endfunction

  function automatic void enqueue(frame_record frame, bit droppable);
    frame.outstanding = expected.size();
    frame.completed_at = $realtime;
    frame.droppable = droppable;
    frame.full_allowed = frame.outstanding >= FULL_POSSIBLE;
    frame.lost_allowed = frame.outstanding >= LOST_POSSIBLE;
    frame.full_required = strict_hold && frame.outstanding >= FULL_CERTAIN;
    frame.lost_required = strict_hold && frame.outstanding >= LOST_CERTAIN;
    frame.forbid_defaults = forbid_defaults;
    frame.measure_latency = latency_on;
    frame.hold_episode = hold_episode;
    if (hold_episode >= 0)
      frame.lost_allowed = frame.outstanding >= HOLD_LOST_FIRST;
    expected.push_back(frame);
    frames_completed++;
  endfunction

  function automatic void beat_taken(int port, beat_t beat, capture_t status);
    frame_record frame;
    bit ok;
    if (beat.sop) begin
      port_frame[port] = beat.frame;
      port_epoch[port] = capture_epoch;
      port_sop_status[port] = status;
    end
    if (beat.completes && beat.frame >= 0 && pending.exists(beat.frame)) begin
      frame = pending[beat.frame];
      pending.delete(beat.frame);
      if (frame.cfg)
        configs_unsent--;
      ok = port_frame[port] == beat.frame && port_epoch[port] == capture_epoch &&
           status != CAPTURE_CLOSED && port_sop_status[port] != CAPTURE_CLOSED;
      if (ok)
        enqueue(frame, status == CAPTURE_DROPPABLE || port_sop_status[port] == CAPTURE_DROPPABLE);
      else
        frames_void++;
      port_frame[port] = -1;
    end else if (beat.completes) begin
      port_frame[port] = -1;
    end
  endfunction

  // Frames ahead of a MAC reset get results only if they were dispatched, so
  // what follows them is a prefix of their sequence.
  function automatic void mark_droppable();
    foreach (expected[i]) begin
      if (expected[i].cfg)
        error($sformatf("bench: configuration frame %0d outstanding at a reset", expected[i].id));
      expected[i].droppable = 1'b1;
    end
  endfunction

  // PORT BUS DRIVER
  always @(posedge clk_mac) begin : bus_driver
    int candidates [$];
    int pick;
    beat_t beat;
    bit sop_allowed;
    capture_t previous;

    mac_edges++;
    if (!rst_mac_n) begin
      mac_low_run++;
      mac_high_run = 0;
    end else begin
      mac_low_run = 0;
      if (mac_high_run < 1000)
        mac_high_run++;
    end
    if (!rst_core_n) begin
      core_low_mac++;
      core_high_mac = 0;
    end else begin
      core_low_mac = 0;
      if (core_high_mac < 1000)
        core_high_mac++;
    end
    if ((mac_low_run == 1 && rst_core_n) || core_low_mac == 1)
      mark_droppable();
    previous = capture_status;
    capture_status = window_status();
    if (capture_status == CAPTURE_CLOSED && previous != CAPTURE_CLOSED)
      capture_epoch++;

    if (beat_on_bus && bus_beat.sop && bus_beat.frame == marker_frame &&
        (capture_status != CAPTURE_OPEN || previous != CAPTURE_CLOSED))
      error("bench: the marker missed the first clk_mac edge that capture may take");
    if (beat_on_bus)
      beat_taken(bus_port, bus_beat, capture_status);
    beat_on_bus = 1'b0;

    sop_allowed = next_edge_open() || ((!rst_mac_n || !rst_core_n) && !release_soon);
    candidates.delete();
    if (urgent_queue.size() > 0) begin
      if (next_edge_open()) begin
        beat = urgent_queue.pop_front();
        beat_on_bus = 1'b1;
        bus_port = urgent_port;
      end
    end else if (probe_pending && sop_allowed) begin
      beat = probe_beat;
      probe_pending = 1'b0;
      beat_on_bus = 1'b1;
      bus_port = probe_port;
    end else if (rng.range(0, 99) < bus_load) begin
      for (int p = 0; p < 8; p++)
        if (port_queue[p].size() > 0 && (sop_allowed || !port_queue[p][0].sop))
          candidates.push_back(p);
      if (candidates.size() > 0) begin
        pick = candidates[rng.range(0, candidates.size() - 1)];
        beat = port_queue[pick].pop_front();
        beat_on_bus = 1'b1;
        bus_port = pick;
      end
    end

    if (beat_on_bus) begin
      bus_beat = beat;
      pb_valid <= 1'b1;
      pb_sop <= beat.sop;
      pb_eop <= beat.eop;
      pb_port <= 3'(bus_port);
      pb_len <= beat.length;
      pb_data <= beat.data;
    end else begin
      // Idle cycles carry garbage on every pin but pb_valid.
      pb_valid <= 1'b0;
      pb_sop <= rng.chance(50);
      pb_eop <= rng.chance(50);
      pb_port <= 3'(rng.range(0, 7));
      pb_len <= 14'(rng.range(0, 16383));
      pb_data <= rng.word256();
    end
  end

  function automatic int queued_beats();
    int total;
    total = urgent_queue.size();
    for (int p = 0; p < 8; p++)
      total += port_queue[p].size();
    return total;
  endfunction

  // RESULT READY
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_COUNTED} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 80;
  int ready_budget = 0;          // results left to take in READY_COUNTED

  // SCOREBOARD
  int results_taken = 0;
  int data_results = 0;
  int config_answers = 0;
  int frames_dropped = 0;
  int source_count [8];
  int rejected_slack = 0;
  int worst_latency = 0;
  int best_latency = 1000;
  int latency_samples = 0;
  bit phase_seen [100] = '{default: 1'b0};

  initial
    foreach (source_count[i])
      source_count[i] = 0;

  function automatic string frame_text(frame_record frame);
    return $sformatf("frame %0d (%s, port %0d, length %0d, completed %0t, outstanding %0d)",
                     frame.id, frame.kind, frame.port, frame.length, frame.completed_at, frame.outstanding);
  endfunction

  function automatic string path_text(walk_t path);
    string text;
    text = "";
    foreach (path.path[i])
      text = {text, $sformatf(" %0d", path.path[i])};
    return $sformatf("walk%s, key %012h, %s", text, path.key, source_name(path.source));
  endfunction

  // Reads of a graph state the bench never wrote are not judged.
  function automatic bit answer_known(header_t header);
    if (header_byte(header, 14) == OPCODE_READ && header_byte(header, 15) == TARGET_STATE &&
        header_byte(header, 16) < 64)
      return model.graph_written[header_byte(header, 16) % 64];
    return 1'b1;
  endfunction

  function automatic logic [15:0] config_preview(header_t header);
    logic [7:0] target;
    logic [255:0] word;
    int slice;
    if (!model.config_in_range(header))
      return ANSWER_REJECTED;
    if (header_byte(header, 14) == OPCODE_WRITE)
      return 16'h0000;
    target = header_byte(header, 15);
    word = model.target_word(target, int'(header_byte(header, 16)));
    slice = int'(header_byte(header, 17));
    if (16 * slice >= model.target_width(target))
      return 16'h0000;
    return word[16 * slice +: 16];
  endfunction

  // Judges one result against one frame. With commit clear nothing changes.
  function automatic bit judge(frame_record frame, logic [15:0] word, logic cfg, bit commit, bit report);
    logic [15:0] normal;
    logic [15:0] answer;
    walk_t path;
    bit is_counter_read;

    if (frame.cfg) begin
      answer = config_preview(frame.header);
      if (!cfg) begin
        if (report)
          error($sformatf("%s: configuration answer expected, got data result %s",
                          frame_text(frame), word_text(word)));
        return 1'b0;
      end
      if (frame.full_required && word != ANSWER_REJECTED) begin
        if (report)
          error($sformatf("%s: packet into a full FIFO answered %04h, expected FFFF", frame_text(frame), word));
        return 1'b0;
      end
      if (word == ANSWER_REJECTED && (frame.full_allowed || frame.full_required) && !frame.forbid_defaults &&
          answer != ANSWER_REJECTED) begin
        if (commit)
          void'(model.config_reject());
        return 1'b1;
      end
      if (word == ANSWER_REJECTED && frame.full_allowed && answer == ANSWER_REJECTED &&
          model.config_in_range(frame.header))
        rejected_slack++;
      is_counter_read = header_byte(frame.header, 15) == TARGET_COUNTER &&
                        header_byte(frame.header, 16) == COUNTER_REJECTED &&
                        header_byte(frame.header, 14) == OPCODE_READ && answer != ANSWER_REJECTED;
      if (is_counter_read && rejected_slack > 0 && word != answer) begin
        // A read of 0xFFFF into a possibly full FIFO left the count open by rejected_slack.
        logic [31:0] low;
        low = model.counters[COUNTER_REJECTED];
        for (int extra = 1; extra <= rejected_slack; extra++) begin
          logic [31:0] candidate;
          candidate = low + 32'(extra);
          if (word == candidate[16 * header_byte(frame.header, 17) +: 16]) begin
            if (commit) begin
              model.counters[COUNTER_REJECTED] = candidate;
              rejected_slack -= extra;
            end
            answer = word;
          end
        end
      end
      if (answer_known(frame.header) && word != answer) begin
        if (report)
          error($sformatf("%s: configuration answer %04h, expected %04h (opcode %0d target %0d index %0d slice %0d)",
                          frame_text(frame), word, answer, header_byte(frame.header, 14),
                          header_byte(frame.header, 15), header_byte(frame.header, 16),
                          header_byte(frame.header, 17)));
        return 1'b0;
      end
      if (commit)
        void'(model.config_execute(frame.header));
      return 1'b1;
    end

    normal = model.data_result(frame.header, frame.port, path);
    if (path.unwritten)
      fatal($sformatf("bench: %s walks into a state the bench never wrote (%s)", frame_text(frame), path_text(path)));
    if (cfg) begin
      if (report)
        error($sformatf("%s: data result expected, got configuration answer %04h", frame_text(frame), word));
      return 1'b0;
    end
    if (word == normal && !frame.full_required && !frame.lost_required) begin
      if (commit)
        model.count_result(word);
      return 1'b1;
    end
    if (word == model.fifo_full_result(frame.port) && (frame.full_allowed || frame.full_required) &&
        !frame.lost_required && !frame.forbid_defaults) begin
      if (commit)
        model.count_result(word);
      return 1'b1;
    end
    if (word == lost_word() && (frame.lost_allowed || frame.lost_required) && !frame.forbid_defaults) begin
      if (commit)
        model.count_result(word);
      return 1'b1;
    end
    if (report) begin
      if (frame.lost_required)
        error($sformatf("%s: LOST expected, got %s", frame_text(frame), word_text(word)));
      else if (frame.full_required)
        error($sformatf("%s: FIFO_FULL or LOST expected, got %s", frame_text(frame), word_text(word)));
      else
        error($sformatf("%s: expected %s, got %s; %s", frame_text(frame), word_text(normal),
                        word_text(word), path_text(path)));
    end
    return 1'b0;
  endfunction

  // HOLD EPISODES
  // Places (frames ahead) of the last frame kept and the first frame lost in each stall.
  int hold_last_kept [int];
  int hold_first_lost [int];

  function automatic void hold_record(frame_record frame, logic [15:0] word);
    int episode;
    episode = frame.hold_episode;
    if (word_source(word) == SOURCE_LOST) begin
      if (!hold_first_lost.exists(episode) || frame.outstanding < hold_first_lost[episode])
        hold_first_lost[episode] = frame.outstanding;
    end else if (!hold_last_kept.exists(episode) || frame.outstanding > hold_last_kept[episode]) begin
      hold_last_kept[episode] = frame.outstanding;
    end
  endfunction

  // The simulator checks for null on both sides of &&, so the test is split out.
  function automatic bit front_droppable();
    if (expected.size() == 0)
      return 1'b0;
    return expected[0].droppable;
  endfunction

  function automatic void take_result(logic [15:0] word, logic cfg);
    frame_record frame;
    int cycles;
    longint elapsed;
    results_taken++;
    forever begin
      if (expected.size() == 0) begin
        error($sformatf("result %s (cfg %0d) with no frame outstanding", word_text(word), cfg));
        return;
      end
      frame = expected[0];
      if (!frame.droppable)
        break;
      if (!cfg && judge(frame, word, cfg, 1'b0, 1'b0))
        break;
      // The rest of the droppable run was never dispatched.
      while (front_droppable()) begin
        void'(expected.pop_front());
        frames_dropped++;
      end
    end
    void'(expected.pop_front());
    if (cfg)
      config_answers++;
    else begin
      data_results++;
      source_count[word_source(word)]++;
    end
    void'(judge(frame, word, cfg, 1'b1, 1'b1));
    frame.answered = 1'b1;
    frame.result = word;
    if (frame.hold_episode >= 0)
      hold_record(frame, word);
    if (frame.measure_latency) begin
      elapsed = longint'((frame.completed_at - core_period / 2.0) * 1000.0 + 0.5) % longint'(core_period * 1000.0 + 0.5);
      phase_seen[int'(elapsed * 100 / longint'(core_period * 1000.0 + 0.5))] = 1'b1;
      elapsed = longint'(($realtime - frame.completed_at) * 1000.0 + 0.5);
      cycles = int'((elapsed + longint'(core_period * 1000.0 + 0.5) - 1) / longint'(core_period * 1000.0 + 0.5));
      latency_samples++;
      if (cycles > worst_latency)
        worst_latency = cycles;
      if (cycles < best_latency)
        best_latency = cycles;
    end
  endfunction

  // BACKLOG MEASUREMENT
  // Results are taken from the release on, less those that waited in tickets and
  // skid. A frame that reached its result more than BACKLOG_WAIT cycles after its
  // header completed was held behind a non-empty FIFO, so the window ends at the
  // first one that was not. Lanes retire headers in bursts, so the interval is
  // the least-squares slope of result time against result count.
  localparam int BACKLOG_SKIP = 48;
  localparam real BACKLOG_WAIT = 45.0;
  bit backlog_armed = 1'b0;
  bit backlog_done = 1'b0;
  int backlog_taken = 0;
  realtime backlog_times [$];

  function automatic void backlog_sample();
    realtime waited;
    if (!backlog_armed || backlog_done || expected.size() == 0)
      return;
    backlog_taken++;
    if (backlog_taken <= BACKLOG_SKIP)
      return;
    waited = ($realtime - expected[0].completed_at) / core_period;
    if (waited < BACKLOG_WAIT) begin
      backlog_done = 1'b1;
      return;
    end
    backlog_times.push_back($realtime);
  endfunction

  function automatic real backlog_interval();
    real count;
    real sum_index;
    real sum_time;
    real sum_index_index;
    real sum_index_time;
    count = real'(backlog_times.size());
    sum_index = 0.0;
    sum_time = 0.0;
    sum_index_index = 0.0;
    sum_index_time = 0.0;
    foreach (backlog_times[i]) begin
      sum_index += real'(i);
      sum_time += backlog_times[i];
      sum_index_index += real'(i) * real'(i);
      sum_index_time += real'(i) * backlog_times[i];
    end
    return (count * sum_index_time - sum_index * sum_time) /
           (count * sum_index_index - sum_index * sum_index) / core_period;
  endfunction

  // RESULT MONITOR
  int core_low_run = 0;
  int core_high_run = 0;
  bit checks_on = 1'b0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [15:0] last_data = '0;
  logic last_cfg = 1'b0;
  bit last_window = 1'b1;
  int idle_cycles = 0;
  int flushes = 0;

  always @(posedge clk_core) begin : result_monitor
    bit in_window;
    if (!rst_core_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_low_run = 0;
      if (core_high_run < 1000)
        core_high_run++;
    end
    if (core_low_run >= 4)
      checks_on = 1'b1;
    in_window = core_low_run >= 4 || (core_high_run >= 1 && core_high_run <= 3);

    if (checks_on) begin
      if (in_window && res_valid)
        error("res_valid high while the core reset is in effect");
      if (!in_window && !last_window && last_valid && !last_ready &&
          (!res_valid || res_data != last_data || res_cfg != last_cfg))
        error($sformatf("result changed while held: %04h cfg %0d became valid %0d %04h cfg %0d",
                        last_data, last_cfg, res_valid, res_data, res_cfg));
      if (!in_window && res_valid && res_ready) begin
        backlog_sample();
        take_result(res_data, res_cfg);
        idle_cycles = 0;
        if (ready_budget > 0)
          ready_budget--;
      end else if (res_ready && expected.size() > 0 && !front_droppable()) begin
        idle_cycles++;
        if (idle_cycles > 4000)
          fatal($sformatf("no result for 4000 cycles with %0d frames outstanding, next %s",
                          expected.size(), frame_text(expected[0])));
      end
    end

    // Results not yet taken are cleared where the core reset takes effect.
    if (core_low_run == 3) begin
      flushes += expected.size();
      expected.delete();
      model.core_reset();
      rejected_slack = 0;
    end

    last_valid = res_valid;
    last_ready = res_ready;
    last_data = res_data;
    last_cfg = res_cfg;
    last_window = in_window || !checks_on;

    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW:  res_ready <= 1'b0;
      READY_COUNTED: res_ready <= ready_budget > 0;
      default:    res_ready <= rng.range(0, 99) < ready_percent;
    endcase
  end

  // WAITS
  task automatic mac_cycles(int count);
    repeat (count) @(posedge clk_mac);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent();
    while (queued_beats() > 0 || pending.size() > 0)
      @(posedge clk_mac);
  endtask

  task automatic wait_outstanding(int count);
    while (expected.size() < count)
      @(posedge clk_core);
  endtask

  // Waits until every frame sent has its result.
  task automatic drain(int limit_cycles = 20000);
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    wait_sent();
    while (expected.size() > 0) begin
      @(posedge clk_core);
      cycles++;
      if (front_droppable()) begin
        quiet = res_valid ? 0 : quiet + 1;
        if (quiet > 200)
          while (front_droppable()) begin
            void'(expected.pop_front());
            frames_dropped++;
          end
      end
      if (cycles > limit_cycles)
        fatal($sformatf("drain: %0d frames still outstanding, next %s", expected.size(), frame_text(expected[0])));
    end
    core_cycles(8);
  endtask

  // RESET CONTROL
  // Pin changes never fall on a clock edge, so that the bench and the block see the same samples.
  task automatic off_edge_delay(realtime delay);
    longint target;
    longint core_ps;
    longint mac_ps;
    longint phase_ps;
    target = longint'(($realtime + delay) * 1000.0 + 0.5);
    core_ps = longint'(core_period * 1000.0 + 0.5);
    mac_ps = longint'(mac_period * 1000.0 + 0.5);
    phase_ps = longint'(mac_phase * 1000.0 + 0.5);
    while ((target * 2) % core_ps == 0 || (target - phase_ps) % (mac_ps / 2) == 0)
      target++;
    #((real'(target) / 1000.0) - $realtime);
  endtask

  // Asserts the chosen resets, holds them for the minimum length and releases them.
  // No pb_sop is driven in the last cycles before the release, because capture may
  // start again anywhere in the 8 clk_mac cycles after a core reset.
  task automatic pulse_reset(bit mac, bit core, realtime offset, realtime release_delay, bit probe = 1'b0);
    @(posedge clk_mac);
    off_edge_delay(offset);
    if (mac)
      rst_mac_n = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    fork
      begin
        repeat (7) @(posedge clk_mac);
        release_soon = core;
        repeat (3) @(posedge clk_mac);
      end
      begin
        repeat (13) @(posedge clk_core);
      end
    join
    // A one-beat frame placed on the last clk_mac edge before capture may
    // start again must be ignored. This costs one clk_mac cycle of length.
    if (probe) begin
      off_edge_delay(0.01);
      probe_beat.frame = next_frame_id++;
      probe_beat.sop = 1'b1;
      probe_beat.eop = 1'b1;
      probe_beat.completes = 1'b1;
      probe_beat.length = 14'd20;
      probe_beat.data = rng.word256();
      probe_port = rng.range(0, 7);
      probe_pending = 1'b1;
      @(posedge clk_mac);
    end
    off_edge_delay(release_delay);
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    release_soon = 1'b0;
  endtask

  task automatic power_on_reset();
    rst_mac_n = 1'b0;
    rst_core_n = 1'b0;
    core_cycles(20);
    off_edge_delay(0.31);
    rst_core_n = 1'b1;
    off_edge_delay(0.57);
    rst_mac_n = 1'b1;
    while (!next_edge_open())
      @(posedge clk_mac);
  endtask

  // CONFIGURATION SEQUENCES
  task automatic write_graph();
    for (int s = 0; s < STATES_USED; s++)
      write_word(TARGET_STATE, s, 256'(graph_state(s, rng)));
    for (int s = SPARE_FIRST; s <= SPARE_LAST; s++)
      write_word(TARGET_STATE, s, rng.word256());
  endtask

  task automatic write_rules_and_defaults();
    for (int r = 0; r < 16; r++)
      write_word(TARGET_RULE, r, 256'(rule_entry(r)));
    for (int p = 0; p < 8; p++)
      write_word(TARGET_DEFAULT, p, 256'(default_entry(p)));
  endtask

  task automatic enable_parse(bit enable);
    write_word(TARGET_CONTROL, 0, 256'(enable));
  endtask

  task automatic configure();
    write_graph();
    write_rules_and_defaults();
    enable_parse(1'b1);
    wait_sent();
  endtask

  task automatic read_counters();
    for (int c = 0; c < 4; c++) begin
      read_word(TARGET_COUNTER, c, 0);
      read_word(TARGET_COUNTER, c, 1);
    end
  endtask

  // TRAFFIC
  typedef enum int {TRAFFIC_SIX_STATE, TRAFFIC_RANDOM, TRAFFIC_LIMIT_MIX} traffic_t;
  bit traffic_stop = 1'b0;
  int traffic_frames = 0;

  function automatic frame_record traffic_frame(traffic_t kind, int port);
    frame_record frame;
    case (kind)
      TRAFFIC_SIX_STATE: frame = maker.six_state(port);
      TRAFFIC_LIMIT_MIX: frame = port == 0 ? maker.loop_frame(port) : maker.six_state(port);
      default:           frame = maker.random_frame(port);
    endcase
    if (kind != TRAFFIC_RANDOM) begin
      walk_t path;
      void'(model.data_result(frame.header, port, path));
      if (model.parse_enable && path.visits != (frame.kind == "loop" ? 16 : 6))
        fatal($sformatf("bench: %s frame walks %0d states (%s)", frame.kind, path.visits, path_text(path)));
    end
    return frame;
  endfunction

  // Minimum frames at 8 x 25 Gb/s: one frame per port every 21 clk_mac cycles (26.88 ns).
  task automatic line_rate(int cycles, traffic_t kind);
    int offsets [8] = '{0, 2, 5, 7, 10, 13, 15, 18};
    for (int c = 0; c < cycles && !traffic_stop; c++) begin
      @(posedge clk_mac);
      for (int p = 0; p < 8; p++)
        if (c % 21 == offsets[p]) begin
          send(traffic_frame(kind, p));
          traffic_frames++;
        end
    end
  endtask

  // Random traffic: random ports, lengths and gaps, at about the given load.
  task automatic random_traffic(int cycles, int frame_percent);
    for (int c = 0; c < cycles && !traffic_stop; c++) begin
      @(posedge clk_mac);
      if (rng.range(0, 99) < frame_percent && queued_beats() < 24) begin
        send(maker.random_frame(rng.range(0, 7)));
        traffic_frames++;
      end
    end
  endtask

  // MACRO CLOCK EDGE WINDOW
  // Set while the workload traffic runs. The bench itself never looks inside
  // the block, so tests/power/macro_edges.sv counts the edges over it.
  bit macro_edges_on = 1'b0;

  // TESTS
  task automatic test_workload();
    longint start_edges;
    configure();
    drain();
    forbid_defaults = 1'b1;
    ready_mode = READY_HIGH;
    start_edges = mac_edges;
    macro_edges_on = 1'b1;
    line_rate(2400, TRAFFIC_SIX_STATE);
    drain();
    macro_edges_on = 1'b0;
    forbid_defaults = 1'b0;
    if (source_count[SOURCE_MATCH] + source_count[SOURCE_NO_MATCH] != traffic_frames)
      error($sformatf("workload: %0d of %0d frames walked to a result", source_count[SOURCE_MATCH] +
                      source_count[SOURCE_NO_MATCH], traffic_frames));
    $display("workload: %0d six-state frames at line rate, %0d matched", traffic_frames, source_count[SOURCE_MATCH]);
    $display("FIGURE cycles %0d", int'(real'(mac_edges - start_edges) * mac_period / core_period));
  endtask

  task automatic test_backlog();
    real interval;
    configure();
    forbid_defaults = 1'b1;
    ready_mode = READY_LOW;
    fork
      line_rate(100000, TRAFFIC_SIX_STATE);
    join_none
    // 34 wait in tickets and skid, so 94 outstanding leaves about 60 headers in the FIFO.
    wait_outstanding(94);
    backlog_armed = 1'b1;
    ready_mode = READY_HIGH;
    while (!backlog_done)
      @(posedge clk_core);
    traffic_stop = 1'b1;
    drain();
    forbid_defaults = 1'b0;
    if (backlog_times.size() < 60) begin
      error($sformatf("backlog: only %0d results measured behind a non-empty FIFO", backlog_times.size()));
      return;
    end
    interval = backlog_interval();
    $display("backlog: %0d results over %0.2f ns behind a non-empty FIFO", backlog_times.size(),
             backlog_times[backlog_times.size() - 1] - backlog_times[0]);
    $display("FIGURE header_interval_cycles %0.2f", interval);
    if (interval > INTERVAL_GOAL)
      error($sformatf("header interval %0.2f cycles is over %0.1f", interval, INTERVAL_GOAL));
  endtask

  task automatic test_latency();
    int phases;
    configure();
    forbid_defaults = 1'b1;
    ready_mode = READY_HIGH;
    latency_on = 1'b1;
    for (int i = 0; i < 80; i++) begin
      while (expected.size() > 0 || queued_beats() > 0)
        @(posedge clk_mac);
      mac_cycles(rng.range(3, 9));
      mac_stretch = 0.011;
      send(traffic_frame(TRAFFIC_SIX_STATE, i % 8));
    end
    drain();
    latency_on = 1'b0;
    phases = 0;
    foreach (phase_seen[i])
      phases += phase_seen[i];
    $display("latency: beat 1 fell in %0d of 100 phase steps of 10 ps across the core cycle", phases);
    if (latency_samples != 80)
      error($sformatf("latency: %0d of 80 frames measured", latency_samples));
    $display("latency: %0d frames, %0d to %0d core cycles", latency_samples, best_latency, worst_latency);
    $display("FIGURE header_latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_GOAL)
      error($sformatf("header latency %0d cycles is over %0d", worst_latency, LATENCY_GOAL));
  endtask

  task automatic data_frames(int count);
    repeat (count)
      send(maker.six_state(rng.range(0, 7)));
  endtask

  task automatic test_config();
    rule_t rule;
    port_default_t entry;
    state_t state;

    // Reset values
    read_word(TARGET_CONTROL, 0, 0);
    for (int s = 0; s < 8; s++)
      read_word(TARGET_RULE, 5, s);
    read_word(TARGET_DEFAULT, 3, 0);
    read_counters();
    data_frames(3);
    wait_sent();

    configure();
    data_frames(4);

    // Write then read of each target, with data frames between
    rule = make_rule(16'd8080, 16'h1234, 16'h0800, 16'hFFFF, 16'h0000, 16'hFFFF, 6, 3, 1);
    write_word(TARGET_RULE, 13, 256'(rule));
    for (int s = 0; s < 8; s++)
      read_word(TARGET_RULE, 13, s);
    data_frames(3);
    entry = '{drop_class: 2'd3, priority_level: 3'd5};
    write_word(TARGET_DEFAULT, 6, 256'(entry));
    read_word(TARGET_DEFAULT, 6, 0);
    read_word(TARGET_DEFAULT, 6, 1);
    data_frames(3);
    state = state_t'(rng.word256());
    write_word(TARGET_STATE, 40, 256'(state));
    for (int s = 0; s < 17; s++)
      read_word(TARGET_STATE, 40, s);
    read_word(TARGET_STATE, 40, 255);
    data_frames(2);
    enable_parse(1'b0);
    read_word(TARGET_CONTROL, 0, 0);
    read_word(TARGET_CONTROL, 0, 1);
    data_frames(4);
    enable_parse(1'b1);
    read_word(TARGET_CONTROL, 0, 0);
    data_frames(4);
    for (int s = 0; s < STATES_USED; s++)
      read_word(TARGET_STATE, s, rng.range(0, 15));
    read_word(TARGET_STATE, SPARE_LAST, 15);
    wait_sent();

    // Short and long packets: data bytes past the length write zeros
    send_config(2, OPCODE_WRITE, TARGET_RULE, 8'd15, 8'd0, rng.word256(), 40);
    send_config(5, OPCODE_READ, TARGET_RULE, 8'd15, 8'd0, rng.word256(), 200);
    send_config(5, OPCODE_READ, TARGET_RULE, 8'd15, 8'd1, rng.word256(), 1500);
    send_config(1, OPCODE_READ, TARGET_RULE, 8'd15, 8'd6, rng.word256(), 64);
    write_word(TARGET_RULE, 15, 256'(rule_entry(15)));
    data_frames(2);
    wait_sent();

    // Writes between frames in flight apply to the frames behind only
    ready_mode = READY_LOW;
    fork
      line_rate(21 * 4, TRAFFIC_SIX_STATE);
    join
    write_word(TARGET_RULE, 7, 256'(make_rule(16'd0, 16'h0000, 16'h0800, 16'h0000, 16'h0000, 16'hFFFF, 0, 2, 1)));
    write_word(TARGET_DEFAULT, 2, 256'(port_default_t'(5'h1F)));
    state = graph_state(S_TCP_DST, rng);
    state.field_offset = 6'd0;
    write_word(TARGET_STATE, S_TCP_DST, 256'(state));
    line_rate(21 * 2, TRAFFIC_SIX_STATE);
    enable_parse(1'b0);
    line_rate(21 * 2, TRAFFIC_SIX_STATE);
    enable_parse(1'b1);
    write_word(TARGET_RULE, 8, 256'(make_rule(16'd0, 16'h0000, 16'h86DD, 16'h0000, 16'h0000, 16'hFFFF, 7, 0, 1)));
    line_rate(21 * 2, TRAFFIC_SIX_STATE);
    wait_sent();
    core_cycles(100);
    ready_mode = READY_HIGH;
    drain();
    write_word(TARGET_STATE, S_TCP_DST, 256'(graph_state(S_TCP_DST, rng)));
    write_word(TARGET_RULE, 7, 256'(rule_entry(7)));
    write_word(TARGET_RULE, 8, 256'(rule_entry(8)));
    write_word(TARGET_DEFAULT, 2, 256'(default_entry(2)));

    // Out-of-range targets and indexes, and counter writes
    read_word(8'd5, 0, 0);
    write_word(8'd9, 0, rng.word256());
    read_word(8'd255, 3, 0);
    read_word(TARGET_STATE, 64, 0);
    write_word(TARGET_STATE, 200, rng.word256());
    read_word(TARGET_RULE, 16, 0);
    write_word(TARGET_RULE, 255, rng.word256());
    read_word(TARGET_DEFAULT, 8, 0);
    read_word(TARGET_CONTROL, 1, 0);
    write_word(TARGET_CONTROL, 2, 256'(1));
    read_word(TARGET_COUNTER, 4, 0);
    send_config(3, OPCODE_WRITE, TARGET_COUNTER, 8'd0, 8'd0, '0);
    send_config(4, OPCODE_WRITE, TARGET_COUNTER, 8'd2, 8'd0, '0);
    read_counters();
    read_word(TARGET_CONTROL, 0, 0);
    data_frames(4);
    drain();

    // Packets into a full FIFO are rejected and leave their targets alone. Parsing
    // is off, so FIFO_FULL is seen to take precedence over DISABLED.
    enable_parse(1'b0);
    wait_sent();
    ready_mode = READY_LOW;
    strict_hold = 1'b1;
    fork
      line_rate(100000, TRAFFIC_SIX_STATE);
    join_none
    wait_outstanding(FULL_CERTAIN + 2);
    rule = make_rule(16'd7, 16'h0000, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000, 1, 1, 1);
    write_word(TARGET_RULE, 9, 256'(rule), 1);
    write_word(TARGET_DEFAULT, 4, 256'(5'h1F), 2);
    enable_parse(1'b1);
    read_word(TARGET_RULE, 9, 0, 3);
    read_word(TARGET_COUNTER, COUNTER_REJECTED, 0, 4);
    while (configs_unsent > 0)
      @(posedge clk_mac);
    traffic_stop = 1'b1;
    wait_sent();
    if (expected.size() > 140)
      error("bench: full-FIFO case ran into the descriptor queue limit");
    strict_hold = 1'b0;
    ready_mode = READY_HIGH;
    drain();
    traffic_stop = 1'b0;
    read_word(TARGET_RULE, 9, 0);
    read_word(TARGET_DEFAULT, 4, 0);
    read_word(TARGET_CONTROL, 0, 0);
    read_counters();
    enable_parse(1'b1);
    data_frames(4);
    drain();
    if (model.counters[COUNTER_REJECTED] < 5 + 13)
      error($sformatf("config: only %0d packets rejected", model.counters[COUNTER_REJECTED]));
    if (source_count[SOURCE_FIFO_FULL] == 0)
      error("config: no frame took a FIFO_FULL default");
  endtask

  // Admission stalls from an empty block until frames are lost, once for each
  // filler length, so that the stall meets the queue pointers at other places.
  // The boundary between kept and lost frames must be sharp and the same every time.
  task automatic hold_episodes();
    int boundary;
    for (int episode = 0; episode < 4; episode++) begin
      data_frames(5 * episode + 3);
      drain();
      hold_episode = episode;
      ready_mode = READY_LOW;
      line_rate(21 * 25, TRAFFIC_SIX_STATE);
      wait_sent();
      hold_episode = -1;
      ready_mode = READY_HIGH;
      drain();
    end

    boundary = -1;
    for (int episode = 0; episode < 4; episode++) begin
      if (!hold_first_lost.exists(episode) || !hold_last_kept.exists(episode)) begin
        error($sformatf("hold %0d: the stall did not reach the descriptor queue limit", episode));
        continue;
      end
      $display("hold %0d: last kept frame had %0d ahead, first lost %0d", episode, hold_last_kept[episode],
               hold_first_lost[episode]);
      if (hold_last_kept[episode] > hold_first_lost[episode])
        error($sformatf("hold %0d: a frame with %0d ahead was kept behind a lost one with %0d ahead", episode,
                        hold_last_kept[episode], hold_first_lost[episode]));
      if (boundary < 0)
        boundary = hold_first_lost[episode];
      else if (hold_first_lost[episode] != boundary)
        error($sformatf("hold %0d: first lost frame had %0d ahead, %0d in the first stall", episode,
                        hold_first_lost[episode], boundary));
    end
  endtask

  task automatic test_overflow();
    int lost_before;
    int full_before;
    configure();
    hold_episodes();

    // Descriptor queue overflow while admission stalls, then recovery
    ready_mode = READY_LOW;
    strict_hold = 1'b1;
    fork
      line_rate(100000, TRAFFIC_SIX_STATE);
    join_none
    wait_outstanding(LOST_CERTAIN + 40);
    strict_hold = 1'b0;
    ready_mode = READY_HIGH;
    core_cycles(1500);
    traffic_stop = 1'b1;
    drain();
    traffic_stop = 1'b0;
    read_counters();
    drain();
    $display("overflow: %0d FIFO_FULL and %0d LOST results", source_count[SOURCE_FIFO_FULL], source_count[SOURCE_LOST]);
    if (source_count[SOURCE_LOST] < 30 || source_count[SOURCE_FIFO_FULL] < 50)
      error("overflow: the stall did not reach the descriptor queue limit");

    // MAC reset while lost frames wait
    ready_mode = READY_LOW;
    fork
      line_rate(100000, TRAFFIC_SIX_STATE);
    join_none
    wait_outstanding(LOST_CERTAIN + 20);
    lost_before = source_count[SOURCE_LOST];
    mac_reset_event(0.41, 1'b1, 1'b1);
    traffic_stop = 1'b1;
    drain();
    traffic_stop = 1'b0;
    read_counters();
    read_word(TARGET_RULE, 0, 0);
    read_word(TARGET_CONTROL, 0, 0);
    data_frames(8);
    drain();
    if (source_count[SOURCE_LOST] != lost_before)
      error($sformatf("overflow: %0d LOST results after a MAC reset cleared the count", source_count[SOURCE_LOST] - lost_before));

    // MAC reset while frames that found the FIFO full wait and admission takes results.
    // The first reset empties the queue, so that the 152 frames behind it wrap round
    // the queue and its first entries hold FIFO_FULL frames when the second one comes.
    mac_reset_event(0.23, 1'b0);
    drain();
    full_before = source_count[SOURCE_FIFO_FULL];
    ready_mode = READY_LOW;
    line_rate(21 * 19, TRAFFIC_SIX_STATE);
    wait_sent();
    core_cycles(20);
    ready_mode = READY_HIGH;
    mac_reset_event(0.67, 1'b0);
    drain();
    read_counters();
    data_frames(8);
    drain();
    if (source_count[SOURCE_FIFO_FULL] != full_before)
      error($sformatf("overflow: %0d FIFO_FULL results from frames discarded by a MAC reset",
                      source_count[SOURCE_FIFO_FULL] - full_before));
  endtask

  // The lost count must pass 16383, the most one lost-frames descriptor carries.
  // At line rate that takes 55 us of stall.
  task automatic test_lost_long();
    configure();
    ready_mode = READY_LOW;
    strict_hold = 1'b1;
    fork
      line_rate(1000000, TRAFFIC_SIX_STATE);
    join_none
    wait_outstanding(LOST_CERTAIN + 16384 + 40);
    traffic_stop = 1'b1;
    wait_sent();
    strict_hold = 1'b0;
    ready_mode = READY_HIGH;
    drain(60000);
    traffic_stop = 1'b0;
    read_counters();
    data_frames(8);
    drain();
    $display("lost: %0d LOST results", source_count[SOURCE_LOST]);
    if (source_count[SOURCE_LOST] <= 16383)
      error("lost: the count did not pass 16383");
    lost_limit_cases();
  endtask

  // LOSS EPISODE END AND TICKET DRAIN
  localparam int HOLD_CAPACITY = 128 + 32 + 2;  // descriptor queue, tickets and output buffer
  frame_record paced [$];
  int paced_port = 0;

  // Takes exactly count results, with res_ready low before and after
  task automatic take_results(int count);
    ready_budget = count;
    ready_mode = READY_COUNTED;
    while (ready_budget > 0)
      @(posedge clk_core);
    ready_mode = READY_LOW;
  endtask

  // One frame on the bus at a time, gap idle clk_mac cycles after the last beat of
  // the one before. Each is queued between edges, so the driver takes it at the next.
  task automatic paced_frames(int count, int shortest, int longest, int gap_low, int gap_high, bit in_turn);
    frame_record frame;
    int length;
    for (int i = 0; i < count; i++) begin
      length = rng.range(shortest, longest);
      paced_port = in_turn ? (paced_port + 1) % 8 : rng.range(0, 7);
      frame = maker.six_state(paced_port, length);
      @(negedge clk_mac);
      send(frame);
      paced.push_back(frame);
      mac_cycles((length + 31) / 32 + rng.range(gap_low, gap_high));
    end
  endtask

  function automatic bit kept(frame_record frame);
    return frame.answered && word_source(frame.result) != SOURCE_LOST;
  endfunction

  // Admission stalled from an empty block: the first HOLD_CAPACITY frames keep
  // their results and every later one is lost.
  function automatic void check_held(string name, frame_record frames [$]);
    foreach (frames[i])
      if (!frames[i].answered)
        error($sformatf("%s: %s got no result", name, frame_text(frames[i])));
      else if (kept(frames[i]) != (i < HOLD_CAPACITY))
        error($sformatf("%s: frame %0d of the stall got %s", name, i + 1, word_text(frames[i].result)));
  endfunction

  // Streams that meet a loss episode: bytes per frame and idle cycles between frames
  int stream_shortest [5] = '{1, 1, 33, 1, 1};
  int stream_longest [5] = '{32, 32, 63, 32, 32};
  int stream_gap [5] = '{0, 1, 0, 2, 3};

  task automatic test_loss_end();
    frame_record held [$];
    string name;
    realtime raised;
    int lost_before;
    int results_before;
    int count;
    int first;
    int last;
    int early;

    // Every walk is state 0 alone
    write_word(TARGET_STATE, S_ETHERNET, 256'(accepting(blank_state(rng), 12, 0)));
    write_rules_and_defaults();
    enable_parse(1'b1);
    drain();

    foreach (stream_gap[c]) begin
      name = $sformatf("loss end, %0d to %0d bytes, gap %0d", stream_shortest[c], stream_longest[c], stream_gap[c]);
      lost_before = source_count[SOURCE_LOST];
      results_before = data_results;

      // Stall from an empty block until 8 frames are lost
      ready_mode = READY_LOW;
      paced.delete();
      paced_frames(HOLD_CAPACITY + 8, 64, 64, 30, 50, 1'b0);
      held = paced;

      // 20 results taken early in the stream free 20 places in the queue
      paced.delete();
      fork
        paced_frames(150, stream_shortest[c], stream_longest[c], stream_gap[c], stream_gap[c], 1'b1);
        begin
          mac_cycles(40);
          raised = $realtime;
          take_results(20);
        end
      join
      ready_mode = READY_HIGH;
      drain();

      // The lost-frames descriptor takes one place and the stream the other 19.
      // The time at which places free up is not fixed, and only the frames that
      // completed before res_ready rose are certain to be lost.
      check_held(name, held);
      count = 0;
      first = -1;
      last = -1;
      early = 0;
      foreach (paced[i]) begin
        if (paced[i].completed_at < raised)
          early++;
        if (!paced[i].answered)
          error($sformatf("%s: %s got no result", name, frame_text(paced[i])));
        else if (kept(paced[i])) begin
          count++;
          if (first < 0)
            first = i;
          last = i;
        end
      end
      $display("%s: %0d of %0d stream frames kept (%0d to %0d), %0d completed before res_ready rose", name, count,
               paced.size(), first + 1, last + 1, early);
      if (count != 19)
        error($sformatf("%s: %0d stream frames kept, expected 19", name, count));
      else if (last - first + 1 != count || first < early)
        error($sformatf("%s: stream frames %0d to %0d kept, expected 19 in a row after frame %0d", name, first + 1,
                        last + 1, early));
      if (source_count[SOURCE_LOST] - lost_before != 8 + paced.size() - 19)
        error($sformatf("%s: %0d LOST results, expected %0d", name, source_count[SOURCE_LOST] - lost_before,
                        8 + paced.size() - 19));
      if (data_results - results_before != held.size() + paced.size())
        error($sformatf("%s: %0d results for %0d frames", name, data_results - results_before,
                        held.size() + paced.size()));
      read_counters();
      drain();
    end
  endtask

  // LOST COUNT AT THE DESCRIPTOR LIMIT
  localparam int BATCH_LIMIT = 16383;    // frames in one lost-frames descriptor
  // When a freed place reaches capture is not fixed, so the search below only
  // bounds it, at 15 clk_mac edges after the result.
  localparam int ROOM_SEARCH = 16;
  frame_record timed [$];
  frame_record room_pairs [$];
  int room_edge = -1;

  // Core and MAC edges line up the same way once in every common period
  function automatic longint common_period_ps();
    longint core_ps;
    longint mac_ps;
    longint a;
    longint b;
    longint rest;
    core_ps = longint'(core_period * 1000.0);
    mac_ps = longint'(mac_period * 1000.0);
    a = core_ps;
    b = mac_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return core_ps / a * mac_ps;
  endfunction

  // Takes one result at a fixed place after a clk_core edge of one phase of clk_mac,
  // and puts count one-beat frames on the bus from the given clk_mac edge after it.
  // The place that the result frees then comes at the same edge every time.
  task automatic timed_take(int first_edge, int count);
    frame_record frame;
    longint common_ps;
    longint phase_ps;
    realtime now;
    timed.delete();
    common_ps = common_period_ps();
    phase_ps = longint'(core_period * 500.0) % common_ps;
    // The time is copied first, because Verilator rounds $realtime to whole
    // nanoseconds inside a cast.
    do begin
      @(posedge clk_core);
      now = $realtime;
    end while (longint'(now * 1000.0) % common_ps != phase_ps);
    #(core_period / 4.0);
    ready_budget = 1;
    ready_mode = READY_COUNTED;
    for (int edge_index = 0; edge_index < first_edge + count; edge_index++) begin
      @(negedge clk_mac);
      if (edge_index >= first_edge) begin
        paced_port = (paced_port + 1) % 8;
        frame = maker.six_state(paced_port, rng.range(1, 32));
        send(frame);
        timed.push_back(frame);
      end
    end
    while (ready_budget > 0)
      @(posedge clk_core);
    ready_mode = READY_LOW;
    mac_cycles(40);
  endtask

  // Stall from an empty block until the queue is full, with no frame lost
  task automatic fill_queue();
    ready_mode = READY_LOW;
    paced.delete();
    paced_frames(HOLD_CAPACITY, 1, 32, 2, 2, 1'b1);
    mac_cycles(400);
  endtask

  // Waits for the result of every frame sent. A frame left without one is an
  // error, and it is taken off so that the run can go on.
  task automatic collect(string name);
    int quiet;
    wait_sent();
    ready_mode = READY_HIGH;
    quiet = 0;
    while (expected.size() > 0 && quiet < 1000) begin
      @(posedge clk_core);
      quiet = res_valid ? 0 : quiet + 1;
    end
    if (expected.size() > 0) begin
      error($sformatf("%s: %0d frames got no result, from %s on", name, expected.size(), frame_text(expected[0])));
      expected.delete();
    end
    core_cycles(8);
  endtask

  task automatic lost_limit_cases();
    frame_record held [$];
    frame_record stream [$];
    string name;
    int lost_before;
    int results_before;

    // First free place after one result, searched with a pair of frames one
    // edge later each time. The pair before the place has its first frame lost
    // alone at the edge before the write and its second completing in the write
    // cycle. Ports differ within a pair, so a swap shows in the results. Once a
    // frame is kept, the one behind it is lost and waits, and from then on each
    // new place goes to frames that wait.
    name = "room search";
    drain();
    results_before = data_results;
    fill_queue();
    held = paced;
    room_pairs.delete();
    for (int first_edge = 0; first_edge < ROOM_SEARCH; first_edge++) begin
      timed_take(first_edge, 2);
      room_pairs = {room_pairs, timed};
    end
    collect(name);
    check_held(name, held);
    room_edge = -1;
    for (int first_edge = 0; first_edge < ROOM_SEARCH; first_edge++) begin
      frame_record first;
      frame_record second;
      first = room_pairs[2 * first_edge];
      second = room_pairs[2 * first_edge + 1];
      if (!first.answered || !second.answered)
        continue;
      // A frame right behind a lost one is lost too, and one result frees one place.
      if (!kept(first) && kept(second))
        error($sformatf("%s: %s kept behind the lost frame before it", name, frame_text(second)));
      if (kept(first) && kept(second))
        error($sformatf("%s: %s and the frame before it both kept after one result", name, frame_text(second)));
      if (room_edge < 0 && kept(first))
        room_edge = first_edge;
      if (room_edge >= 0 && first_edge > room_edge && (kept(first) || kept(second)))
        error($sformatf("%s: %s kept while lost frames waited", name, frame_text(kept(first) ? first : second)));
    end
    $display("%s: first free place at clk_mac edge %0d after the result", name, room_edge);
    if (room_edge < 1)
      fatal($sformatf("bench: %s: no free place between clk_mac edges 1 and %0d", name, ROOM_SEARCH - 1));
    if (data_results - results_before != held.size() + room_pairs.size())
      error($sformatf("%s: %0d results for %0d frames", name, data_results - results_before,
                      held.size() + room_pairs.size()));

    // The count reaches the limit with every frame waiting, then one frame is
    // lost at the edge before the write and one completes in its cycle. The
    // descriptor takes 16383 and the other two wait, so every frame behind the
    // held ones is lost, each with one result.
    name = "lost count at the limit";
    lost_before = source_count[SOURCE_LOST];
    results_before = data_results;
    fill_queue();
    held = paced;
    paced.delete();
    paced_frames(BATCH_LIMIT, 1, 32, 0, 0, 1'b1);
    stream = paced;
    mac_cycles(40);
    timed_take(room_edge - 1, 2);
    stream = {stream, timed};
    collect(name);
    check_held(name, held);
    foreach (stream[i])
      if (stream[i].answered && kept(stream[i])) begin
        error($sformatf("%s: %s kept, expected LOST", name, frame_text(stream[i])));
        break;
      end
    $display("%s: %0d LOST results for %0d lost frames", name, source_count[SOURCE_LOST] - lost_before,
             stream.size());
    if (source_count[SOURCE_LOST] - lost_before != BATCH_LIMIT + 2)
      error($sformatf("%s: %0d LOST results, expected %0d", name, source_count[SOURCE_LOST] - lost_before,
                      BATCH_LIMIT + 2));
    if (data_results - results_before != held.size() + stream.size())
      error($sformatf("%s: %0d results for %0d frames", name, data_results - results_before,
                      held.size() + stream.size()));
    read_counters();
    drain();
  endtask

  // Stall from an empty block, after which 34 frames are complete and 128 wait in the queue
  task automatic hold_long_walks();
    ready_mode = READY_LOW;
    paced.delete();
    paced_frames(HOLD_CAPACITY, 64, 64, 30, 30, 1'b0);
    #1us;
  endtask

  task automatic test_ticket_drain();
    frame_record held [$];
    string name;
    int results_before;
    int first_lost;
    int count;
    int taken;
    int dropped;

    // States 0 to 15 in a chain, the last accepting
    for (int s = 0; s < 15; s++)
      write_word(TARGET_STATE, s, 256'(with_default(blank_state(rng), s + 1)));
    write_word(TARGET_STATE, 15, 256'(accepting(blank_state(rng), 12, 0)));
    write_rules_and_defaults();
    enable_parse(1'b1);
    drain();

    // MAC reset with 2 results left and 32 frames dispatched into the freed tickets.
    // The other 96 were never dispatched and get no result.
    hold_long_walks();
    take_results(32);
    core_cycles(40);
    taken = results_taken;
    dropped = frames_dropped;
    pulse_reset(1'b1, 1'b0, 0.37, 0.21);
    ready_mode = READY_HIGH;
    drain();
    $display("ticket drain, MAC reset: %0d results after the reset, %0d frames dropped", results_taken - taken,
             frames_dropped - dropped);
    if (results_taken - taken != 34 || frames_dropped - dropped != HOLD_CAPACITY - 32 - 34)
      error($sformatf("ticket drain, MAC reset: %0d results and %0d frames dropped, expected 34 and %0d",
                      results_taken - taken, frames_dropped - dropped, HOLD_CAPACITY - 32 - 34));
    read_counters();
    data_frames(8);
    drain();

    // n results free n tickets, and the stream behind them must find n places. The
    // stream follows the last transfer at once, because walks that end later free
    // places too and would hide a queue that does not drain into free tickets.
    for (int n = 10; n <= 34; n++) begin
      name = $sformatf("ticket drain, %0d results", n);
      results_before = data_results;
      hold_long_walks();
      held = paced;
      take_results(n);
      paced.delete();
      paced_frames(n + 10, 1, 32, 0, 0, 1'b1);
      ready_mode = READY_HIGH;
      drain();

      check_held(name, held);
      count = 0;
      first_lost = 0;
      foreach (paced[i]) begin
        if (!paced[i].answered)
          error($sformatf("%s: %s got no result", name, frame_text(paced[i])));
        else if (kept(paced[i]))
          count++;
        else if (first_lost == 0)
          first_lost = i + 1;
      end
      $display("%s: %0d of %0d stream frames kept, first LOST %0d", name, count, paced.size(), first_lost);
      if (count != n || first_lost != n + 1)
        error($sformatf("%s: stream frame %0d is the first LOST and %0d are kept, expected frame %0d and %0d", name,
                        first_lost, count, n + 1, n));
      if (data_results - results_before != held.size() + paced.size())
        error($sformatf("%s: %0d results for %0d frames", name, data_results - results_before,
                        held.size() + paced.size()));
    end
    read_counters();
    drain();
  endtask

  task automatic test_limit();
    configure();
    forbid_defaults = 1'b1;
    ready_mode = READY_HIGH;
    line_rate(2000, TRAFFIC_LIMIT_MIX);
    drain();
    forbid_defaults = 1'b0;
    read_counters();
    drain();
    if (source_count[SOURCE_LIMIT] == 0 || source_count[SOURCE_FIFO_FULL] != 0)
      error($sformatf("limit: %0d LIMIT and %0d FIFO_FULL results", source_count[SOURCE_LIMIT],
                      source_count[SOURCE_FIFO_FULL]));
    $display("limit: %0d frames walked to the limit beside %0d six-state frames",
             source_count[SOURCE_LIMIT], traffic_frames - source_count[SOURCE_LIMIT]);
  endtask

  // Lengths of the hop-by-hop header and of frames at beat boundaries
  logic [7:0] frame_units [4] = '{8'd9, 8'd7, 8'd255, 8'd8};
  int frame_lengths [10] = '{1, 12, 13, 31, 32, 33, 63, 65, 96, 1518};

  // Every key bit set alone and cleared alone, against rules that each see one bit.
  // Each key is sent six times in a row, because grants go round the lanes and
  // a repeat lands in another lane or context.
  task automatic key_sweep();
    int matched;
    matched = source_count[SOURCE_MATCH];
    // Packets and frames go out on several ports, so each group is sent before the next.
    for (int s = S_KEY_MIDDLE; s <= S_KEY_END; s++)
      write_word(TARGET_STATE, s, 256'(key_sweep_state(s, rng)));
    wait_sent();
    write_word(TARGET_STATE, S_ETHERNET, 256'(key_sweep_state(S_ETHERNET, rng)));
    for (int level = 1; level >= 0; level--) begin
      for (int r = 0; r < 16; r++)
        write_word(TARGET_RULE, r, 256'(bit_rule(r, level[0])));
      wait_sent();
      for (int k = 0; k <= 16; k++)
        repeat (6)
          send(maker.key_frame(rng.range(0, 7), level == 1 ? 16'(1) << k : ~(16'(1) << k)));
      wait_sent();
    end
    drain();
    if (source_count[SOURCE_MATCH] - matched != 2 * 16 * 6)
      error($sformatf("key sweep: %0d of %0d frames matched their bit rule", source_count[SOURCE_MATCH] - matched,
                      2 * 16 * 6));

    write_word(TARGET_STATE, S_ETHERNET, 256'(graph_state(S_ETHERNET, rng)));
    write_rules_and_defaults();
    drain();
  endtask

  task automatic test_edge();
    frame_record frame;
    frame_record stale;

    // Beats with no pb_sop since reset
    send_stray(5, 1'b1);
    send_stray(6, 1'b0);
    send_stray(6, 1'b1);
    wait_sent();
    configure();

    // An abandoned header is discarded by the next pb_sop of its port
    frame = maker.six_state(3);
    frame.partial = 1'b1;
    send(frame);
    wait_sent();
    send(maker.six_state(3));
    send(maker.six_state(5));
    send(maker.six_state(6));

    // IPv6 hop-by-hop at base 54 with length 80, clamped at 64
    foreach (frame_units[i]) begin
      maker.start(16'h86DD);
      maker.ipv6(14, 8'd0);
      maker.extension(54, 8'd6, frame_units[i]);
      send(maker.finish(i % 8, 64, "ipv6-hop-by-hop"));
    end

    // Chains past byte 63 (base 94, offsets beyond the header, saturation at 127)
    maker.start(16'h9999);
    maker.put16(14, SELECT_JUMP);
    maker.put8(16, 8'h01);
    maker.put8(17, 8'd39);
    maker.put8(55, 8'h01);
    maker.put8(56, 8'd39);
    send(maker.finish(1, 64, "jump-94"));
    maker.start(16'h9999);
    maker.put16(14, SELECT_JUMP);
    maker.put8(16, 8'h01);
    maker.put8(17, 8'd200);
    send(maker.finish(2, 64, "jump-clamp"));
    repeat (16)
      send(maker.jump_frame(rng.range(0, 7)));

    // Stale bytes past the length would match rule 0 (TCP port 22)
    for (int port = 0; port < 8; port += 3) begin
      maker.start(16'h0800);
      maker.ipv4(14, 5, 8'd6);
      maker.put16(34, 16'd5000);
      maker.put16(36, 16'd22);
      stale = maker.finish(port, 64, "ipv4-port-22");
      send(stale);
      wait_sent();
      frame = new(port, 30, stale.raw, "short-30");
      send(frame);
      maker.start(16'h0800);
      maker.ipv4(14, 6, 8'd6);
      maker.put16(38, 16'd5000);
      maker.put16(40, 16'd22);
      send(maker.finish(port, 40, "short-40"));
      wait_sent();
    end

    // Looping graph, no transition, the walk limit and its boundary
    send(maker.loop_frame(4));
    send(maker.dead_frame(4));
    for (int repeats = 10; repeats <= 14; repeats++) begin
      send(maker.count_frame(repeats % 8, repeats, 16'h0000));
      send(maker.count_frame(repeats % 8, repeats, 16'h5555));
    end
    maker.start(16'h99AB);
    maker.put16(14, 16'h0777);
    send(maker.finish(0, 64, "test-unknown"));

    // Frame lengths around the beat boundaries
    foreach (frame_lengths[i])
      send(maker.six_state(i % 8, frame_lengths[i]));
    drain();

    key_sweep();

    // Parsing disabled
    enable_parse(1'b0);
    wait_sent();
    data_frames(6);
    send(maker.loop_frame(1));
    wait_sent();
    enable_parse(1'b1);
    wait_sent();
    data_frames(4);

    // Configuration EtherType with a data opcode, or cut before the opcode
    maker.start(16'h88B5);
    maker.put8(14, 8'd3);
    send(maker.finish(2, 64, "not-config"));
    frame = maker.config_frame(3, OPCODE_READ, TARGET_RULE, 8'd0, 8'd0, '0, 14);
    send(frame);
    frame = maker.config_frame(4, OPCODE_WRITE, TARGET_CONTROL, 8'd0, 8'd0, '0, 14);
    send(frame);
    read_word(TARGET_CONTROL, 0, 0);
    drain();

    repeat (200)
      send(maker.random_frame(rng.range(0, 7)));
    drain();
    read_counters();
    drain();
  endtask

  // One reset event: mac, core or both, asserted at offset after a clk_mac edge.
  task automatic reset_event(int kind, realtime offset);
    bit mac;
    bit core;
    frame_record marker;
    mac = kind != 1;
    core = kind != 0;
    while (configs_unsent > 0 || config_outstanding() > 0)
      @(posedge clk_mac);
    if (!core) begin
      mac_reset_event(offset, 1'b1, rng.chance(50));
      return;
    end
    marker = maker.config_frame(rng.range(0, 7), OPCODE_READ, TARGET_STATE, 8'(rng.range(0, STATES_USED - 1)),
                                8'(rng.range(0, 15)), rng.word256());
    // Results wait at the port when the reset comes, so it must clear them.
    ready_mode = READY_LOW;
    core_cycles(rng.range(2, 40));
    pulse_reset(mac, core, offset, 0.05 + 0.4 * real'(rng.range(0, 99)) / 100.0);
    ready_mode = READY_HIGH;
    queue_marker(marker);
    wait_marker();
    // Rules, defaults, control and counters read as reset, the graph as written
    read_word(TARGET_CONTROL, 0, 0);
    read_word(TARGET_RULE, rng.range(0, 15), rng.range(0, 6));
    read_word(TARGET_DEFAULT, rng.range(0, 7), 0);
    read_counters();
    write_rules_and_defaults();
    enable_parse(1'b1);
  endtask

  function automatic int config_outstanding();
    int count;
    count = 0;
    foreach (expected[i])
      if (expected[i].cfg)
        count++;
    return count;
  endfunction

  // The marker is a configuration read, sent as the first frame that capture
  // may take after a reset.
  task automatic queue_marker(frame_record marker);
    beat_t beat;
    marker.id = next_frame_id++;
    marker_frame = marker.id;
    pending[marker.id] = marker;
    configs_unsent++;
    urgent_port = marker.port;
    // Remaining beats of a frame cut by the reset would land inside the marker.
    while (port_queue[marker.port].size() > 0 && !port_queue[marker.port][0].sop) begin
      beat = port_queue[marker.port].pop_front();
      if (beat.completes && pending.exists(beat.frame)) begin
        if (pending[beat.frame].cfg)
          configs_unsent--;
        pending.delete(beat.frame);
        frames_void++;
      end
    end
    beat.frame = marker.id;
    beat.sop = 1'b1;
    beat.eop = 1'b0;
    beat.completes = 1'b0;
    beat.length = 14'(marker.length);
    beat.data = marker.raw[255:0];
    urgent_queue.push_back(beat);
    beat.sop = 1'b0;
    beat.eop = 1'b1;
    beat.completes = 1'b1;
    beat.data = marker.raw[511:256];
    urgent_queue.push_back(beat);
  endtask

  task automatic wait_marker();
    while (urgent_queue.size() > 0)
      @(posedge clk_mac);
  endtask

  // MAC reset alone: results of dispatched frames keep coming, and res_ready
  // returns in the first core cycle after the reset ends.
  task automatic mac_reset_event(realtime offset, bit ready_low, bit probe = 1'b0);
    frame_record marker;
    marker = maker.config_frame(rng.range(0, 7), OPCODE_READ, TARGET_RULE, 8'(rng.range(0, 15)),
                                8'(rng.range(0, 6)), rng.word256());
    if (ready_low)
      ready_mode = READY_LOW;
    pulse_reset(1'b1, 1'b0, offset, 0.05 + 0.4 * real'(rng.range(0, 99)) / 100.0, probe);
    if (probe && probe_port == marker.port)
      marker.port = (marker.port + 1) % 8;
    queue_marker(marker);
    @(posedge clk_mac);
    @(posedge clk_mac);
    #0.01;
    ready_mode = READY_HIGH;
    wait_marker();
    // Nothing configured is lost
    read_word(TARGET_CONTROL, 0, 0);
    read_word(TARGET_DEFAULT, rng.range(0, 7), 0);
    read_word(TARGET_STATE, rng.range(0, STATES_USED - 1), rng.range(0, 15));
    read_counters();
  endtask

  task automatic test_reset();
    realtime offset;
    realtime step;
    int events;
    events = 18;
    step = 0.19;
    configure();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    fork
      random_traffic(1000000, 40);
    join_none
    for (int i = 0; i < events; i++) begin
      // Random traffic first, so each reset meets a different state
      core_cycles(rng.range(80, 260));
      offset = real'((seed * 7 + i) % events) * step + 0.02 * real'(seed);
      while (offset > 3.0 * mac_period)
        offset -= 3.0 * mac_period;
      reset_event(i % 3, offset);
      ready_mode = READY_RANDOM;
      core_cycles(rng.range(100, 200));
    end
    traffic_stop = 1'b1;
    ready_mode = READY_HIGH;
    drain();
    read_counters();
    drain();
    $display("reset: %0d events, %0d frames void, %0d dropped, %0d flushed", events, frames_void,
             frames_dropped, flushes);
  endtask

  task automatic test_random();
    configure();
    ready_mode = READY_RANDOM;
    ready_percent = 60 + 10 * (seed % 4);
    bus_load = 90;
    fork
      random_traffic(8000, 35);
    join_none
    for (int i = 0; i < 80; i++) begin
      mac_cycles(rng.range(40, 120));
      // A lost packet has no defined answer, so packets stay well short of the queue limit
      while (expected.size() > 60)
        @(posedge clk_mac);
      case (rng.range(0, 9))
        0: write_word(TARGET_RULE, rng.range(0, 15), 256'(random_rule()));
        1: write_word(TARGET_DEFAULT, rng.range(0, 7), rng.word256());
        2: write_word(TARGET_STATE, rng.range(SPARE_FIRST, SPARE_LAST), rng.word256());
        3: write_word(TARGET_STATE, rng.range(0, STATES_USED - 1), 256'(reshaped_state()));
        4: enable_parse(rng.chance(80));
        5: read_word(TARGET_RULE, rng.range(0, 15), rng.range(0, 7));
        6: read_word(TARGET_STATE, rng.range(0, SPARE_LAST), rng.range(0, 16));
        7: read_word(TARGET_COUNTER, rng.range(0, 3), rng.range(0, 2));
        8: begin
          // Admission stalls long enough to fill the FIFO
          while (configs_unsent > 0)
            @(posedge clk_mac);
          ready_mode = READY_LOW;
          core_cycles(rng.range(100, 700));
          ready_mode = READY_RANDOM;
        end
        default: read_word(TARGET_DEFAULT, rng.range(0, 7), 0);
      endcase
    end
    traffic_stop = 1'b1;
    ready_mode = READY_HIGH;
    drain();
    traffic_stop = 1'b0;
    enable_parse(1'b1);
    read_counters();
    drain();
  endtask

  // A used state with new offsets and length rule. Its transitions still lead to written states.
  function automatic state_t reshaped_state();
    state_t word;
    word = graph_state(rng.range(0, STATES_USED - 1), rng);
    word.key_offset = 6'(rng.range(0, 63));
    word.field_offset = 6'(rng.range(0, 63));
    word.field_slot = 2'(rng.range(0, 3));
    word.length_from_byte = rng.chance(50);
    word.length_offset = 6'(rng.range(0, 63));
    word.length_mask = 8'(rng.range(0, 255));
    word.length_shift = 2'(rng.range(0, 3));
    word.length_add = 7'(rng.range(0, 127));
    for (int t = 0; t < 4; t++)
      word.transition[t].next = 6'(rng.range(0, STATES_USED - 1));
    word.default_next = 6'(rng.range(0, STATES_USED - 1));
    return word;
  endfunction

  function automatic rule_t random_rule();
    rule_t rule;
    rule = rule_t'(rng.word256());
    if (rng.chance(60))
      rule.mask = rule.mask & {16'(rng.chance(50) ? 16'hFFFF : 16'h0), 16'h0, 16'hFFFF};
    return rule;
  endfunction

  // WATCHDOG
  initial begin : watchdog
    realtime limit;
    #1;
    case (test_name)
      "loss_end": limit = 100000.0;
      "ticket_drain": limit = 300000.0;
      "lost":     limit = 220000.0;
      "reset":    limit = 20000.0;
      "overflow": limit = 320000.0;
      default:    limit = 12000.0;
    endcase
    #(limit);
    fatal($sformatf("watchdog: test %s still running at %0t (%0d beats queued, %0d frames unsent, %0d outstanding)",
                    test_name, $time, queued_beats(), pending.size(), expected.size()));
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()));
    maker = new(rng);
    model = new();
    #0.01;
    $display("test %s seed %0d core period %0.3f ns clk_mac phase %0.3f ns", test_name, seed, core_period, mac_phase);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "backlog":  test_backlog();
      "latency":  test_latency();
      "config":   test_config();
      "overflow": begin
        test_overflow();
        drain();
        test_ticket_drain();
      end
      "lost": begin
        test_lost_long();
        drain();
        test_loss_end();
      end
      "limit":    test_limit();
      "edge":     test_edge();
      "reset":    test_reset();
      "random":   test_random();
      "loss_end": test_loss_end();
      "ticket_drain": test_ticket_drain();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (pending.size() != 0 || expected.size() != 0)
      error($sformatf("%0d frames unsent and %0d without a result at the end", pending.size(), expected.size()));
    $display("frames %0d completed, %0d void, %0d dropped, %0d flushed; results %0d data, %0d configuration",
             frames_completed, frames_void, frames_dropped, flushes, data_results, config_answers);
    $display("sources: MATCH %0d NO_MATCH %0d LIMIT %0d DISABLED %0d FIFO_FULL %0d LOST %0d NO_TRANSITION %0d",
             source_count[0], source_count[1], source_count[2], source_count[3], source_count[4],
             source_count[5], source_count[7]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
