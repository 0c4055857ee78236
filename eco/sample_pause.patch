The second mend of releases 5.0 and 3.0 to the sample side's symbol
boundaries: the first vector after a counted symbol closes waits for a late
delayed strobe whatever the pause before it, and after a FIFO restart the
first pause of the stream ends the burst. Applied after the first mend.

diff -ruN a/rtl/bcc_symbol_ctrl.sv b/rtl/bcc_symbol_ctrl.sv
--- a/rtl/bcc_symbol_ctrl.sv
+++ b/rtl/bcc_symbol_ctrl.sv
@@ -67,9 +67,11 @@
 
     // Sample stream seen at the FIFO output
     logic [7:0]  idle_count;
-    logic        first_waiting;
+    logic        first_armed;
     logic [2:0]  first_age;
     logic        fifo_held_before;
+    logic        count_unsure;
+    logic        restart_resumed;
 
     logic [1:0]  word_type;
     logic [7:0]  word_beam;
@@ -89,12 +91,17 @@
     logic        replace_error;
     logic        hold_timeout;
     logic        open_new;
+    logic [1:0]  new_type;
+    logic [12:0] new_length;
+    logic        open_discarder;
     logic        sweep_ends;
     logic        open_unsent;
     logic        stream_idle;
     logic        stream_paused;
+    logic        open_discards;
     logic        discard_waits;
     logic        restart;
+    logic        restart_ended;
     logic        cut_short;
     logic        waiting_valid;
 
@@ -139,13 +146,16 @@
     assign to_combiner = open_valid & (open_type == TYPE_DATA);
     assign to_measure  = open_valid & (open_type == TYPE_SWEEP);
 
-    // With no symbol open, the first vector after a pause of the stream stays
-    // at the FIFO output for 6 cycles, so that a delayed strobe up to 5 cycles
-    // after it still opens its symbol on it. Later vectors are discarded at
-    // once.
+    // With no symbol open, or an uncounted downlink or guard symbol, the
+    // first vector after a counted symbol's last one, after that downlink or
+    // guard symbol's opening or after a pause of the stream stays at the
+    // FIFO output for 6 cycles, so that a delayed strobe up to 5 cycles after
+    // it still opens its symbol on it, however long the stream paused before
+    // it. Later vectors are discarded at once.
     assign stream_paused = idle_count >= 8'(FIRST_IDLE);
     assign stream_idle   = idle_count == 8'(IDLE_LIMIT);
-    assign discard_waits = ~open_valid & (stream_paused | (first_waiting & (first_age != FIRST_HOLD)));
+    assign open_discards = ~open_valid | (~open_counted & ~to_combiner & ~to_measure);
+    assign discard_waits = open_discards & (first_armed | stream_paused) & (first_age != FIRST_HOLD);
     assign discard       = vector_valid & ~pop_blocked & ~to_combiner & ~to_measure & ~discard_waits;
 
     assign comb_valid = vector_valid & ~pop_blocked & to_combiner & enabled_comb;
@@ -173,9 +183,12 @@
     // A FIFO restart, or IDLE_LIMIT cycles without a vector at the FIFO
     // output, ends an open counted symbol and drops a waiting one, so that
     // the next delayed strobe finds no symbol open. The counted symbol misses
-    // its own vectors, so it counts an error.
-    assign restart    = fifo_held & ~fifo_held_before;
-    assign cut_short  = counted_open & (restart | stream_idle);
+    // its own vectors, so it counts an error. After a restart the count is
+    // short by the vectors that the FIFO lost, so the first pause of
+    // FIRST_IDLE cycles once the stream has resumed ends the burst as well.
+    assign restart       = fifo_held & ~fifo_held_before;
+    assign restart_ended = count_unsure & restart_resumed & stream_paused & ~vector_valid;
+    assign cut_short     = counted_open & (restart | stream_idle | restart_ended);
 
     assign waiting_valid = next_valid & ~cut_short;
 
@@ -190,6 +203,11 @@
 
     assign open_new = strobe_open_now | (last_vector & next_valid);
 
+    // An uncounted downlink or guard symbol that opens
+    assign new_type       = strobe_open_now ? word_type : next_type;
+    assign new_length     = strobe_open_now ? word_length : next_length;
+    assign open_discarder = open_new & (new_length == '0) & (new_type != TYPE_DATA) & (new_type != TYPE_SWEEP);
+
     always_ff @(posedge core_clk) begin
         if (reset_core) begin
             open_valid     <= 1'b0;
@@ -262,9 +280,11 @@
     always_ff @(posedge core_clk) begin
         if (reset_core) begin
             idle_count       <= 8'(IDLE_LIMIT);
-            first_waiting    <= 1'b0;
+            first_armed      <= 1'b0;
             first_age        <= '0;
             fifo_held_before <= 1'b1;
+            count_unsure     <= 1'b0;
+            restart_resumed  <= 1'b0;
         end else begin
             fifo_held_before <= fifo_held;
             if (vector_valid || open_new) begin
@@ -272,14 +292,31 @@
             end else if (!stream_idle) begin
                 idle_count <= idle_count + 8'd1;
             end
+
+            // Cycles that the vector at the FIFO output has waited
             if (pop || !vector_valid) begin
-                first_waiting <= 1'b0;
-            end else if (stream_paused) begin
-                first_waiting <= 1'b1;
-                first_age     <= 3'd1;
-            end else if (first_waiting && first_age != FIRST_HOLD) begin
+                first_age <= '0;
+            end else if (first_age != FIRST_HOLD) begin
                 first_age <= first_age + 3'd1;
             end
+
+            if ((last_vector && !next_valid) || open_discarder) begin
+                first_armed <= 1'b1;
+            end else if (pop) begin
+                first_armed <= 1'b0;
+            end else if (stream_paused) begin
+                first_armed <= 1'b1;
+            end
+
+            // Vector count after a FIFO restart
+            if (restart) begin
+                count_unsure    <= 1'b1;
+                restart_resumed <= 1'b0;
+            end else if (restart_ended) begin
+                count_unsure <= 1'b0;
+            end else if (vector_valid) begin
+                restart_resumed <= 1'b1;
+            end
         end
     end
 
