Release 1.1 of bcc: COUNTER_CLEAR at 0x0044 and ID 0x0BCC0002 (Interface
Specification, sections 7.4 and 10), on the RTL, reference model and
testbench of release 1.0. make applies it to a copy in build/eco/source
(make eco-source); rtl/, model/ and tb/ stay as release 1.0.

--- a/model/bcc_model.sv
+++ b/model/bcc_model.sv
@@ -13,7 +13,8 @@
     typedef logic [7:0][31:0]  weights_t;
     typedef logic [3:0][7:0]   beams_t;
 
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0001;
+    // Release 1.1 added COUNTER_CLEAR
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0002;
 
     localparam logic [15:0] ADDR_ID             = 16'h0000;
     localparam logic [15:0] ADDR_SCHED_LEN      = 16'h0004;
@@ -32,6 +33,7 @@
     localparam logic [15:0] ADDR_STROBES_IGN    = 16'h0038;
     localparam logic [15:0] ADDR_SEARCH_IGN     = 16'h003C;
     localparam logic [15:0] ADDR_BOUNDARY_ERR   = 16'h0040;
+    localparam logic [15:0] ADDR_COUNTER_CLEAR  = 16'h0044;
     localparam logic [15:0] ADDR_WEIGHT_STAGE   = 16'h0100;
     localparam logic [15:0] ADDR_WEIGHT_ACTIVE  = 16'h0140;
     localparam logic [15:0] ADDR_SCHEDULE       = 16'h1000;
@@ -446,8 +448,10 @@
         logic [15:0]  ser_last;
         logic [15:0]  ser_sticky;
 
-        // Counters, marked unknown where a test can't predict them
+        // Counters, marked unknown where a test can't predict them. FIFO_DROPS
+        // reads the adc_clk count less the value kept at the last clear.
         int           fifo_drops;
+        int           drops_kept;
         int           fifo_discards;
         int           strobes_ignored;
         int           search_ignored;
@@ -485,6 +489,7 @@
                 end
             end
             fifo_drops  = 0;
+            drops_kept  = 0;
             drops_known = 1;
             ser_last    = '0;
             reset_core();
@@ -512,6 +517,7 @@
             for (int k = 0; k < 3; k++)
                 code_stage[k] = '0;
             ser_sticky      = ser_last;
+            drops_kept      = 0;
             fifo_discards   = 0;
             strobes_ignored = 0;
             search_ignored  = 0;
@@ -532,6 +538,7 @@
 
         function void reset_adc();
             fifo_drops  = 0;
+            drops_kept  = 0;
             drops_known = 0;
         endfunction
 
@@ -570,6 +577,36 @@
             return schedule[peek_address(n)];
         endfunction
 
+        function int drops_reading();
+            return int'(16'(fifo_drops - drops_kept));
+        endfunction
+
+        // FIFO_DROPS as read by the bench where the drops can't be predicted
+        function void take_drops(int reading);
+            fifo_drops  = drops_kept + reading;
+            drops_known = 1;
+        endfunction
+
+        // A cleared counter restarts from a known 0
+        function void clear_counters(logic [4:0] select);
+            if (select[0]) begin
+                drops_kept  = fifo_drops;
+                drops_known = 1;
+            end
+            if (select[1]) begin
+                fifo_discards  = 0;
+                discards_known = 1;
+            end
+            if (select[2])
+                strobes_ignored = 0;
+            if (select[3])
+                search_ignored = 0;
+            if (select[4]) begin
+                boundary_errors = 0;
+                boundary_known  = 1;
+            end
+        endfunction
+
         function bit search_busy();
             return search_state == SEARCH_WAITING || search_state == SEARCH_RUNNING;
         endfunction
@@ -714,7 +751,7 @@
         function bit mapped(logic [15:0] address);
             logic [15:0] a;
             a = {address[15:2], 2'b00};
-            if (a <= ADDR_BOUNDARY_ERR)
+            if (a <= ADDR_COUNTER_CLEAR)
                 return 1;
             if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20)
                 return 1;
@@ -774,6 +811,7 @@
                 end
                 ADDR_WEIGHT_COMMIT: pending = staged;
                 ADDR_SER_STICKY:    ser_sticky = ser_last;
+                ADDR_COUNTER_CLEAR: clear_counters(data[4:0]);
                 default: begin
                     if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20) begin
                         staged[(a - ADDR_WEIGHT_STAGE) >> 2] = data;
@@ -843,7 +881,7 @@
                 ADDR_SER_STATUS:    r.data = {16'b0, ser_last};
                 ADDR_SER_STICKY:    r.data = {16'b0, ser_sticky};
                 ADDR_FIFO_DROPS: begin
-                    r.data = {16'b0, fifo_drops[15:0]};
+                    r.data = 32'(drops_reading());
                     if (!drops_known)
                         r.mask = 32'hFFFF_0000;
                 end
@@ -859,6 +897,7 @@
                     if (!boundary_known)
                         r.mask = 32'hFFFF_0000;
                 end
+                ADDR_COUNTER_CLEAR: r.data = '0;
                 default: begin
                     if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20) begin
                         r.data = staged[(a - ADDR_WEIGHT_STAGE) >> 2];
--- a/rtl/bcc.sv
+++ b/rtl/bcc.sv
@@ -105,7 +105,8 @@
     logic         vector_valid;
     logic [127:0] vector_data;
     logic         pop;
-    logic [15:0]  drop_count;
+    logic [15:0]  fifo_drops;
+    logic [4:0]   counter_clear;
 
     bcc_sample_fifo u_sample_fifo (
         .adc_clk      (adc_clk),
@@ -118,7 +119,8 @@
         .vector_valid (vector_valid),
         .vector_data  (vector_data),
         .pop          (pop),
-        .drop_count   (drop_count)
+        .drop_clear   (counter_clear[0]),
+        .fifo_drops   (fifo_drops)
     );
 
     logic         strobe_accepted;
@@ -144,32 +146,34 @@
     logic [15:0]  boundary_errors;
 
     bcc_symbol_ctrl u_symbol_ctrl (
-        .core_clk          (core_clk),
-        .reset_core        (reset_core),
-        .strobe_accepted   (strobe_accepted),
-        .symbol_start      (symbol_start),
-        .symbol_word       (symbol_word),
-        .sample_delay      (sample_delay),
-        .vector_valid      (vector_valid),
-        .vector_data       (vector_data),
-        .pop               (pop),
-        .comb_valid        (comb_valid),
-        .comb_data         (comb_data),
-        .comb_first        (comb_first),
-        .comb_ready        (comb_ready),
-        .enabled_comb      (enabled_comb),
-        .need_comb_symbols (need_comb_symbols),
-        .meas_valid        (meas_valid),
-        .meas_data         (meas_data),
-        .sweep_open        (sweep_open),
-        .sweep_beam        (sweep_beam),
-        .sweep_close       (sweep_close),
-        .enabled_meas      (enabled_meas),
-        .need_meas_symbols (need_meas_symbols),
-        .delayed_strobe    (delayed_strobe),
-        .symbol_opening    (symbol_opening),
-        .discard_count     (discard_count),
-        .boundary_errors   (boundary_errors)
+        .core_clk              (core_clk),
+        .reset_core            (reset_core),
+        .strobe_accepted       (strobe_accepted),
+        .symbol_start          (symbol_start),
+        .symbol_word           (symbol_word),
+        .sample_delay          (sample_delay),
+        .vector_valid          (vector_valid),
+        .vector_data           (vector_data),
+        .pop                   (pop),
+        .comb_valid            (comb_valid),
+        .comb_data             (comb_data),
+        .comb_first            (comb_first),
+        .comb_ready            (comb_ready),
+        .enabled_comb          (enabled_comb),
+        .need_comb_symbols     (need_comb_symbols),
+        .meas_valid            (meas_valid),
+        .meas_data             (meas_data),
+        .sweep_open            (sweep_open),
+        .sweep_beam            (sweep_beam),
+        .sweep_close           (sweep_close),
+        .enabled_meas          (enabled_meas),
+        .need_meas_symbols     (need_meas_symbols),
+        .delayed_strobe        (delayed_strobe),
+        .symbol_opening        (symbol_opening),
+        .discard_count         (discard_count),
+        .boundary_errors       (boundary_errors),
+        .discard_count_clear   (counter_clear[1]),
+        .boundary_errors_clear (counter_clear[4])
     );
 
     logic [255:0] weights_active;
@@ -281,7 +285,8 @@
         .winner_waiting      (winner_waiting),
         .status              (search_status),
         .search_cycles       (search_cycles),
-        .ignored_count       (search_ignored)
+        .ignored_count       (search_ignored),
+        .ignored_count_clear (counter_clear[3])
     );
 
     // =========================================================================
@@ -309,42 +314,43 @@
     logic [127:0] table_read_data;
 
     bcc_sequencer u_sequencer (
-        .core_clk          (core_clk),
-        .clk_seq           (clk_seq),
-        .reset_core        (reset_core),
-        .scan_en           (scan_en),
-        .enabled_seq       (enabled_seq),
-        .need_seq          (need_seq),
-        .sym_strobe        (sym_strobe),
-        .cw_valid          (cw_valid),
-        .cw_data           (cw_data),
-        .ser_status        (ser_status),
-        .ser_status_last   (ser_status_last),
-        .ser_status_sticky (ser_status_sticky),
-        .ser_sticky_clear  (ser_sticky_clear),
-        .sched_len         (sched_len),
-        .sym_count_load    (sym_count_load),
-        .sym_count_value   (sym_count_value),
-        .sym_count_next    (sym_count_next),
-        .sym_count_pending (sym_count_pending),
-        .beams_write       (beams_write),
-        .beams_value       (beams_value),
-        .winner_install    (winner_install),
-        .winner_beam_a     (winner_beam_a),
-        .winner_beam_b     (winner_beam_b),
-        .installed_beams   (installed_beams),
-        .strobe_accepted   (strobe_accepted),
-        .strobe_window     (strobe_window),
-        .symbol_start      (symbol_start),
-        .symbol_word       (symbol_word),
-        .strobes_ignored   (strobes_ignored),
-        .table_request     (table_request),
-        .table_write       (table_write),
-        .table_macro       (table_macro),
-        .table_address     (table_address),
-        .table_write_data  (table_write_data),
-        .table_grant       (table_grant),
-        .table_read_data   (table_read_data)
+        .core_clk              (core_clk),
+        .clk_seq               (clk_seq),
+        .reset_core            (reset_core),
+        .scan_en               (scan_en),
+        .enabled_seq           (enabled_seq),
+        .need_seq              (need_seq),
+        .sym_strobe            (sym_strobe),
+        .cw_valid              (cw_valid),
+        .cw_data               (cw_data),
+        .ser_status            (ser_status),
+        .ser_status_last       (ser_status_last),
+        .ser_status_sticky     (ser_status_sticky),
+        .ser_sticky_clear      (ser_sticky_clear),
+        .sched_len             (sched_len),
+        .sym_count_load        (sym_count_load),
+        .sym_count_value       (sym_count_value),
+        .sym_count_next        (sym_count_next),
+        .sym_count_pending     (sym_count_pending),
+        .beams_write           (beams_write),
+        .beams_value           (beams_value),
+        .winner_install        (winner_install),
+        .winner_beam_a         (winner_beam_a),
+        .winner_beam_b         (winner_beam_b),
+        .installed_beams       (installed_beams),
+        .strobe_accepted       (strobe_accepted),
+        .strobe_window         (strobe_window),
+        .symbol_start          (symbol_start),
+        .symbol_word           (symbol_word),
+        .strobes_ignored       (strobes_ignored),
+        .strobes_ignored_clear (counter_clear[2]),
+        .table_request         (table_request),
+        .table_write           (table_write),
+        .table_macro           (table_macro),
+        .table_address         (table_address),
+        .table_write_data      (table_write_data),
+        .table_grant           (table_grant),
+        .table_read_data       (table_read_data)
     );
 
     // =========================================================================
@@ -382,6 +388,7 @@
         .search_request    (search_request),
         .clear_swept       (table_clear_swept),
         .ser_sticky_clear  (ser_sticky_clear),
+        .counter_clear     (counter_clear),
         .weights_active    (weights_active),
         .sym_count_next    (sym_count_next),
         .sym_count_pending (sym_count_pending),
@@ -390,7 +397,7 @@
         .search_cycles     (search_cycles),
         .ser_status_last   (ser_status_last),
         .ser_status_sticky (ser_status_sticky),
-        .drop_count        (drop_count),
+        .fifo_drops        (fifo_drops),
         .discard_count     (discard_count),
         .strobes_ignored   (strobes_ignored),
         .search_ignored    (search_ignored),
--- a/rtl/bcc_sample_fifo.sv
+++ b/rtl/bcc_sample_fifo.sv
@@ -13,7 +13,8 @@
     output logic         vector_valid,
     output logic [127:0] vector_data,
     input  logic         pop,
-    output logic [15:0]  drop_count
+    input  logic         drop_clear,
+    output logic [15:0]  fifo_drops
 );
 
     logic [127:0] storage [8];
@@ -44,6 +45,11 @@
     logic         write_acknowledge_at_read;
     logic         read_hold;
     logic [15:0]  drop_gray_at_read;
+    logic [15:0]  drop_count;
+    logic [15:0]  drop_count_next;
+    logic         drop_step;
+    logic [15:0]  drops_since_clear;
+    logic         drop_clear_waiting;
 
     // =========================================================================
     // Write side, adc_clk
@@ -177,14 +183,50 @@
     end
 
     // Drop count in binary
+    always_comb begin
+        for (int i = 0; i < 16; i++) begin
+            drop_count_next[i] = ^(drop_gray_at_read >> i);
+        end
+    end
+
     always_ff @(posedge core_clk) begin
         if (reset_core) begin
             drop_count <= '0;
         end else begin
-            for (int i = 0; i < 16; i++) begin
-                drop_count[i] <= ^(drop_gray_at_read >> i);
+            drop_count <= drop_count_next;
+        end
+    end
+
+    // Drops since the last clear, which is the copy less its value at the
+    // clear. The adc_clk count moves at most once in two core cycles, so out
+    // of the hold the copy steps by one at most and the difference is kept as
+    // a count, off the read path. In the hold the count follows the copy, or
+    // the last step of the copy where a clear waits for the hold to end.
+    // The step is found on the Gray code, which is a few gates deep, rather
+    // than on the binary conversion of the synchronized count.
+    assign drop_step = |(drop_gray_at_read ^ (drop_count ^ (drop_count >> 1)));
+
+    always_ff @(posedge core_clk) begin
+        if (reset_core) begin
+            drops_since_clear  <= '0;
+            drop_clear_waiting <= 1'b0;
+        end else if (read_hold) begin
+            drop_clear_waiting <= drop_clear | drop_clear_waiting;
+            if (drop_clear | drop_clear_waiting) begin
+                drops_since_clear <= {15'd0, drop_step};
+            end else begin
+                drops_since_clear <= drop_count_next;
+            end
+        end else begin
+            drop_clear_waiting <= 1'b0;
+            if (drop_clear) begin
+                drops_since_clear <= {15'd0, drop_step};
+            end else begin
+                drops_since_clear <= drops_since_clear + {15'd0, drop_step};
             end
         end
     end
 
+    assign fifo_drops = read_hold ? '0 : drops_since_clear;
+
 endmodule
--- a/rtl/bcc_search.sv
+++ b/rtl/bcc_search.sv
@@ -33,7 +33,8 @@
     output logic         winner_waiting,
     output logic [31:0]  status,
     output logic [15:0]  search_cycles,
-    output logic [15:0]  ignored_count
+    output logic [15:0]  ignored_count,
+    input  logic         ignored_count_clear
 );
 
     typedef enum logic [3:0] {
@@ -110,7 +111,11 @@
             end else if (request_write & ~busy) begin
                 request_waiting <= 1'b1;
             end
-            ignored_count <= ignored_count + 16'(ignore_request) + 16'(ignore_late) + 16'(ignore_bit);
+            if (ignored_count_clear) begin
+                ignored_count <= 16'(ignore_request) + 16'(ignore_late) + 16'(ignore_bit);
+            end else begin
+                ignored_count <= ignored_count + 16'(ignore_request) + 16'(ignore_late) + 16'(ignore_bit);
+            end
         end
     end
 
--- a/rtl/bcc_sequencer.sv
+++ b/rtl/bcc_sequencer.sv
@@ -32,6 +32,7 @@
     output logic         symbol_start,
     output logic [31:0]  symbol_word,
     output logic [15:0]  strobes_ignored,
+    input  logic         strobes_ignored_clear,
     input  logic         table_request,
     input  logic         table_write,
     input  logic [2:0]   table_macro,
@@ -67,7 +68,11 @@
         end else begin
             stage           <= {stage[4:0], strobe_take};
             strobe_window   <= strobe_take | (|stage);
-            strobes_ignored <= strobes_ignored + {15'd0, sym_strobe & strobe_blocked};
+            if (strobes_ignored_clear) begin
+                strobes_ignored <= {15'd0, sym_strobe & strobe_blocked};
+            end else begin
+                strobes_ignored <= strobes_ignored + {15'd0, sym_strobe & strobe_blocked};
+            end
         end
     end
 
--- a/rtl/bcc_symbol_ctrl.sv
+++ b/rtl/bcc_symbol_ctrl.sv
@@ -28,7 +28,9 @@
     output logic         delayed_strobe,
     output logic         symbol_opening,
     output logic [15:0]  discard_count,
-    output logic [15:0]  boundary_errors
+    output logic [15:0]  boundary_errors,
+    input  logic         discard_count_clear,
+    input  logic         boundary_errors_clear
 );
 
     localparam logic [1:0] TYPE_DATA  = 2'd1;
@@ -255,8 +257,16 @@
             discard_count   <= '0;
             boundary_errors <= '0;
         end else begin
-            discard_count   <= discard_count + {15'd0, discard};
-            boundary_errors <= boundary_errors + {15'd0, replace_error} + {15'd0, strobe_error | strobe_dropped | hold_timeout};
+            if (discard_count_clear) begin
+                discard_count <= {15'd0, discard};
+            end else begin
+                discard_count <= discard_count + {15'd0, discard};
+            end
+            if (boundary_errors_clear) begin
+                boundary_errors <= {15'd0, replace_error} + {15'd0, strobe_error | strobe_dropped | hold_timeout};
+            end else begin
+                boundary_errors <= boundary_errors + {15'd0, replace_error} + {15'd0, strobe_error | strobe_dropped | hold_timeout};
+            end
         end
     end
 
--- a/rtl/bcc_table_access.sv
+++ b/rtl/bcc_table_access.sv
@@ -29,6 +29,7 @@
     output logic         search_request,
     output logic         clear_swept,
     output logic         ser_sticky_clear,
+    output logic [4:0]   counter_clear,
     output logic [255:0] weights_active,
 
     // Status for reads
@@ -39,7 +40,7 @@
     input  logic [15:0]  search_cycles,
     input  logic [15:0]  ser_status_last,
     input  logic [15:0]  ser_status_sticky,
-    input  logic [15:0]  drop_count,
+    input  logic [15:0]  fifo_drops,
     input  logic [15:0]  discard_count,
     input  logic [15:0]  strobes_ignored,
     input  logic [15:0]  search_ignored,
@@ -68,7 +69,7 @@
     input  logic [31:0]  bank_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0001;
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0002;
 
     // Register indices (address bits 7:2)
     localparam int REG_ID              = 0;
@@ -88,7 +89,8 @@
     localparam int REG_STROBES_IGNORED = 14;
     localparam int REG_SEARCH_IGNORED  = 15;
     localparam int REG_BOUNDARY_ERRORS = 16;
-    localparam int REGISTER_COUNT      = 17;
+    localparam int REG_COUNTER_CLEAR   = 17;
+    localparam int REGISTER_COUNT      = 18;
 
     localparam logic [REGISTER_COUNT-1:0] WRITABLE = (1 << REG_SCHED_LEN)
                                                    | (1 << REG_SAMPLE_DELAY)
@@ -97,7 +99,8 @@
                                                    | (1 << REG_BEAMS)
                                                    | (1 << REG_SEARCH_CTRL)
                                                    | (1 << REG_WEIGHT_COMMIT)
-                                                   | (1 << REG_SER_STICKY);
+                                                   | (1 << REG_SER_STICKY)
+                                                   | (1 << REG_COUNTER_CLEAR);
 
     typedef enum logic [1:0] {
         IDLE,
@@ -255,7 +258,7 @@
             6'(REG_SEARCH_CYCLES):   register_value[15:0]  = search_cycles;
             6'(REG_SER_STATUS):      register_value[15:0]  = ser_status_last;
             6'(REG_SER_STICKY):      register_value[15:0]  = ser_status_sticky;
-            6'(REG_FIFO_DROPS):      register_value[15:0]  = drop_count;
+            6'(REG_FIFO_DROPS):      register_value[15:0]  = fifo_drops;
             6'(REG_FIFO_DISCARDS):   register_value[15:0]  = discard_count;
             6'(REG_STROBES_IGNORED): register_value[15:0]  = strobes_ignored;
             6'(REG_SEARCH_IGNORED):  register_value[15:0]  = search_ignored;
@@ -333,12 +336,14 @@
             search_request   <= 1'b0;
             clear_swept      <= 1'b0;
             ser_sticky_clear <= 1'b0;
+            counter_clear    <= '0;
         end else begin
             sym_count_load   <= write_start & register_select[REG_SYM_COUNT];
             beams_write      <= write_start & register_select[REG_BEAMS];
             search_request   <= write_start & register_select[REG_SEARCH_CTRL] & access_write_data[0];
             clear_swept      <= write_start & register_select[REG_SEARCH_CTRL] & access_write_data[1];
             ser_sticky_clear <= write_start & register_select[REG_SER_STICKY];
+            counter_clear    <= {5{write_start & register_select[REG_COUNTER_CLEAR]}} & access_write_data[4:0];
         end
     end
 
--- a/tb/bcc_bench_pkg.sv
+++ b/tb/bcc_bench_pkg.sv
@@ -92,6 +92,7 @@
         logic [1:0]  resp;
         bit          responded;
         longint      accept_edge;
+        longint      valid_edge;
         longint      response_edge;
     } axi_result_t;
 
--- a/tb/bcc_bench_tests.sv
+++ b/tb/bcc_bench_tests.sv
@@ -211,6 +211,11 @@
                 axi_check(ADDR_ENTRY + 16'(64 * beam + 4 * w));
         endtask
 
+        task check_counters();
+            for (logic [15:0] address = ADDR_FIFO_DROPS; address <= ADDR_BOUNDARY_ERR; address += 4)
+                axi_check(address);
+        endtask
+
         task read_counter(logic [15:0] address, output int value);
             logic [31:0] data;
             logic [1:0]  resp;
@@ -350,7 +355,7 @@
             int          ids [$];
             logic [127:0] row;
 
-            unmapped = '{16'h0044, 16'h0048, 16'h00FC, 16'h0120, 16'h013C, 16'h0160,
+            unmapped = '{16'h004C, 16'h0048, 16'h00FC, 16'h0120, 16'h013C, 16'h0160,
                          16'h0FFC, 16'h1400, 16'h2000, 16'h3FFC, 16'hC000, 16'hFFFC};
             read_only = '{ADDR_ID, ADDR_SEARCH_STATUS, ADDR_SEARCH_CYCLES, ADDR_SER_STATUS,
                           ADDR_FIFO_DROPS, ADDR_FIFO_DISCARDS, ADDR_STROBES_IGN, ADDR_SEARCH_IGN,
@@ -360,6 +365,7 @@
             // Reset values
             check_registers();
             axi_check(ADDR_SEARCH_CYCLES);
+            axi_check(ADDR_COUNTER_CLEAR);
 
             // Error responses
             foreach (unmapped[n]) begin
@@ -371,6 +377,8 @@
             axi_write(ADDR_LEAK_WEIGHT, 32'd3, 4'b0001);
             axi_write(ADDR_WEIGHT_STAGE + 8, 32'h1234_5678, 4'b0000);
             axi_write(ADDR_SCHEDULE + 8, 32'h1234_5678, 4'b1000);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'b0111);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'b0001);
             foreach (read_only[n])
                 axi_write(read_only[n], rand32());
             check_registers();
@@ -384,6 +392,8 @@
             axi_check(ADDR_SAMPLE_DELAY + 1);
             axi_check(ADDR_LEAK_WEIGHT + 2);
             axi_check(ADDR_ID + 3);
+            axi_check(ADDR_COUNTER_CLEAR + 1);
+            axi_write(ADDR_COUNTER_CLEAR + 3, 32'hFFFF_FFFF);
             axi_write(ADDR_SCHED_LEN, 32'd0);
             set_sample_delay(0);
             axi_write(ADDR_LEAK_WEIGHT, 32'd16);
@@ -1359,17 +1369,169 @@
                 axi_check(ADDR_SEARCH_STATUS);
             end
             note($sformatf("requests around strobes, accept offsets %p", accept_offset));
+
+            // Counter clears
+            discards_around_clear();
+            clear_each_counter();
+            events_around_clears();
+
+            // Two clears back to back, then all counters at once
             set_sample_delay(0);
             add_word(TYPE_DOWNLINK);
             add_word(TYPE_GUARD);
             load_words();
-            void'(plan_symbol(.gap(100)));
+            id = plan_symbol(.vectors_in(20), .gap(100));
+            plan_extra_strobe(symbols[id].strobe_edge + 4);
             void'(plan_symbol(.gap(100)));
             wait_plan_done();
             wait_cycles(30);
+            check_counters();
+            axi_write(ADDR_COUNTER_CLEAR, 32'h2);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h4);
+            check_counters();
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F);
+            check_counters();
             check_registers();
         endtask
 
+        // A clear of FIFO_DISCARDS in the middle of a downlink symbol's
+        // vectors. Each vector is popped from the core edge after its adc edge
+        // to eight edges later.
+        task discards_around_clear();
+            int          id;
+            int          first;
+            int          value;
+            int          low;
+            int          high;
+            axi_result_t result;
+
+            set_sample_delay(0);
+            add_word(TYPE_DOWNLINK);
+            load_words();
+            id    = plan_symbol(.vectors_in(160), .gap(100));
+            first = symbols[id].first_vec;
+            plan_extra_strobe(symbols[id].strobe_edge + 5);
+            wait_edge(core_edge_after(adc_time(-vector_sent[first + 80])) - 6);
+            axi_transfer(1, ADDR_COUNTER_CLEAR, 32'h2, 4'hF, result);
+            check_write(ADDR_COUNTER_CLEAR, 32'h2, 4'hF, result.resp, result.responded);
+            wait_plan_done();
+            wait_cycles(30);
+            read_counter(ADDR_FIFO_DISCARDS, value);
+            low  = 0;
+            high = 0;
+            for (int n = 0; n < symbols[id].vec_count; n++) begin
+                longint pop;
+                pop = core_edge_after(adc_time(vector_sent[first + n]));
+                if (pop >= result.valid_edge)
+                    low++;
+                if (pop + 8 > result.accept_edge)
+                    high++;
+            end
+            note($sformatf("FIFO_DISCARDS %0d after a clear accepted at edge %0d, BVALID at %0d, bounds %0d to %0d",
+                           value, result.accept_edge, result.valid_edge, low, high));
+            if (value < low || value > high)
+                fail($sformatf("FIFO_DISCARDS %0d after a clear in a burst, outside %0d to %0d", value, low, high));
+            if (low == 0 || high == symbols[id].vec_count)
+                fail("bench: the clear is not inside the burst");
+            model.fifo_discards = value;
+        endtask
+
+        // Each counter alone, with every other one above 0 except FIFO_DROPS
+        task clear_each_counter();
+            check_counters();
+            if (model.fifo_discards == 0 || model.strobes_ignored == 0 ||
+                model.search_ignored == 0 || model.boundary_errors == 0)
+                fail("bench: a counter is 0 before the clears");
+
+            // Partial strobes, no selected bit and bits 31:5 clear nothing
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'b0111);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'b1110);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'b0001);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'b0000);
+            axi_write(ADDR_COUNTER_CLEAR, 32'h0);
+            axi_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFE0);
+            check_counters();
+
+            for (int bit_index = 0; bit_index < 5; bit_index++) begin
+                axi_write(ADDR_COUNTER_CLEAR, (32'h1 << bit_index) | ((bit_index == 1) ? 32'hFFFF_FFE0 : 32'h0));
+                check_counters();
+            end
+            axi_check(ADDR_COUNTER_CLEAR);
+        endtask
+
+        // Strobes that replace a waiting delayed strobe and carry a search bit
+        // while the search waits, each with an ignored strobe two edges later,
+        // and a clear of the three counters swept across them. An event at or
+        // before the write's acceptance is cleared, and one at or after the
+        // rise of BVALID is counted.
+        task events_around_clears();
+            int          ids [$];
+            int          trials;
+            string       names [3];
+            logic [15:0] counters [3];
+            int          lead [3];
+            longint      offsets [3][16];
+            int          outcomes [3][16];
+
+            trials   = 12;
+            names    = '{"STROBES_IGNORED", "SEARCH_IGNORED", "BOUNDARY_ERRORS"};
+            counters = '{ADDR_STROBES_IGN, ADDR_SEARCH_IGN, ADDR_BOUNDARY_ERR};
+            lead     = '{2, 0, 0};
+            set_sample_delay(150);
+            axi_write(ADDR_SEARCH_CTRL, 32'h2);
+            for (int n = 0; n < trials + 2; n++)
+                add_word(TYPE_DOWNLINK, 0, 0, 1);
+            load_words();
+            for (int n = 0; n < trials + 2; n++) begin
+                ids.push_back(plan_symbol(.gap(100), .replace(1)));
+                if (n > 0)
+                    plan_extra_strobe(symbols[ids[n]].strobe_edge + 2);
+            end
+
+            for (int n = 1; n <= trials; n++) begin
+                longint      strobe_edge;
+                axi_result_t result;
+                strobe_edge = symbols[ids[n]].strobe_edge;
+                wait_edge(strobe_edge - 20 + 2 * n);
+                axi_transfer(1, ADDR_COUNTER_CLEAR, 32'h1C, 4'hF, result);
+                check_write(ADDR_COUNTER_CLEAR, 32'h1C, 4'hF, result.resp, result.responded);
+                wait_edge(strobe_edge + 3);
+                for (int c = 0; c < 3; c++) begin
+                    int     value;
+                    longint event_edge;
+                    event_edge = strobe_edge + lead[c];
+                    read_counter(counters[c], value);
+                    offsets[c][n]  = result.accept_edge - event_edge;
+                    outcomes[c][n] = value;
+                    if (value > 1 ||
+                        (value != 0 && event_edge <= result.accept_edge) ||
+                        (value != 1 && event_edge >= result.valid_edge))
+                        fail($sformatf("%s reads %0d after a clear accepted at edge %0d with BVALID at %0d, event at %0d",
+                                       names[c], value, result.accept_edge, result.valid_edge, event_edge));
+                end
+                model.strobes_ignored = outcomes[0][n];
+                model.search_ignored  = outcomes[1][n];
+                model.boundary_errors = outcomes[2][n];
+            end
+            for (int c = 0; c < 3; c++) begin
+                longint offset_list [$];
+                int     outcome_list [$];
+                for (int n = 1; n <= trials; n++) begin
+                    offset_list.push_back(offsets[c][n]);
+                    outcome_list.push_back(outcomes[c][n]);
+                end
+                check_order(names[c], offset_list, outcome_list, 0);
+            end
+
+            // The last strobe is counted in full, and a request while the
+            // search waits for its opening
+            wait_edge(symbols[ids[$]].strobe_edge + 10);
+            axi_write(ADDR_SEARCH_CTRL, 32'h1);
+            check_counters();
+            wait_symbol_open(ids[$]);
+            wait_search_done();
+        endtask
+
         // Outcomes sorted by the offset of the access must change at most once,
         // from 1 to 0 (a write that lands before or after a read) or from 0 to
         // 1 (a read before or after a write)
@@ -1573,6 +1735,16 @@
                 fail($sformatf("%s: %0d vectors unaccounted for", what, lost));
         endfunction
 
+        // Vectors sent from the given core edge on
+        function int sent_from(longint clock_edge);
+            int count;
+            count = 0;
+            for (int v = 0; v < vector_sent.size(); v++)
+                if (vector_sent[v] > 0 && adc_time(vector_sent[v]) >= core_time(clock_edge))
+                    count++;
+            return count;
+        endfunction
+
         task setup_after_reset(int sched_len);
             axi_write(ADDR_SCHED_LEN, 32'(sched_len));
             axi_write(ADDR_BEAMS, 32'h0403_0201);
@@ -1589,6 +1761,9 @@
             longint      rise_edge;
             real         fall_time;
             logic [31:0] old_word;
+            axi_result_t open_clear;
+            axi_result_t late_clear;
+            int          high;
 
             write_rows(0, 7);
             write_schedule(200, 32'h0);
@@ -1642,6 +1817,18 @@
                 read_counter(ADDR_FIFO_DROPS, drops_before);
                 old_word = model.schedule[200];
 
+                // In round 2 FIFO_DROPS keeps its count through a clear of the
+                // other counters and is then cleared alone. No vector comes
+                // near this reset, which must bring back every drop.
+                if (round == 2) begin
+                    model.take_drops(drops_before);
+                    check_counters();
+                    axi_write(ADDR_COUNTER_CLEAR, 32'h1E);
+                    check_counters();
+                    axi_write(ADDR_COUNTER_CLEAR, 32'h1);
+                    check_counters();
+                end
+
                 // The reset, with register traffic and a strobe inside it
                 start_traffic();
                 wait_cycles(12 + 3 * round);
@@ -1671,8 +1858,10 @@
                 if (round != 2)
                     check_conservation($sformatf("core reset %0d", round), ids[1], fall_time,
                                        drops_before, drops_after, discards_after);
-                model.fifo_drops     = drops_after;
-                model.drops_known    = 1;
+                if (drops_after < drops_before || (round == 2 && drops_after != drops_before))
+                    fail($sformatf("FIFO_DROPS %0d after core reset %0d, %0d before it", drops_after,
+                                   round, drops_before));
+                model.take_drops(drops_after);
                 model.fifo_discards  = discards_after;
                 model.discards_known = 1;
                 check_registers();
@@ -1709,8 +1898,40 @@
             id = plan_symbol(.gap(2000));
             wait_symbol_open(id);
             wait_cycles(120);
-            pulse_core_reset(10, 300);
+            read_counter(ADDR_FIFO_DROPS, drops_before);
+            model.take_drops(drops_before);
+
+            // A clear open when the reset falls, and one written during the
+            // reset. The second is taken once the reset ends, and it clears
+            // every drop at the end of the hold.
+            fork
+                begin
+                    wait_cycles(3);
+                    fall_edge = cycle;
+                    pulse_core_reset(10, 300);
+                    rise_edge = cycle - 4;
+                end
+                begin
+                    axi_transfer(1, ADDR_COUNTER_CLEAR, 32'h1F, 4'hF, open_clear);
+                    axi_transfer(1, ADDR_COUNTER_CLEAR, 32'h1, 4'hF, late_clear);
+                end
+            join
+            accesses.delete();
+            accesses.push_back('{1, ADDR_COUNTER_CLEAR, 32'h1F, open_clear});
+            accesses.push_back('{1, ADDR_COUNTER_CLEAR, 32'h1, late_clear});
+            check_core_reset_accesses(fall_edge, rise_edge, 40);
+            if (open_clear.resp !== RESP_SLVERR)
+                fail("bench: the first clear is not open when the core reset falls");
+            check_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, late_clear.resp, late_clear.responded);
             wait_cycles(40);
+            read_counter(ADDR_FIFO_DROPS, drops_after);
+            high = sent_from(late_clear.accept_edge - 3);
+            note($sformatf("clear during a core reset: accepted %0d edges after the release, FIFO_DROPS %0d before the reset and %0d after the hold",
+                           late_clear.accept_edge - rise_edge, drops_before, drops_after));
+            if (drops_after > high)
+                fail($sformatf("FIFO_DROPS %0d after a clear written during a core reset, only %0d vectors sent from three edges before its acceptance",
+                               drops_after, high));
+            model.take_drops(drops_after);
             model.discards_known = 1;
             axi_check(ADDR_SEARCH_STATUS);
             check_registers();
@@ -1815,6 +2036,69 @@
             check_registers();
         endtask
 
+        // FIFO_DROPS read back to back, with the accept edge of each read
+        bit     drops_reads_on;
+        int     drops_reads [$];
+        longint drops_read_edges [$];
+
+        task read_drops_repeatedly();
+            while (drops_reads_on) begin
+                int value;
+                read_counter(ADDR_FIFO_DROPS, value);
+                drops_reads.push_back(value);
+                drops_read_edges.push_back(axi_last_accept);
+            end
+        endtask
+
+        // Vectors of a symbol sent from the given core edge on and never delivered
+        function int missing_from(int id, longint clock_edge);
+            int count;
+            count = 0;
+            for (int n = 0; n < symbols[id].vec_count; n++) begin
+                int v;
+                v = symbols[id].first_vec + n;
+                if (vector_sent[v] > 0 && adc_time(vector_sent[v]) >= core_time(clock_edge) &&
+                    !vector_delivered.exists(v))
+                    count++;
+            end
+            return count;
+        endfunction
+
+        // Across the start of an adc reset FIFO_DROPS reads the count since
+        // the clear, then 0 while the read side is held, then a growing count
+        // since the reset, up to the final one
+        function void check_drops_reads(int since_clear, int final_count, longint fall_edge,
+                                        longint rise_edge);
+            int    stage;
+            int    previous;
+            string line;
+            stage    = 0;
+            previous = 0;
+            line     = "";
+            for (int n = 0; n < drops_reads.size(); n++) begin
+                int value;
+                value = drops_reads[n];
+                line  = {line, $sformatf(" %0d:%0d", drops_read_edges[n] - fall_edge, value)};
+                if (stage == 0 && value == since_clear) begin
+                    stage = 0;
+                end else if (stage < 2 && value == 0) begin
+                    stage = 1;
+                end else if (value >= previous && value <= final_count) begin
+                    stage    = 2;
+                    previous = value;
+                end else if (stage < 3) begin
+                    fail($sformatf("FIFO_DROPS reads %0d at %0d edges from the adc reset, after %0d, out of the order %0d since the clear, 0, then a rising count up to %0d",
+                                   value, drops_read_edges[n] - fall_edge, drops_reads[(n > 0) ? n - 1 : 0],
+                                   since_clear, final_count));
+                    stage = 3;
+                end
+            end
+            note($sformatf("FIFO_DROPS reads by edge from the adc reset:%s", line));
+            if (drops_reads.size() == 0 || drops_read_edges[0] >= fall_edge ||
+                drops_read_edges[$] <= rise_edge + 20)
+                fail("bench: the FIFO_DROPS reads do not span the adc reset");
+        endfunction
+
         task test_reset_adc();
             int ids [$];
             int drops;
@@ -1823,21 +2107,57 @@
             write_rows(0, 7);
             setup_after_reset(30);
             for (int round = 0; round < 3; round++) begin
-                int     phase_ps;
-                longint fall_adc;
-                longint rise_adc;
+                int          phase_ps;
+                longint      fall_adc;
+                longint      rise_adc;
+                longint      fall_edge;
+                longint      rise_edge;
+                int          since_clear;
+                axi_result_t clear;
                 phase_ps = (round == 0) ? 200 : (round == 1) ? 1000 : 1700;
                 add_word(TYPE_DATA);
                 load_words();
                 ids.delete();
                 ids.push_back(plan_symbol(.vectors_in(300), .gap(900)));
+                if (round == 0)
+                    plan_extra_strobe(symbols[ids[0]].strobe_edge + 3);
                 wait_symbol_open(ids[0]);
-                wait_cycles(150 + 20 * round);
+                // FIFO_DROPS read back to back across the start of the reset
+                if (round == 2) begin
+                    since_clear = model.drops_reading();
+                    drops_reads.delete();
+                    drops_read_edges.delete();
+                    drops_reads_on = 1;
+                    wait_cycles(110);
+                    fork
+                        read_drops_repeatedly();
+                    join_none
+                    wait_cycles(80);
+                end else begin
+                    wait_cycles(150 + 20 * round);
+                end
 
-                // Vectors sent near the reset may be lost, and all others arrive in order
-                fall_adc = adc_edge;
-                pulse_adc_reset(5 + round, phase_ps);
-                rise_adc = adc_edge;
+                // Vectors sent near the reset may be lost, and all others arrive
+                // in order. In round 0 a clear of every counter is written while
+                // rst_adc_n is low, and in round 1 one of FIFO_DROPS among the
+                // drops after the release.
+                fall_adc  = adc_edge;
+                fall_edge = cycle;
+                fork
+                    begin
+                        pulse_adc_reset(5 + round, phase_ps);
+                        rise_adc  = adc_edge;
+                        rise_edge = cycle;
+                    end
+                    if (round == 0) begin
+                        wait (pins.rst_adc_n === 1'b0);
+                        wait_cycles(6);
+                        axi_transfer(1, ADDR_COUNTER_CLEAR, 32'h1F, 4'hF, clear);
+                        check_write(ADDR_COUNTER_CLEAR, 32'h1F, 4'hF, clear.resp, clear.responded);
+                        model.drops_known = 0;
+                        axi_check(ADDR_STROBES_IGN);
+                    end
+                join
                 foreach (layer_expected[n]) begin
                     longint planned;
                     planned = vector_sent[layer_expected[n].vec];
@@ -1846,6 +2166,18 @@
                     if (planned >= fall_adc - 12 && planned <= rise_adc + 40)
                         layer_expected[n].loose = 1;
                 end
+                if (round == 1) begin
+                    wait_cycles(10);
+                    axi_transfer(1, ADDR_COUNTER_CLEAR, 32'h1, 4'hF, clear);
+                    check_write(ADDR_COUNTER_CLEAR, 32'h1, 4'hF, clear.resp, clear.responded);
+                    model.drops_known = 0;
+                end
+                if (round == 2) begin
+                    wait_cycles(60);
+                    drops_reads_on = 0;
+                    while (axi_requests.size() > 0 || axi_done != axi_issued)
+                        wait_cycles(1);
+                end
                 wait_plan_done();
                 wait_cycles(100);
                 read_counter(ADDR_FIFO_DROPS, drops);
@@ -1865,15 +2197,35 @@
                     fail($sformatf("FIFO_DROPS %0d after an adc reset, only %0d vectors missing after it",
                                    drops, missing));
 
+                // After a clear it holds at most the drops from the third core
+                // edge before the write's acceptance on
+                if (round < 2) begin
+                    int high;
+                    high = missing_from(ids[0], clear.accept_edge - 3);
+                    note($sformatf("adc reset %0d: clear accepted %0d edges after the reset fell, BVALID %0d edges after, %0d vectors missing from three edges before",
+                                   round, clear.accept_edge - fall_edge, clear.valid_edge - fall_edge, high));
+                    if (drops > high)
+                        fail($sformatf("FIFO_DROPS %0d after a clear around an adc reset, only %0d vectors missing from three edges before its acceptance",
+                                       drops, high));
+                end
+
                 // The write side resumes only once it has seen the acknowledge
                 // fall, which passes two synchronizer stages after its request fell
-                if (drops < 2)
-                    fail($sformatf("FIFO_DROPS %0d after an adc reset, fewer than the handshake drops", drops));
+                if (round == 2) begin
+                    if (drops < 2)
+                        fail($sformatf("FIFO_DROPS %0d after an adc reset, fewer than the handshake drops", drops));
+                    check_drops_reads(since_clear, drops, fall_edge, rise_edge);
+                end
                 if (symbols[ids[0]].delivered < symbols[ids[0]].vec_count - 60)
                     fail("too few vectors delivered around an adc reset");
-                model.fifo_drops  = drops;
-                model.drops_known = 1;
+                model.take_drops(drops);
                 check_registers();
+
+                // A clear once every drop is counted, then a read
+                if (round > 0) begin
+                    axi_write(ADDR_COUNTER_CLEAR, 32'h1);
+                    axi_check(ADDR_FIFO_DROPS);
+                end
             end
 
             // Counted symbols after the resets
--- a/tb/bcc_tb.sv
+++ b/tb/bcc_tb.sv
@@ -247,6 +247,7 @@
             result.resp          = '0;
             result.responded     = 0;
             result.accept_edge   = 0;
+            result.valid_edge    = 0;
             result.response_edge = 0;
 
             // Address phase
@@ -306,6 +307,9 @@
                         fail("response changed while it waited for BREADY or RREADY");
                     result.resp = request.write ? s_axi_bresp : s_axi_rresp;
                     result.data = request.write ? 32'b0 : s_axi_rdata;
+                    // Polled on every cfg_clk edge, so it rose on the last one
+                    if (held == 0)
+                        result.valid_edge = cycle - 1;
                     held++;
                     if (held > ready_delay) begin
                         // Taken on the next edge
