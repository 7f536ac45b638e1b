diff -ruN pa/tb/cmp_bench_pkg.sv pb/tb/cmp_bench_pkg.sv
--- a/tb/cmp_bench_pkg.sv	2026-12-26 08:23:54.234648065 +0000
+++ b/tb/cmp_bench_pkg.sv	2026-12-26 08:23:54.238683902 +0000
@@ -1609,14 +1609,382 @@
 
       start_while_draining();
 
-      // a gapless stream of odd unloads breaks the bank rule
+      // a gapless stream of odd unloads keeps the word order, so it counts exactly
       stream = new();
       for (int p = 0; p < 20; p++)
         stream.add_unload(9'(p), 3, 100, 10);
       run_segment(stream);
-      check_segment(stream, 0, 16, 16, 1'b0, "odd gapless");
-      if (!model.overrun)
-        fail("the odd gapless stream did not break the bank rule in the model");
+      check_segment(stream, 32, 16, 16, 1'b1, "odd gapless");
+      check_counter_words(0, 2);
+      if (model.overrun)
+        fail("the odd gapless stream sets OVERRUN in the model");
+    endtask
+
+    // unloads of any length in word order
+
+    // every compared slot keeps the order, so OVERRUN must stay clear and counts be exact
+    task automatic check_in_order(cmp_stream stream, string what);
+      if (!cmp_model::keeps_order(stream, 0, stream.length() - 1))
+        fail($sformatf("%s: the stream breaks the word order", what));
+      if (model.overrun)
+        fail($sformatf("%s: the model flags OVERRUN in a stream that keeps the order", what));
+    endtask
+
+    // fails in the chains of one domain alone
+    function automatic bit [511:0] domain_bits(int domain, int chain_permille);
+      bit [511:0] value;
+      value = cmp_stream::sparse_bits(chain_permille, 2);
+      for (int c = 0; c < CHAINS; c++)
+        if (model.domain_of[c] != domain)
+          value[8*c +: 8] = 8'h00;
+      return value;
+    endfunction
+
+    task automatic one_word_unloads();
+      cmp_stream stream;
+      int        chain;
+      int        domain;
+
+      // fresh numbers with fails in one domain: every result is kept, and one flop saturates
+      chain = chain_in_domain($urandom_range(3));
+      domain = model.domain_of[chain];
+      stream = new();
+      for (int p = 0; p < 300; p++)
+        stream.add_word(9'(p), 7'd0, domain_bits(domain, 60) | cmp_stream::chain_bits(chain, 8'h04),
+                        cmp_stream::sparse_bits(20, 3) & ~cmp_stream::chain_bits(chain, 8'hff),
+                        cmp_stream::random_word());
+      focus_flop.delete();
+      add_focus(chain, 2);
+      run_segment(stream);
+      check_segment(stream, 32, 64, 32, 1'b1, "one-word unloads in one domain");
+      check_counter_words(0, 0);
+      check_in_order(stream, "one-word unloads in one domain");
+      if (model.counter[chain][2] != model.counter_max())
+        fail("the one-word stream did not saturate its focus flop");
+      if (model.bin_drops != 0)
+        fail("the model drops fresh one-domain results of one-word unloads");
+
+      // recurring numbers, runs of one number, gaps of zero and one slot, fails in every domain
+      stream = new();
+      for (int p = 0; p < 400; p++) begin
+        int pattern;
+        if (p % 40 < 6)
+          pattern = 450;
+        else if (p % 3 == 0)
+          pattern = 460 + p % 7;
+        else
+          pattern = p;
+        stream.add_word(9'(pattern), 7'd0, cmp_stream::sparse_bits(40, 3) | cmp_stream::chain_bits(chain, 8'h81),
+                        cmp_stream::sparse_bits(30, 4) & ~cmp_stream::chain_bits(chain, 8'hff),
+                        cmp_stream::random_word());
+        stream.add_idle(($urandom_range(3) == 0) ? 1 : 0);
+      end
+      focus_flop.delete();
+      add_focus(chain, 0);
+      add_focus(chain, 4);
+      run_segment(stream);
+      check_segment(stream, 32, 64, 32, 1'b1, "recurring one-word unloads");
+      check_counter_words(0, 0);
+      check_in_order(stream, "recurring one-word unloads");
+      if (model.bin_drops == 0)
+        fail("the recurring one-word stream dropped no result");
+    endtask
+
+    // gapless odd unloads of 3, 5 and 125 words, the focus flops failing in every pattern
+    task automatic odd_unloads();
+      cmp_stream stream;
+      int        pattern;
+
+      stream = new();
+      focus_flop.delete();
+      add_focus(5, 3);
+      add_focus(37, 12);
+      pattern = 0;
+      for (int i = 0; i < 200; i++)
+        add_focus_unload(stream, pattern++, 3, 0);
+      for (int i = 0; i < 60; i++)
+        add_focus_unload(stream, pattern++, 5, 0);
+      for (int i = 0; i < 3; i++)
+        add_focus_unload(stream, pattern++, 125, 0);
+      run_segment(stream);
+      check_segment(stream, 64, 32, 24, 1'b1, "odd gapless unloads");
+      check_counter_words(0, 4);
+      check_counter_words(124, 124);
+      check_in_order(stream, "odd gapless unloads");
+      if (model.counter[5][3] != model.counter_max() || model.counter[37][12] != model.counter_max())
+        fail("the odd gapless stream did not saturate its focus flops");
+    endtask
+
+    // every field of words 0 to 4 saturates: word 0 in its register, the others read from
+    // both banks' memories
+    task automatic saturated_unloads();
+      cmp_stream stream;
+      stream = new();
+      for (int p = 0; p < 260; p++)
+        for (int w = 0; w < 5; w++)
+          stream.add_word(9'(p), 7'(w), '1);
+      focus_flop.delete();
+      run_segment(stream);
+      check_segment(stream, 0, 8, 8, 1'b1, "every field of five words saturated");
+      check_counter_words(0, 4);
+      check_in_order(stream, "every field of five words saturated");
+      for (int c = 0; c < CHAINS; c++)
+        for (int f = 0; f < 40; f++)
+          if (model.counter[c][f] != model.counter_max())
+            fail($sformatf("the five-word stream left chain %0d flop %0d at %0d", c, f, model.counter[c][f]));
+    endtask
+
+    // 1, 2, 3 and 128-word unloads in any order, numbers fresh or recurring, gaps of 0 or 1
+    task automatic mixed_unloads();
+      cmp_stream stream;
+      int        lengths [4];
+      int        fresh;
+
+      lengths = '{1, 2, 3, 128};
+      stream = new();
+      focus_flop.delete();
+      add_focus(5, 3);
+      add_focus(37, 12);
+      fresh = 100;
+      while (stream.length() < 3000) begin
+        int pick;
+        int length;
+        int pattern;
+        pick = $urandom_range(99);
+        length = (pick < 4) ? 128 : lengths[pick % 3];
+        if ($urandom_range(1) == 0) begin
+          pattern = 20 + $urandom_range(7);
+        end else begin
+          pattern = fresh;
+          fresh++;
+        end
+        add_focus_unload(stream, pattern, length, $urandom_range(1));
+      end
+
+      // the same number straight again, once in each length
+      foreach (lengths[i])
+        add_focus_unload(stream, 30, lengths[i], 0);
+      run_segment(stream);
+      check_segment(stream, 96, 64, 32, 1'b1, "mixed unloads");
+      check_counter_words(0, 3);
+      check_counter_words(127, 127);
+      check_in_order(stream, "mixed unloads");
+      if (model.counter[5][3] != model.counter_max())
+        fail("the mixed stream did not saturate its focus flop");
+    endtask
+
+    // the compared slot whose pattern and word record 0 holds, next to where the STATUS polls
+    // place the first armed slot
+    function automatic int armed_slot(cmp_stream stream, bit [63:0] record, string what);
+      int estimate;
+      int best;
+      estimate = segment_armed_cycle - round_trip - segment_first_cycle;
+      best = -1;
+      for (int k = 0; k < stream.length(); k++)
+        if (stream.pat_valid[k] && stream.rsp_valid[k] && stream.pattern[k] == record[61:53] &&
+            stream.word[k] == record[52:46] && (best < 0 || (k - estimate) * (k - estimate) <
+                                                 (best - estimate) * (best - estimate)))
+          best = k;
+      if (best < 0) begin
+        fail($sformatf("%s: record 0 %016h names no slot of the stream", what, record));
+        best = 0;
+      end
+      if (record[26:0] != 27'd0)
+        fail($sformatf("%s: the first armed slot has stamp %0d", what, record[26:0]));
+      return best;
+    endfunction
+
+    // Stop, then Start with its clear, while in-order traffic keeps arriving; every slot
+    // fails, so that record 0 names the first armed slot
+    task automatic restart_in_traffic();
+      cmp_stream stream;
+      int        lengths [$];
+      int        unload;
+      int        stream_cycle;
+      int        first_armed;
+      bit [63:0] record;
+      string     what;
+
+      lengths = '{1, 1, 1, 2, 3, 3, 5, 5, 128};
+      stream = new();
+      unload = 0;
+      while (stream.length() < 14000) begin
+        int length;
+        length = lengths[$urandom_range(lengths.size() - 1)];
+        for (int w = 0; w < length; w++)
+          stream.add_word(9'(unload % 512), 7'(w), cmp_stream::sparse_bits(10, 2) |
+                          cmp_stream::chain_bits($urandom_range(63), 8'(1 << $urandom_range(7))),
+                          cmp_stream::sparse_bits(20, 3), cmp_stream::random_word());
+        stream.add_idle(($urandom_range(4) == 0) ? 1 : 0);
+        unload++;
+      end
+      focus_flop.delete();
+
+      player.start(stream, round_trip);
+      stream_cycle = player.first_cycle;
+      wait_cycles(150);
+
+      // first window, with a Start refused while armed
+      what = "first window in traffic";
+      start_test(1'b1);
+      segment_first_cycle = stream_cycle;
+      wait_cycles(300);
+      expect_write(CONTROL, 32'h1, SLVERR);
+      expect_read(STATUS, 32'(ARMED), OKAY, 32'h3);
+      wait_cycles(300);
+      expect_write(CONTROL, 32'h2);
+      segment_stop_cycle = axi.write_accept_cycle;
+      segment_stop_in_traffic = 1'b1;
+      wait_idle(what);
+      read_record(0, record);
+      first_armed = armed_slot(stream, record, what);
+      check_segment(stream, 48, 32, 24, 1'b1, what, first_armed);
+      check_in_order(stream, what);
+
+      // second window: the clear and the new arm point fall in the same stream
+      what = "second window in traffic";
+      if (pins.cycle > stream_cycle + stream.length() - 3000)
+        fail($sformatf("%s: the stream is nearly over before the second Start", what));
+      start_test(1'b1);
+      segment_first_cycle = stream_cycle;
+      wait_cycles(500);
+      expect_write(CONTROL, 32'h2);
+      segment_stop_cycle = axi.write_accept_cycle;
+      segment_stop_in_traffic = 1'b1;
+      wait_idle(what);
+      if (pins.cycle > stream_cycle + stream.length())
+        fail($sformatf("%s: the stream ended before the drain did", what));
+      read_record(0, record);
+      first_armed = armed_slot(stream, record, what);
+      check_segment(stream, 48, 32, 24, 1'b1, what, first_armed);
+      check_in_order(stream, what);
+      player.finish();
+    endtask
+
+    task automatic test_unloads();
+      random_domain_map();
+      configure($urandom_range(4, 120));
+      one_word_unloads();
+      odd_unloads();
+      saturated_unloads();
+      mixed_unloads();
+      configure($urandom_range(4, 120));
+      restart_in_traffic();
+    endtask
+
+    // word order broken
+
+    task automatic add_plain_unloads(cmp_stream stream, int first_pattern, int count, int length);
+      for (int p = 0; p < count; p++)
+        for (int w = 0; w < length; w++)
+          stream.add_word(9'(first_pattern + p), 7'(w), cmp_stream::sparse_bits(40, 2),
+                          cmp_stream::sparse_bits(20, 3), cmp_stream::random_word());
+    endtask
+
+    task automatic order_case(cmp_stream stream, bit expect_overrun, string what);
+      run_segment(stream);
+      check_segment(stream, 48, 16, 16, 1'b1, what);
+      if (model.overrun != expect_overrun)
+        fail($sformatf("%s: the model gives OVERRUN %b, the case is built for %b", what, model.overrun,
+                       expect_overrun));
+      if (!expect_overrun)
+        check_counter_words(0, max_word_played(stream));
+    endtask
+
+    task automatic test_overrun();
+      cmp_stream stream;
+      int        first;
+
+      random_domain_map();
+      configure($urandom_range(4, 120));
+      focus_flop.delete();
+
+      // a word repeated in the next slot
+      stream = new();
+      add_plain_unloads(stream, 0, 10, 3);
+      stream.add_word(9'd10, 7'd0, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd10, 7'd1, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd10, 7'd2, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd10, 7'd2, cmp_stream::sparse_bits(40, 2));
+      add_plain_unloads(stream, 11, 10, 2);
+      order_case(stream, 1'b1, "word 2 twice");
+
+      // a skipped word
+      stream = new();
+      add_plain_unloads(stream, 20, 6, 1);
+      stream.add_word(9'd26, 7'd0, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd26, 7'd1, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd26, 7'd3, cmp_stream::sparse_bits(40, 2));
+      add_plain_unloads(stream, 27, 10, 5);
+      order_case(stream, 1'b1, "word 1 then word 3");
+
+      // an unload that starts late, right after an even word
+      stream = new();
+      add_plain_unloads(stream, 40, 4, 5);
+      for (int w = 2; w < 6; w++)
+        stream.add_word(9'd44, 7'(w), cmp_stream::sparse_bits(40, 2));
+      order_case(stream, 1'b1, "word 4 then word 2");
+
+      // the last and the first odd word
+      stream = new();
+      add_plain_unloads(stream, 50, 2, 128);
+      stream.add_word(9'd52, 7'd1, cmp_stream::sparse_bits(40, 2));
+      order_case(stream, 1'b1, "word 127 then word 1");
+
+      // neighbours that must not flag: word 0 after an even word, and word 0 twice
+      stream = new();
+      add_plain_unloads(stream, 60, 3, 5);
+      stream.add_word(9'd62, 7'd0, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd62, 7'd0, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd62, 7'd1, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd62, 7'd2, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd62, 7'd0, cmp_stream::sparse_bits(40, 2));
+      add_plain_unloads(stream, 63, 4, 4);
+      order_case(stream, 1'b0, "word 0 after an even word, and twice");
+
+      // word 2 right after word 0, same-parity words one slot apart, and a word again two
+      // slots later
+      stream = new();
+      stream.add_word(9'd70, 7'd0, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd70, 7'd2, cmp_stream::sparse_bits(40, 2));
+      stream.add_idle(1);
+      stream.add_word(9'd70, 7'd4, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd70, 7'd5, cmp_stream::sparse_bits(40, 2));
+      stream.add_idle(1);
+      stream.add_word(9'd70, 7'd3, cmp_stream::sparse_bits(40, 2));
+      stream.add_idle(1);
+      stream.add_word(9'd70, 7'd3, cmp_stream::sparse_bits(40, 2));
+      stream.add_idle(1);
+      stream.add_word(9'd70, 7'd1, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd70, 7'd2, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd70, 7'd1, cmp_stream::sparse_bits(40, 2));
+      stream.add_word(9'd70, 7'd2, cmp_stream::sparse_bits(40, 2));
+      stream.add_idle(1);
+      stream.add_word(9'd70, 7'd4, cmp_stream::sparse_bits(40, 2));
+      stream.add_idle(1);
+      stream.add_word(9'd70, 7'd4, cmp_stream::sparse_bits(40, 2));
+      add_plain_unloads(stream, 71, 20, 3);
+      order_case(stream, 1'b0, "one-slot gaps between same-parity words");
+
+      // same-parity words with a misaligned slot between them
+      stream = new();
+      add_plain_unloads(stream, 80, 5, 2);
+      first = stream.length();
+      add_plain_unloads(stream, 85, 1, 4);
+      stream.drop_response(first + 2);
+      add_plain_unloads(stream, 86, 5, 3);
+      order_case(stream, 1'b0, "a misaligned slot between words 1 and 3");
+      if (!model.align_error)
+        fail("the misaligned case has no misaligned slot");
+
+      // after a flagged run, Start clears OVERRUN and counts are exact again
+      stream = new();
+      for (int p = 0; p < 50; p++)
+        add_focus_unload(stream, 90 + p, 1 + p % 3, p % 2);
+      add_focus(5, 3);
+      add_focus(37, 12);
+      order_case(stream, 1'b0, "in order after OVERRUN");
+      check_in_order(stream, "in order after OVERRUN");
     endtask
 
     // resets released on either clk_core edge
@@ -2185,6 +2553,8 @@
         "reset_sweep": test_reset_sweep();
         "reset_edge": test_reset_edge();
         "random": test_random();
+        "unloads": test_unloads();
+        "overrun": test_overrun();
         default: fail($sformatf("unknown test %s", test));
       endcase
       wait_cycles(20);
diff -ruN pa/tb/cmp_model_pkg.sv pb/tb/cmp_model_pkg.sv
--- a/tb/cmp_model_pkg.sv	2026-12-26 08:23:54.234839253 +0000
+++ b/tb/cmp_model_pkg.sv	2026-12-26 08:23:54.239054236 +0000
@@ -172,7 +172,8 @@
           first_chain = -1;
           first_bit = 0;
           words++;
-          if (previous_compared && previous_word[0] == unload_word[0])
+          if (previous_compared && previous_word != 7'd0 && unload_word != 7'd0 &&
+              previous_word[0] == unload_word[0])
             overrun = 1'b1;
           if (!open_valid || open_pattern != stream.pattern[k]) begin
             end_pattern(k, 1'b0);
@@ -222,6 +223,28 @@
       end_pattern(last_armed, 1'b1);
     endfunction
 
+    // every compared slot carries word 0, or the word after that of the compared slot before it
+    // in the same pattern; gaps and slots that are not compared do not break the order
+    static function bit keeps_order(cmp_stream stream, int first_armed, int last_armed);
+      bit       previous_valid;
+      bit [8:0] previous_pattern;
+      bit [6:0] previous_word;
+      previous_valid = 1'b0;
+      previous_pattern = 9'd0;
+      previous_word = 7'd0;
+      for (int k = (first_armed < 0 ? 0 : first_armed); k <= last_armed && k < stream.length(); k++) begin
+        if (stream.pat_valid[k] && stream.rsp_valid[k]) begin
+          if (stream.word[k] != 7'd0 && !(previous_valid && previous_pattern == stream.pattern[k] &&
+                                          previous_word + 7'd1 == stream.word[k]))
+            return 1'b0;
+          previous_valid = 1'b1;
+          previous_pattern = stream.pattern[k];
+          previous_word = stream.word[k];
+        end
+      end
+      return 1'b1;
+    endfunction
+
     // the k-th compared slot from first_armed on, or -1
     static function int compared_slot(cmp_stream stream, int first_armed, int count);
       int seen_count;
diff -ruN pa/tb/cmp_part_check.sv pb/tb/cmp_part_check.sv
--- a/tb/cmp_part_check.sv	2026-12-26 08:23:54.234900908 +0000
+++ b/tb/cmp_part_check.sv	2026-12-26 08:23:54.239232780 +0000
@@ -94,11 +94,12 @@
   inputs_t  plan [$];
   outputs_t seen [$];
   bit       busy_expected [$];
+  bit       busy_open [$];
   bit       counted [$];
   bit       misaligned [$];
 
   // the counters that the partition must hold, by unload word and flop bit 8c+i
-  int counter [4][128];
+  int counter [128][128];
 
   function automatic logic [127:0] random_data();
     return {$urandom(), $urandom(), $urandom(), $urandom()};
@@ -122,6 +123,7 @@
   function automatic void new_plan();
     plan.delete();
     busy_expected.delete();
+    busy_open.delete();
     counted.delete();
     misaligned.delete();
   endfunction
@@ -130,6 +132,7 @@
     while (plan.size() < cycles) begin
       plan.push_back(idle_inputs());
       busy_expected.push_back(1'b0);
+      busy_open.push_back(1'b0);
       counted.push_back(1'b0);
       misaligned.push_back(1'b0);
     end
@@ -141,6 +144,21 @@
       busy_expected[e] = 1'b1;
   endfunction
 
+  // edges at which the port table leaves cnt_busy open
+  function automatic void open_busy(int first_edge, int last_edge);
+    extend(last_edge + 8);
+    for (int e = first_edge; e <= last_edge; e++)
+      busy_open[e] = 1'b1;
+  endfunction
+
+  // armed cycles with neither valid, as the top gives in its gaps; they must not raise busy
+  function automatic void hold_armed(int first, int last);
+    extend(last + 8);
+    for (int c = first; c <= last; c++)
+      if (!plan[c].cmp_valid && !plan[c].rsp_valid)
+        plan[c].cmp_armed = 1'b1;
+  endfunction
+
   // a slot whose response and tag are at the south pins in cycle m
   function automatic void add_slot(int m, bit armed, bit expected_valid, bit response_valid, int word,
                                    logic [127:0] fails);
@@ -235,9 +253,10 @@
       m = e - 3;
       summary = m >= 0 && counted[m];
       error = m >= 0 && misaligned[m];
-      overrun = summary && m >= 1 && counted[m - 1] && plan[m].cmp_word[0] == plan[m - 1].cmp_word[0];
+      overrun = summary && m >= 1 && counted[m - 1] && plan[m].cmp_word != 7'd0 &&
+                plan[m - 1].cmp_word != 7'd0 && plan[m].cmp_word[0] == plan[m - 1].cmp_word[0];
       read = m >= 0 && plan[m].cnt_req;
-      if (seen[e].cnt_busy !== busy_expected[e])
+      if (!busy_open[e] && seen[e].cnt_busy !== busy_expected[e])
         fail($sformatf("cnt_busy is %b at edge %0d, expected %b", seen[e].cnt_busy, e, busy_expected[e]));
       if (seen[e].sum_valid !== summary)
         fail($sformatf("sum_valid is %b at edge %0d, expected %b", seen[e].sum_valid, e, summary));
@@ -284,16 +303,128 @@
                      seen[e].cnt_rdata, expected));
   endfunction
 
-  // every counter of words 0 to 3, read one at a time
-  task automatic read_all();
+  // every counter of words 0 to 3, or more, read one at a time
+  task automatic read_all(int words = 4);
     new_plan();
-    for (int w = 0; w < 4; w++)
+    for (int w = 0; w < words; w++)
       for (int s = 0; s < 32; s++)
         add_read(4 * (32 * w + s), w, s);
     play();
     check_plan();
   endtask
 
+  // word 0 keeps its own register, and busy still falls at edge m+5
+  task automatic unload_rules();
+    int m;
+    int lengths [$];
+    int words [$];
+
+    // word 0 alone, twice, and a read as soon as busy is low
+    phase = "word 0 alone";
+    new_plan();
+    m = ROUND_TRIP + 1;
+    add_slot(m, 1'b1, 1'b1, 1'b1, 0, random_fails(30));
+    add_slot(m + 9, 1'b1, 1'b1, 1'b1, 0, random_fails(30));
+    add_read(m + 14, 0, $urandom_range(31));
+    add_slot(m + 20, 1'b1, 1'b1, 1'b0, 0, '0);
+    hold_armed(m + 2, m + 12);
+    play();
+    check_plan();
+    read_all(1);
+
+    // gapless one-word unloads, each increment taken from the one before
+    phase = "one-word unloads";
+    new_plan();
+    m = ROUND_TRIP + 1;
+    for (int i = 0; i < 12; i++)
+      add_slot(m + i, 1'b1, 1'b1, 1'b1, 0, random_fails(60) | 128'h1);
+    m += 12;
+    add_read(m + 4, 0, 0);
+    add_read(m + 5, 0, 1);
+    play();
+    check_plan();
+    read_all(1);
+
+    // gapless odd unloads of 3 and 5 words, some one-word ones between
+    phase = "odd unloads";
+    new_plan();
+    m = ROUND_TRIP + 1;
+    lengths = '{3, 3, 3, 1, 5, 5, 1, 1, 3, 5, 2, 3};
+    foreach (lengths[i]) begin
+      for (int w = 0; w < lengths[i]; w++)
+        add_slot(m + w, 1'b1, 1'b1, 1'b1, w, random_fails(30));
+      m += lengths[i];
+    end
+    add_read(m + 4, 2, $urandom_range(31));
+    add_read(m + 5, 1, $urandom_range(31));
+    add_read(m + 6, 4, $urandom_range(31));
+    play();
+    check_plan();
+    read_all(5);
+
+    // out of order without a flag: same-parity words one slot apart, and a word again two
+    // slots later, so that the read takes the pending update
+    phase = "unflagged out of order";
+    new_plan();
+    m = ROUND_TRIP + 1;
+    words = '{2, 1, 2, -1, 4, -1, 4, 3, -1, 3, 0, 2, 3, -1, 5, 0, 0, 2, 1, -1};
+    foreach (words[i]) begin
+      if (words[i] >= 0)
+        add_slot(m, 1'b1, 1'b1, 1'b1, words[i], random_fails(40));
+      m++;
+    end
+    add_slot(m, 1'b1, 1'b1, 1'b1, 3, random_fails(40));
+    add_slot(m + 1, 1'b1, 1'b1, 1'b0, 5, '0);
+    add_slot(m + 2, 1'b1, 1'b1, 1'b1, 5, random_fails(40));
+    m += 3;
+    hold_armed(ROUND_TRIP - 1, m);
+    add_read(m + 5, 2, $urandom_range(31));
+    add_read(m + 6, 4, $urandom_range(31));
+    play();
+    check_plan();
+    read_all(6);
+
+    // broken order: pairs of nonzero words of one parity in consecutive compared slots, and
+    // neighbours that must not flag
+    phase = "broken order";
+    new_plan();
+    m = ROUND_TRIP + 1;
+    add_slot(m, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
+    add_slot(m + 1, 1'b1, 1'b1, 1'b1, 3, random_fails(20));
+    add_slot(m + 10, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
+    add_slot(m + 11, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
+    add_slot(m + 20, 1'b1, 1'b1, 1'b1, 127, random_fails(20));
+    add_slot(m + 21, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
+    add_slot(m + 30, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
+    add_slot(m + 31, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
+    add_slot(m + 40, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
+    add_slot(m + 41, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
+    add_slot(m + 50, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
+    add_slot(m + 51, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
+    add_slot(m + 60, 1'b1, 1'b1, 1'b1, 3, random_fails(20));
+    add_slot(m + 62, 1'b1, 1'b1, 1'b1, 5, random_fails(20));
+    add_slot(m + 70, 1'b1, 1'b1, 1'b1, 3, random_fails(20));
+    add_slot(m + 71, 1'b1, 1'b1, 1'b0, 5, '0);
+    add_slot(m + 72, 1'b1, 1'b1, 1'b1, 5, random_fails(20));
+    add_slot(m + 80, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
+    add_slot(m + 81, 1'b0, 1'b1, 1'b1, 3, random_fails(20));
+    add_slot(m + 82, 1'b1, 1'b1, 1'b1, 5, random_fails(20));
+    add_slot(m + 90, 1'b0, 1'b1, 1'b1, 4, random_fails(20));
+    add_slot(m + 91, 1'b1, 1'b1, 1'b1, 6, random_fails(20));
+
+    // three in a row: the port table does not say when the last write lands, so busy is
+    // left open there
+    add_slot(m + 100, 1'b1, 1'b1, 1'b1, 4, random_fails(20));
+    add_slot(m + 101, 1'b1, 1'b1, 1'b1, 6, random_fails(20));
+    add_slot(m + 102, 1'b1, 1'b1, 1'b1, 8, random_fails(20));
+    open_busy(m + 104, m + 112);
+    hold_armed(m - 2, m + 110);
+    add_clear(m + 120);
+    play();
+    check_plan();
+    read_all(5);
+  endtask
+
   task automatic reset_part();
     rst_n = 1'b0;
     repeat (6)
@@ -350,9 +481,9 @@
     check_plan();
     read_all();
 
-    // an odd unload straight into the next breaks the bank rule, and a clear after it
-    // leaves every counter at zero
-    phase = "overrun";
+    // an odd unload straight into a two-word one, and a clear after it leaves every counter
+    // at zero
+    phase = "odd into two-word";
     new_plan();
     m = ROUND_TRIP + 1;
     for (int w = 0; w < 3; w++)
@@ -363,6 +494,8 @@
     play();
     check_plan();
     read_all();
+
+    unload_rules();
     $display("partition ports: %0d errors", errors);
     finished = 1'b1;
   endtask
diff -ruN pa/tb/cmp_tb.sv pb/tb/cmp_tb.sv
--- a/tb/cmp_tb.sv	2026-12-26 08:23:54.235054235 +0000
+++ b/tb/cmp_tb.sv	2026-12-26 08:23:54.239474844 +0000
@@ -167,12 +167,23 @@
 
   initial begin
     string test;
+    string tests [$];
+    bit    part_full;
     int    seed;
     int    watchdog_cycles;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    tests.push_back(test);
+
+    // +then=NAME runs a second test after the first, from a fresh reset
+    if ($value$plusargs("then=%s", test))
+      tests.push_back(test);
+    part_full = 1'b0;
+    foreach (tests[i])
+      if (tests[i] == "counters")
+        part_full = 1'b1;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
@@ -180,7 +191,7 @@
     pins.rst_axi_n = 1'b0;
     pins.monitor_enable = 1'b0;
     bench = new(pins, period_ns);
-    watchdog_cycles = 200000;
+    watchdog_cycles = 200000 * tests.size();
     fork
       run_clocks();
       bench.player.drive();
@@ -193,9 +204,10 @@
     join_none
     $display("seed %0d", seed);
     fork
-      u_part_check.run(period_ns, test == "counters");
+      u_part_check.run(period_ns, part_full);
     join_none
-    bench.run(test);
+    foreach (tests[i])
+      bench.run(tests[i]);
     wait (u_part_check.finished);
     finish_run();
   end
