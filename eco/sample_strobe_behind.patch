The fourth mend of releases 5.0 and 3.0 to the sample side's symbol
boundaries: a delayed strobe at the edge at which a pause opens the waiting
symbol meets that symbol as the open one, so that it waits behind a symbol
of up to four vectors instead of opening its own and dropping it, and a
pause's end and a strobe that closes the symbol opening at it count one
BOUNDARY_ERRORS each. Applied after the third mend.

diff -ruN a/rtl/bcc_symbol_ctrl.sv b/rtl/bcc_symbol_ctrl.sv
--- a/rtl/bcc_symbol_ctrl.sv
+++ b/rtl/bcc_symbol_ctrl.sv
@@ -104,6 +104,9 @@
     logic        restart_ended;
     logic        cut_short;
     logic        pause_ended;
+    logic        pause_opens;
+    logic        strobe_behind;
+    logic        strobe_beyond;
     logic        waiting_valid;
 
     assign word_type   = symbol_word[1:0];
@@ -193,13 +196,21 @@
     assign restart_ended = count_unsure & restart_resumed & stream_paused & ~vector_valid;
     assign cut_short     = counted_open & (restart | stream_idle | restart_ended);
     assign pause_ended   = cut_short & ~restart;
+    assign pause_opens   = pause_ended & next_valid;
 
     assign waiting_valid = next_valid & ~cut_short;
 
+    // A delayed strobe at the edge at which a pause opens the waiting symbol
+    // meets that symbol as the open one, with R its length: it waits behind
+    // it where 0 < R <= 4, and otherwise opens its own symbol at once, which
+    // counts an error where R > 4
+    assign strobe_behind = delayed_strobe & pause_opens & (next_length != '0) & (next_length <= 13'd4);
+    assign strobe_beyond = delayed_strobe & pause_opens & (next_length > 13'd4);
+
     // A delayed strobe that finds a symbol already waiting has no vectors of
     // its own, so it is dropped and the waiting symbol keeps its place
     assign strobe_dropped  = delayed_strobe & waiting_valid;
-    assign strobe_open_now = delayed_strobe & ~waiting_valid
+    assign strobe_open_now = delayed_strobe & ~waiting_valid & ~strobe_behind
                            & (~counted_open | cut_short | last_vector | beyond_window);
     assign strobe_waits    = delayed_strobe & ~waiting_valid & ~strobe_open_now;
     assign strobe_error    = delayed_strobe & counted_open & ~cut_short & beyond_window;
@@ -232,8 +243,13 @@
             if (open_new) begin
                 open_valid  <= 1'b1;
                 open_first  <= 1'b1;
-                next_valid  <= 1'b0;
+                next_valid  <= strobe_behind;
                 hold_active <= 1'b0;
+                if (strobe_behind) begin
+                    next_type   <= word_type;
+                    next_beam   <= word_beam;
+                    next_length <= word_length;
+                end
                 if (strobe_open_now) begin
                     open_type      <= word_type;
                     open_beam      <= word_beam;
@@ -371,12 +387,14 @@
             end else begin
                 discard_count <= discard_count + {15'd0, discard};
             end
+            // A pause's end and a strobe that closes the symbol opening at
+            // it fall at one edge and count one each
             if (boundary_errors_clear) begin
-                boundary_errors <= {15'd0, replace_error}
-                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | cut_short};
+                boundary_errors <= {15'd0, replace_error} + {15'd0, cut_short}
+                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | strobe_beyond};
             end else begin
-                boundary_errors <= boundary_errors + {15'd0, replace_error}
-                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | cut_short};
+                boundary_errors <= boundary_errors + {15'd0, replace_error} + {15'd0, cut_short}
+                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | strobe_beyond};
             end
         end
     end
