--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -213,7 +213,7 @@
      - 0
    * - 6
      - ``TRUNCATED``
-     - reserved for the overrun stop, not produced by this revision
+     - the next header would start at byte 64 or later
      - port default
    * - 7
      - ``NO_TRANSITION``
@@ -372,13 +372,32 @@
 #. The length is ``length_add`` when ``length_from_byte`` is 0, and else
    ((byte at ``length_offset`` AND ``length_mask``) shifted left by
    ``length_shift``) + ``length_add``. A length above 64 is taken as 64.
-   The next base is *b* + length, and a base above 127 is held at 127.
+   The next base is *b* + length.
+#. If the next base is 64 or more, the walk ends with source ``TRUNCATED``.
 #. A walk that has visited 16 states without accepting ends with source
    ``LIMIT``.
 
-Since the base saturates, a header that runs past byte 63 never wraps back
-to the start of the frame, and every key or field byte beyond the header
-reads as zero.
+End of the header
+~~~~~~~~~~~~~~~~~
+
+A walk ends as truncated when it forms a next base of 64 or more, because
+that header would start past the last byte that the block holds. A
+truncated frame is never compared against the rules and takes its port
+default, so it cannot match on fields that were cut off. The boundary is
+exact:
+
+* A next base of exactly 64 ends the walk with ``TRUNCATED``.
+* A next base of 63 does not. The next state reads byte 63 followed by
+  zeros.
+* From a base of 63, a length of 0 keeps the base at 63 and the walk goes
+  on. A length of 1 or more reaches 64 and ends it.
+
+Because the steps are taken in order, an accepting state never ends as
+truncated, whatever its length rule. A state with no transition ends with
+``NO_TRANSITION`` whatever its length, and a 16th state whose next base is
+64 or more ends with ``TRUNCATED`` rather than ``LIMIT``. A key or field
+offset can still reach past byte 63 from a base below 64, and those bytes
+read as zero. ``TRUNCATED`` results are not counted by ``parse_error``.
 
 Classification
 ~~~~~~~~~~~~~~
--- a/rtl/ipp_lane.sv
+++ b/rtl/ipp_lane.sv
@@ -251,11 +251,13 @@
 
   // End of walk
   // Accept and the state limit are known from flops at the start of the
-  // stage, so start_ready never waits for the compares. A walk that ends on
-  // NO_TRANSITION frees its context one rotation later.
+  // stage, so start_ready never waits for the compares or the base add. A
+  // walk that ends on NO_TRANSITION or an overrun frees its context one
+  // rotation later.
   logic last_state;
   logic finish_early;
   logic no_transition;
+  logic overrun;              // next base at or past byte 64
   logic finishing;
   logic continuing;
   logic [1:0] finish_status;
@@ -264,7 +266,7 @@
   assign last_state = walk_c.count == 4'(STATE_LIMIT - 1);
   assign finish_early = accept_c | last_state;
   assign no_transition = ~|hit & ~default_valid_c;
-  assign finishing = walk_c.walking & (finish_early | no_transition);
+  assign finishing = walk_c.walking & (finish_early | no_transition | overrun);
   assign continuing = walk_c.walking & ~finish_early;
 
   always_comb begin
@@ -272,6 +274,8 @@
       finish_status = WALK_ACCEPT;
     end else if (no_transition) begin
       finish_status = WALK_NO_TRANSITION;
+    end else if (overrun) begin
+      finish_status = WALK_TRUNCATED;
     end else begin
       finish_status = WALK_LIMIT;
     end
@@ -289,6 +293,7 @@
   assign length_over = length_high_c | length_total[7] | (length_total[6] & (|length_total[5:0]));
   assign length = length_over ? 7'd64 : length_total[6:0];
   assign base_sum = {1'b0, walk_c.base} + {1'b0, length};
+  assign overrun = |base_sum[7:6];
 
   // Context back into stage A
   always_comb begin
--- a/tb/hosho_ipp_tb.sv
+++ b/tb/hosho_ipp_tb.sv
@@ -28,6 +28,8 @@
   localparam int S_KEY_MIDDLE   = 24;  // key sweep walk, entered from a rewritten state 0
   localparam int S_KEY_HIGH     = 25;
   localparam int S_KEY_END      = 26;
+  localparam int S_STEP_END     = 27;  // step graph, entered from a rewritten state 0
+  localparam int S_STEP_DEAD    = 28;
 
   // TEST SELECTORS (bytes 14 and 15 after EtherType 0x99xx)
   localparam logic [15:0] SELECT_LOOP  = 16'h0001;
@@ -321,6 +323,33 @@
     return word;
   endfunction
 
+  // STEP GRAPH
+  // State 0 takes its length from the byte at the base and loops on itself
+  // while the next byte is 1. Selector 2 leads to a state with no default and
+  // a fixed length of 64. Both other states have a length of 64 as well.
+  function automatic state_t step_state(int index, random_source rng);
+    state_t word;
+    word = blank_state(rng);
+    case (index)
+      S_ETHERNET: begin
+        word.key_offset = 6'd0;
+        word.transition[0] = arc(16'h0001, 16'h00FF, S_ETHERNET);
+        word.transition[1] = arc(16'h0002, 16'h00FF, S_STEP_DEAD);
+        word = with_default(word, S_STEP_END);
+        word = byte_length(word, 0, 8'hFF, 0, 0);
+      end
+      S_STEP_DEAD: begin
+        word.key_offset = 6'd0;
+        word.transition[0] = arc(16'h1234, 16'hFFFF, S_STEP_END);
+        word = fixed_length(word, 64);
+      end
+      default: begin
+        word = fixed_length(accepting(word, 0, 0), 64);
+      end
+    endcase
+    return word;
+  endfunction
+
   // RULES
   function automatic rule_t make_rule(logic [15:0] slot2, logic [15:0] slot1, logic [15:0] slot0,
                                       logic [15:0] mask2, logic [15:0] mask1, logic [15:0] mask0,
@@ -446,13 +475,23 @@
       return rng.chance(50) ? 8'd6 : 8'd17;
     endfunction
 
+    function logic [7:0] l3_protocol();
+      case (rng.range(0, 3))
+        0: return 8'd1;
+        1: return 8'd47;
+        2: return 8'd50;
+        default: return 8'd89;
+      endcase
+    endfunction
+
     function frame_record finish(int port, int length, string kind);
       frame_record frame;
       frame = new(port, length, raw, kind);
       return frame;
     endfunction
 
-    // Six-state walks of four shapes, each accepting in its sixth state.
+    // Six-state walks of four shapes, each accepting in its sixth state
+    // without reaching byte 64.
     function frame_record six_state(int port, int length = 64);
       case (rng.range(0, 3))
         0: begin
@@ -464,18 +503,22 @@
           return finish(port, length, "qinq-ipv4");
         end
         1: begin
-          start(16'h86DD);
-          ipv6(14, 8'd0);
-          extension(54, 8'd60, 8'd0);
-          extension(62, l4_protocol(), 8'(rng.range(0, 255)));
-          return finish(port, length, "ipv6-ext-ext");
+          int words;
+          words = rng.range(6, 10);
+          start(16'h8100);
+          vlan(14, 16'h8100);
+          vlan(18, 16'h0800);
+          ipv4(22, words, l4_protocol());
+          transport(22 + 4 * words);
+          return finish(port, length, "qinq-ipv4-options");
         end
         2: begin
           start(16'h8100);
-          vlan(14, 16'h86DD);
-          ipv6(18, rng.chance(50) ? 8'd0 : 8'd60);
-          extension(58, l4_protocol(), 8'(rng.range(0, 255)));
-          return finish(port, length, "vlan-ipv6-ext");
+          vlan(14, 16'h8100);
+          vlan(18, 16'h8100);
+          vlan(22, 16'h0800);
+          ipv4(26, rng.range(5, 9), l3_protocol());
+          return finish(port, length, "vlan3-ipv4");
         end
         default: begin
           start(16'h8100);
@@ -613,6 +656,20 @@
       return finish(port, 64, "key-sweep");
     endfunction
 
+    // Frame for the step graph. Each length goes at the base reached so far,
+    // followed by selector 1, and the last by the given selector.
+    function frame_record step_frame(int port, int lengths [$], logic [7:0] last_selector = 8'h00);
+      int base;
+      raw = rng.header512();
+      base = 0;
+      foreach (lengths[i]) begin
+        put8(base, 8'(lengths[i]));
+        put8(base + 1, i < lengths.size() - 1 ? 8'h01 : last_selector);
+        base += lengths[i];
+      end
+      return finish(port, 64, "step");
+    endfunction
+
     function frame_record config_frame(int port, logic [7:0] opcode, logic [7:0] target, logic [7:0] index,
                                        logic [7:0] slice, logic [255:0] data, int length = 64);
       raw = config_header(opcode, target, index, slice, data, rng.header512());
@@ -1900,10 +1957,128 @@
              source_count[SOURCE_LIMIT], traffic_frames - source_count[SOURCE_LIMIT]);
   endtask
 
-  // Lengths of the hop-by-hop header and of frames at beat boundaries
-  logic [7:0] frame_units [4] = '{8'd9, 8'd7, 8'd255, 8'd8};
+  // Frame lengths at beat boundaries
   int frame_lengths [10] = '{1, 12, 13, 31, 32, 33, 63, 65, 96, 1518};
 
+  // Sends a frame once the model has shown that it walks as the case intends.
+  // An accepted walk shows as MATCH here, before classification.
+  task automatic send_walk(frame_record frame, logic [2:0] source, int visits);
+    walk_t path;
+    void'(model.data_result(frame.header, frame.port, path));
+    if (path.source != source || path.visits != visits)
+      fatal($sformatf("bench: %s walks %0d states to %s, the case needs %0d to %s", frame.kind, path.visits,
+                      source_name(path.source), visits, source_name(source)));
+    send(frame);
+  endtask
+
+  // Each step case goes out three times, on random ports, so that it meets
+  // other lanes and contexts.
+  task automatic send_steps(int lengths [$], logic [2:0] source, int visits, logic [7:0] last_selector = 8'h00,
+                            int key_base = -1, logic [15:0] key = 16'h0000);
+    frame_record frame;
+    repeat (3) begin
+      frame = maker.step_frame(rng.range(0, 7), lengths, last_selector);
+      if (key_base >= 0) begin
+        frame.raw[8 * key_base +: 8] = key[15:8];
+        frame.raw[8 * (key_base + 1) +: 8] = key[7:0];
+        frame.header = frame.raw;
+      end
+      send_walk(frame, source, visits);
+    end
+  endtask
+
+  // Overrun stop at the end of the header. A next base of 63 goes on and one
+  // of 64 or more ends the walk, from any base.
+  task automatic overrun_cases();
+    int truncated;
+    int limited;
+    int fours [$];
+    truncated = source_count[SOURCE_TRUNCATED];
+    limited = source_count[SOURCE_LIMIT];
+
+    // IPv6 extension headers from base 54
+    maker.start(16'h86DD);
+    maker.ipv6(14, 8'd0);
+    maker.extension(54, 8'd60, 8'd4);
+    send_walk(maker.finish(0, 64, "ipv6-ext-94"), SOURCE_TRUNCATED, 3);
+    maker.start(16'h86DD);
+    maker.ipv6(14, 8'd0);
+    maker.extension(54, 8'd6, 8'd9);
+    send_walk(maker.finish(1, 64, "ipv6-ext-80"), SOURCE_TRUNCATED, 3);
+    maker.start(16'h86DD);
+    maker.ipv6(14, 8'd0);
+    maker.extension(54, 8'd17, 8'd255);
+    send_walk(maker.finish(2, 64, "ipv6-ext-clamp"), SOURCE_TRUNCATED, 3);
+    maker.start(16'h86DD);
+    maker.ipv6(14, 8'd0);
+    maker.extension(54, 8'd6, 8'd0);
+    maker.transport(62);
+    send_walk(maker.finish(3, 64, "ipv6-ext-62"), SOURCE_MATCH, 5);
+    maker.start(16'h8100);
+    maker.vlan(14, 16'h86DD);
+    maker.ipv6(18, 8'd6);
+    maker.transport(58);
+    send_walk(maker.finish(4, 64, "vlan-ipv6-58"), SOURCE_MATCH, 5);
+
+    // Jump chains to base 94 and past the clamp
+    maker.start(16'h9999);
+    maker.put16(14, SELECT_JUMP);
+    maker.put8(16, 8'h01);
+    maker.put8(17, 8'd39);
+    maker.put8(55, 8'h01);
+    maker.put8(56, 8'd39);
+    send_walk(maker.finish(5, 64, "jump-94"), SOURCE_TRUNCATED, 4);
+    maker.start(16'h9999);
+    maker.put16(14, SELECT_JUMP);
+    maker.put8(16, 8'h01);
+    maker.put8(17, 8'd200);
+    send_walk(maker.finish(6, 64, "jump-clamp"), SOURCE_TRUNCATED, 3);
+    drain();
+
+    // Step graph
+    for (int s = S_STEP_END; s <= S_STEP_DEAD; s++)
+      write_word(TARGET_STATE, s, 256'(step_state(s, rng)));
+    wait_sent();
+    write_word(TARGET_STATE, S_ETHERNET, 256'(step_state(S_ETHERNET, rng)));
+    drain();
+
+    // Both sides of byte 64 from base 63, 62, 20 and 0
+    send_steps('{63, 0}, SOURCE_MATCH, 3);
+    send_steps('{63, 1}, SOURCE_TRUNCATED, 2);
+    send_steps('{63, 255}, SOURCE_TRUNCATED, 2);
+    send_steps('{62, 1}, SOURCE_MATCH, 3);
+    send_steps('{62, 2}, SOURCE_TRUNCATED, 2);
+    send_steps('{20, 43}, SOURCE_MATCH, 3);
+    send_steps('{20, 44}, SOURCE_TRUNCATED, 2);
+    send_steps('{20, 200}, SOURCE_TRUNCATED, 2);
+    send_steps('{63}, SOURCE_MATCH, 2);
+    send_steps('{64}, SOURCE_TRUNCATED, 1);
+    send_steps('{0}, SOURCE_MATCH, 2);
+
+    // A 16th state that would reach byte 64 ends truncated, and one that
+    // reaches 63 ends at the limit.
+    repeat (15)
+      fours.push_back(4);
+    fours.push_back(4);
+    send_steps(fours, SOURCE_TRUNCATED, 16);
+    void'(fours.pop_back());
+    fours.push_back(3);
+    send_steps(fours, SOURCE_LIMIT, 16);
+
+    // A state with no transition ends on that before its length counts
+    send_steps('{30}, SOURCE_NO_TRANSITION, 2, 8'h02, 30, 16'h4321);
+    send_steps('{30}, SOURCE_TRUNCATED, 2, 8'h02, 30, 16'h1234);
+    drain();
+
+    write_word(TARGET_STATE, S_ETHERNET, 256'(graph_state(S_ETHERNET, rng)));
+    drain();
+    if (source_count[SOURCE_TRUNCATED] - truncated != 5 + 3 * 8)
+      error($sformatf("overrun: %0d TRUNCATED results, expected %0d", source_count[SOURCE_TRUNCATED] - truncated,
+                      5 + 3 * 8));
+    if (source_count[SOURCE_LIMIT] - limited != 3)
+      error($sformatf("overrun: %0d LIMIT results, expected 3", source_count[SOURCE_LIMIT] - limited));
+  endtask
+
   // Every key bit set alone and cleared alone, against rules that each see one bit.
   // Each key is sent six times in a row, because grants go round the lanes and
   // a repeat lands in another lane or context.
@@ -1954,27 +2129,7 @@
     send(maker.six_state(5));
     send(maker.six_state(6));
 
-    // IPv6 hop-by-hop at base 54 with length 80, clamped at 64
-    foreach (frame_units[i]) begin
-      maker.start(16'h86DD);
-      maker.ipv6(14, 8'd0);
-      maker.extension(54, 8'd6, frame_units[i]);
-      send(maker.finish(i % 8, 64, "ipv6-hop-by-hop"));
-    end
-
-    // Chains past byte 63 (base 94, offsets beyond the header, saturation at 127)
-    maker.start(16'h9999);
-    maker.put16(14, SELECT_JUMP);
-    maker.put8(16, 8'h01);
-    maker.put8(17, 8'd39);
-    maker.put8(55, 8'h01);
-    maker.put8(56, 8'd39);
-    send(maker.finish(1, 64, "jump-94"));
-    maker.start(16'h9999);
-    maker.put16(14, SELECT_JUMP);
-    maker.put8(16, 8'h01);
-    maker.put8(17, 8'd200);
-    send(maker.finish(2, 64, "jump-clamp"));
+    // Jump chains with random lengths
     repeat (16)
       send(maker.jump_frame(rng.range(0, 7)));
 
@@ -2013,6 +2168,7 @@
       send(maker.six_state(i % 8, frame_lengths[i]));
     drain();
 
+    overrun_cases();
     key_sweep();
 
     // Parsing disabled
@@ -2252,6 +2408,7 @@
       "lost":     limit = 220000.0;
       "reset":    limit = 20000.0;
       "overflow": limit = 320000.0;
+      "random":   limit = 20000.0;
       default:    limit = 12000.0;
     endcase
     #(limit);
@@ -2287,9 +2444,9 @@
       error($sformatf("%0d frames unsent and %0d without a result at the end", pending.size(), expected.size()));
     $display("frames %0d completed, %0d void, %0d dropped, %0d flushed; results %0d data, %0d configuration",
              frames_completed, frames_void, frames_dropped, flushes, data_results, config_answers);
-    $display("sources: MATCH %0d NO_MATCH %0d LIMIT %0d DISABLED %0d FIFO_FULL %0d LOST %0d NO_TRANSITION %0d",
+    $display("sources: MATCH %0d NO_MATCH %0d LIMIT %0d DISABLED %0d FIFO_FULL %0d LOST %0d TRUNCATED %0d NO_TRANSITION %0d",
              source_count[0], source_count[1], source_count[2], source_count[3], source_count[4],
-             source_count[5], source_count[7]);
+             source_count[5], source_count[6], source_count[7]);
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/ipp_model.sv
+++ b/tb/ipp_model.sv
@@ -27,7 +27,7 @@
 
   localparam int STATE_LIMIT = 16;
   localparam int LENGTH_CLAMP = 64;
-  localparam int BASE_MAX = 127;
+  localparam int HEADER_BYTES = 64;
 
   typedef logic [511:0] header_t;  // byte i in bits 8i+7:8i
 
@@ -244,8 +244,10 @@
         if (length > LENGTH_CLAMP)
           length = LENGTH_CLAMP;
         base = base + length;
-        if (base > BASE_MAX)
-          base = BASE_MAX;
+        if (base >= HEADER_BYTES) begin
+          result.source = SOURCE_TRUNCATED;
+          return result;
+        end
 
         if (result.visits >= STATE_LIMIT) begin
           result.source = SOURCE_LIMIT;
