The third mend of releases 5.0 and 3.0 to the sample side's symbol
boundaries: a symbol that waits when a pause of the stream ends an open
counted symbol opens instead of being dropped. Applied after the second
mend.

diff -ruN a/rtl/bcc_symbol_ctrl.sv b/rtl/bcc_symbol_ctrl.sv
--- a/rtl/bcc_symbol_ctrl.sv
+++ b/rtl/bcc_symbol_ctrl.sv
@@ -103,6 +103,7 @@
     logic        restart;
     logic        restart_ended;
     logic        cut_short;
+    logic        pause_ended;
     logic        waiting_valid;
 
     assign word_type   = symbol_word[1:0];
@@ -181,14 +182,17 @@
     assign beyond_window = (open_remaining > 13'd5) | ((open_remaining == 13'd5) & ~open_pop);
 
     // A FIFO restart, or IDLE_LIMIT cycles without a vector at the FIFO
-    // output, ends an open counted symbol and drops a waiting one, so that
-    // the next delayed strobe finds no symbol open. The counted symbol misses
-    // its own vectors, so it counts an error. After a restart the count is
-    // short by the vectors that the FIFO lost, so the first pause of
-    // FIRST_IDLE cycles once the stream has resumed ends the burst as well.
+    // output, ends an open counted symbol, which misses its own vectors and
+    // counts an error. After a restart the count is short by the vectors that
+    // the FIFO lost, so the first pause of FIRST_IDLE cycles once the stream
+    // has resumed ends the burst as well. A restart drops a waiting symbol,
+    // so that the next delayed strobe finds no symbol open. At the end of a
+    // pause a waiting symbol opens, as after a last vector, since the vectors
+    // after the pause are its own.
     assign restart       = fifo_held & ~fifo_held_before;
     assign restart_ended = count_unsure & restart_resumed & stream_paused & ~vector_valid;
     assign cut_short     = counted_open & (restart | stream_idle | restart_ended);
+    assign pause_ended   = cut_short & ~restart;
 
     assign waiting_valid = next_valid & ~cut_short;
 
@@ -201,7 +205,7 @@
     assign strobe_error    = delayed_strobe & counted_open & ~cut_short & beyond_window;
     assign hold_timeout    = hold_active & ~delayed_strobe & (hold_count == 3'd7);
 
-    assign open_new = strobe_open_now | (last_vector & next_valid);
+    assign open_new = strobe_open_now | ((last_vector | pause_ended) & next_valid);
 
     // An uncounted downlink or guard symbol that opens
     assign new_type       = strobe_open_now ? word_type : next_type;
