diff -ruN a/rtl/part/cmp_counter.sv b/rtl/part/cmp_counter.sv
--- a/rtl/part/cmp_counter.sv	2026-12-26 07:34:23.204555135 +0000
+++ b/rtl/part/cmp_counter.sv	2026-12-26 07:34:23.210105619 +0000
@@ -38,6 +38,14 @@
   logic [4:0]                   access_slice_q;
   logic                         update_clk;
   logic                         access_clk;
+  logic                         zero_read;
+  logic                         zero_access;
+  logic                         zero_update;
+  logic                         zero_load;
+  logic                         zero_clk;
+  logic                         select_zero;
+  logic [127:0][WIDTH-1:0]      zero_count;
+  logic [127:0][WIDTH-1:0]      held_count;
 
   // clear sequence
   assign clearing = clear_start | clear_run;
@@ -52,6 +60,11 @@
     end
   end
 
+  // word 0 is kept in its own register and takes no bank access
+  assign zero_read = read_valid & (read_word == 7'd0);
+  assign zero_access = access_valid & (access_addr[11:5] == 7'd0);
+  assign zero_update = update_valid & (update_word == 7'd0);
+
   // forwarding of a pending update
   assign forward = (update_valid & (update_word == read_word))
                  | (writeback_valid[read_word[0]] & (writeback_addr[read_word[0]] == read_word[6:1]));
@@ -76,10 +89,10 @@
     logic [5:0]              writeback_addr_q;
     logic [127:0][WIDTH-1:0] writeback_count_q;
 
-    assign read_bank = read_valid & (read_word[0] == 1'(b));
-    assign access_bank = access_valid & (access_addr[5] == 1'(b));
+    assign read_bank = read_valid & (read_word[0] == 1'(b)) & ~zero_read;
+    assign access_bank = access_valid & (access_addr[5] == 1'(b)) & ~zero_access;
     assign port_busy = read_bank | access_bank | clearing;
-    assign update_bank = update_valid & (update_word[0] == 1'(b));
+    assign update_bank = update_valid & (update_word[0] == 1'(b)) & ~zero_update;
 
     // a busy port holds the write-back register, and the update register
     // moves in when it is free or being written, or is dropped otherwise
@@ -163,11 +176,41 @@
     end
   end
 
+  // word-0 register
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      select_zero <= 1'b0;
+    end else begin
+      select_zero <= zero_read | zero_access;
+    end
+  end
+
+  assign zero_load = clear_start | (fail_valid & (fail_word == 7'd0));
+
+  cmp_clock_gate u_zero_gate (
+    .clk       (clk),
+    .enable    (zero_load),
+    .test_en   (scan_en),
+    .gated_clk (zero_clk)
+  );
+
+  always_ff @(posedge zero_clk) begin
+    if (clear_start) begin
+      zero_count <= '0;
+    end else begin
+      zero_count <= next_count;
+    end
+  end
+
+  // The word-0 register shares the even bank's held source, so that the
+  // memory's read data passes no wider multiplexer than before.
+  assign held_count = select_zero ? zero_count : writeback_count[0];
+
   // saturating increment
   for (genvar k = 0; k < 128; k++) begin : g_increment
     assign source_count[k] = (ram_read[0][8*k +: WIDTH] & {WIDTH{select_memory[0]}})
                            | (ram_read[1][8*k +: WIDTH] & {WIDTH{select_memory[1]}})
-                           | (writeback_count[0][k] & {WIDTH{select_writeback[0]}})
+                           | (held_count[k] & {WIDTH{select_writeback[0] | select_zero}})
                            | (writeback_count[1][k] & {WIDTH{select_writeback[1]}});
 
     assign next_count[k] = (fail[k] & ~(&source_count[k])) ? source_count[k] + WIDTH'(1) : source_count[k];
diff -ruN a/rtl/part/cmp_part.sv b/rtl/part/cmp_part.sv
--- a/rtl/part/cmp_part.sv	2026-12-26 07:34:23.204618954 +0000
+++ b/rtl/part/cmp_part.sv	2026-12-26 07:34:23.210171262 +0000
@@ -120,7 +120,7 @@
     end else begin
       compare_q <= compare;
       misaligned_q <= misaligned;
-      overrun_q <= compare & compare_q & (cmp_word_q[0] == word_q[0]);
+      overrun_q <= compare & compare_q & (cmp_word_q[0] == word_q[0]) & (cmp_word_q != 7'd0) & (word_q != 7'd0);
     end
   end
 
