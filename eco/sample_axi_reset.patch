The mends of releases 5.0 and 3.0 to the sample side's symbol boundaries,
the AXI slave around resets, the sample FIFO's reset handshake and the core
reset's entry, applied after each release's own patch.

diff -ruN a/rtl/bcc.sv b/rtl/bcc.sv
--- a/rtl/bcc.sv
+++ b/rtl/bcc.sv
@@ -52,6 +52,7 @@
     // =========================================================================
 
     logic reset_core;
+    logic reset_core_sync;
     logic reset_cfg;
     logic reset_adc;
     logic clk_comb;
@@ -71,31 +72,32 @@
     logic need_table;
 
     bcc_clock_ctrl u_clock_ctrl (
-        .core_clk       (core_clk),
-        .cfg_clk        (cfg_clk),
-        .adc_clk        (adc_clk),
-        .rst_core_n     (rst_core_n),
-        .rst_cfg_n      (rst_cfg_n),
-        .rst_adc_n      (rst_adc_n),
-        .scan_en        (scan_en),
-        .need_comb      (need_comb),
-        .need_meas      (need_meas),
-        .need_search    (need_search),
-        .need_seq       (need_seq),
-        .need_table     (need_table),
-        .reset_core     (reset_core),
-        .reset_cfg      (reset_cfg),
-        .reset_adc      (reset_adc),
-        .clk_comb       (clk_comb),
-        .clk_meas       (clk_meas),
-        .clk_search     (clk_search),
-        .clk_seq        (clk_seq),
-        .clk_table      (clk_table),
-        .enabled_comb   (enabled_comb),
-        .enabled_meas   (enabled_meas),
-        .enabled_search (enabled_search),
-        .enabled_seq    (enabled_seq),
-        .enabled_table  (enabled_table)
+        .core_clk        (core_clk),
+        .cfg_clk         (cfg_clk),
+        .adc_clk         (adc_clk),
+        .rst_core_n      (rst_core_n),
+        .rst_cfg_n       (rst_cfg_n),
+        .rst_adc_n       (rst_adc_n),
+        .scan_en         (scan_en),
+        .need_comb       (need_comb),
+        .need_meas       (need_meas),
+        .need_search     (need_search),
+        .need_seq        (need_seq),
+        .need_table      (need_table),
+        .reset_core      (reset_core),
+        .reset_core_sync (reset_core_sync),
+        .reset_cfg       (reset_cfg),
+        .reset_adc       (reset_adc),
+        .clk_comb        (clk_comb),
+        .clk_meas        (clk_meas),
+        .clk_search      (clk_search),
+        .clk_seq         (clk_seq),
+        .clk_table       (clk_table),
+        .enabled_comb    (enabled_comb),
+        .enabled_meas    (enabled_meas),
+        .enabled_search  (enabled_search),
+        .enabled_seq     (enabled_seq),
+        .enabled_table   (enabled_table)
     );
 
     // =========================================================================
@@ -105,6 +107,7 @@
     logic         vector_valid;
     logic [127:0] vector_data;
     logic         pop;
+    logic         fifo_held;
     logic [15:0]  fifo_drops;
     logic [4:0]   counter_clear;
 
@@ -119,6 +122,7 @@
         .vector_valid (vector_valid),
         .vector_data  (vector_data),
         .pop          (pop),
+        .read_held    (fifo_held),
         .drop_clear   (counter_clear[0]),
         .fifo_drops   (fifo_drops)
     );
@@ -154,6 +158,7 @@
         .sample_delay          (sample_delay),
         .vector_valid          (vector_valid),
         .vector_data           (vector_data),
+        .fifo_held             (fifo_held),
         .pop                   (pop),
         .comb_valid            (comb_valid),
         .comb_data             (comb_data),
@@ -182,7 +187,8 @@
         .COMBINER_CMULS (COMBINER_CMULS)
     ) u_combiner (
         .clk_comb     (clk_comb),
-        .reset_core   (reset_core),
+        .reset_core    (reset_core),
+        .reset_outputs (reset_core_sync),
         .scan_en      (scan_en),
         .vector_valid (comb_valid),
         .vector_data  (comb_data),
@@ -319,6 +325,7 @@
         .core_clk              (core_clk),
         .clk_seq               (clk_seq),
         .reset_core            (reset_core),
+        .reset_outputs         (reset_core_sync),
         .scan_en               (scan_en),
         .enabled_seq           (enabled_seq),
         .need_seq              (need_seq),
@@ -431,6 +438,7 @@
         .cfg_clk           (cfg_clk),
         .reset_cfg         (reset_cfg),
         .reset_core        (reset_core),
+        .reset_core_sync   (reset_core_sync),
         .s_axi_awvalid     (s_axi_awvalid),
         .s_axi_awready     (s_axi_awready),
         .s_axi_awaddr      (s_axi_awaddr),
diff -ruN a/rtl/bcc_axi_regs.sv b/rtl/bcc_axi_regs.sv
--- a/rtl/bcc_axi_regs.sv
+++ b/rtl/bcc_axi_regs.sv
@@ -6,6 +6,7 @@
     input  logic        cfg_clk,
     input  logic        reset_cfg,
     input  logic        reset_core,
+    input  logic        reset_core_sync,
 
     // AXI4-Lite slave
     input  logic        s_axi_awvalid,
@@ -39,6 +40,8 @@
     logic        write_ready;
     logic        read_ready;
     logic        request;
+    logic        error_pending;
+    logic        just_accepted;
     logic        write_response;
     logic        read_response;
     logic        slave_error;
@@ -48,20 +51,35 @@
     logic [15:2] address;
     logic [31:0] write_data;
 
+    logic        write_accept;
+    logic        read_accept;
     logic        accepting;
     logic        idle;
     logic        open;
     logic        write_offered;
     logic        partial_strobe;
+    logic        respond;
 
-    assign accepting      = write_ready | read_ready;
-    assign idle           = ~accepting & ~request & ~write_response & ~read_response;
+    // A ready that meets no valid, as when the master drops it in its own
+    // reset, is no transfer
+    assign write_accept   = write_ready & s_axi_awvalid & s_axi_wvalid;
+    assign read_accept    = read_ready & s_axi_arvalid;
+    assign accepting      = write_accept | read_accept;
+    assign idle           = ~write_ready & ~read_ready & ~request & ~error_pending
+                          & ~write_response & ~read_response;
     assign write_offered  = s_axi_awvalid & s_axi_wvalid;
-    assign partial_strobe = write_ready & (s_axi_wstrb != 4'b1111);
+    assign partial_strobe = write_accept & (s_axi_wstrb != 4'b1111);
 
     // The core side may still finish an access taken before a register
-    // clock reset, so a new one waits until access_done has fallen.
-    assign open = idle & ~reset_core & ~access_done;
+    // clock reset, so a new one waits until access_done has fallen. The
+    // synchronizer's view of a core reset comes one core_clk edge before the
+    // core logic enters it, so no ready is high once it has.
+    assign open = idle & ~reset_core_sync & ~access_done;
+
+    // No response rises at the edge after an acceptance. Two edges on, a
+    // register clock reset that was sampled at or after the acceptance has
+    // already cleared the access.
+    assign respond = ~just_accepted & (error_pending | (request & (reset_core | access_done)));
 
     // -------------------------------------------------------------------------
     // Address handshakes
@@ -80,10 +98,10 @@
     // Held through a register clock reset for the core side to finish
     always_ff @(posedge cfg_clk) begin
         if (accepting) begin
-            write   <= write_ready;
-            address <= write_ready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
+            write   <= write_accept;
+            address <= write_accept ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
         end
-        if (write_ready) begin
+        if (write_accept) begin
             write_data <= s_axi_wdata;
         end
     end
@@ -95,33 +113,34 @@
     always_ff @(posedge cfg_clk) begin
         if (reset_cfg) begin
             request        <= 1'b0;
+            error_pending  <= 1'b0;
+            just_accepted  <= 1'b0;
             write_response <= 1'b0;
             read_response  <= 1'b0;
             slave_error    <= 1'b0;
             read_data      <= '0;
-        end else if (accepting) begin
-            if (reset_core | partial_strobe) begin
-                write_response <= write_ready;
-                read_response  <= read_ready;
-                slave_error    <= 1'b1;
-                read_data      <= '0;
-            end else begin
-                request <= 1'b1;
-            end
-        end else if (request) begin
-            if (reset_core | access_done) begin
+        end else begin
+            just_accepted <= accepting;
+            if (accepting) begin
+                if (reset_core | partial_strobe) begin
+                    error_pending <= 1'b1;
+                end else begin
+                    request <= 1'b1;
+                end
+            end else if (respond) begin
                 request        <= 1'b0;
+                error_pending  <= 1'b0;
                 write_response <= write;
                 read_response  <= ~write;
-                slave_error    <= reset_core | access_error;
-                read_data      <= reset_core ? '0 : access_read_data;
-            end
-        end else begin
-            if (s_axi_bready) begin
-                write_response <= 1'b0;
-            end
-            if (s_axi_rready) begin
-                read_response <= 1'b0;
+                slave_error    <= error_pending | reset_core | access_error;
+                read_data      <= (error_pending | reset_core) ? '0 : access_read_data;
+            end else begin
+                if (s_axi_bready) begin
+                    write_response <= 1'b0;
+                end
+                if (s_axi_rready) begin
+                    read_response <= 1'b0;
+                end
             end
         end
     end
diff -ruN a/rtl/bcc_clock_ctrl.sv b/rtl/bcc_clock_ctrl.sv
--- a/rtl/bcc_clock_ctrl.sv
+++ b/rtl/bcc_clock_ctrl.sv
@@ -16,6 +16,7 @@
     input  logic need_seq,
     input  logic need_table,
     output logic reset_core,
+    output logic reset_core_sync,
     output logic reset_cfg,
     output logic reset_adc,
     output logic clk_comb,
@@ -30,6 +31,8 @@
     output logic enabled_table
 );
 
+    logic reset_core_seen;
+
     // =========================================================================
     // Reset synchronizers
     // =========================================================================
@@ -41,9 +44,19 @@
         .clk      (core_clk),
         .reset    (1'b0),
         .async_in (~rst_core_n),
-        .sync_out (reset_core)
+        .sync_out (reset_core_sync)
     );
 
+    // The core logic enters reset one edge after the synchronizer output
+    // rises, and leaves it with that output. The AXI slave sets its readies
+    // one cfg_clk cycle ahead of a handshake, so it needs the earlier view,
+    // and the gates and the port registers take it to keep their timing.
+    always_ff @(posedge core_clk) begin
+        reset_core_seen <= reset_core_sync;
+    end
+
+    assign reset_core = reset_core_sync & reset_core_seen;
+
     bcc_sync #(
         .WIDTH       (1),
         .RESET_VALUE (1'b1)
@@ -70,22 +83,24 @@
 
     // Every gate opens during reset so that gated registers see it
     always_ff @(posedge core_clk) begin
-        enabled_comb   <= reset_core | need_comb;
-        enabled_meas   <= reset_core | need_meas;
-        enabled_search <= reset_core | need_search;
-        enabled_seq    <= reset_core | need_seq;
-        enabled_table  <= reset_core | need_table;
+        enabled_comb   <= reset_core_sync | need_comb;
+        enabled_meas   <= reset_core_sync | need_meas;
+        enabled_search <= reset_core_sync | need_search;
+        enabled_seq    <= reset_core_sync | need_seq;
+        enabled_table  <= reset_core_sync | need_table;
     end
 
     // =========================================================================
     // Regional gates
     // =========================================================================
 
-    // reset_core also opens the gates directly, so that gated registers are
-    // reset at the third core edge after rst_core_n falls, like the rest
+    // The synchronizer output also opens the gates directly, so that the
+    // gated port registers are reset at the third core edge after rst_core_n
+    // falls and the other gated registers one edge later, like the rest
     logic [4:0] gate_enable;
 
-    assign gate_enable = {enabled_comb, enabled_meas, enabled_search, enabled_seq, enabled_table} | {5{reset_core}};
+    assign gate_enable = {enabled_comb, enabled_meas, enabled_search, enabled_seq, enabled_table}
+                       | {5{reset_core_sync}};
 
     bcc_clock_gate u_gate_comb (
         .clk         (core_clk),
diff -ruN a/rtl/bcc_combiner.sv b/rtl/bcc_combiner.sv
--- a/rtl/bcc_combiner.sv
+++ b/rtl/bcc_combiner.sv
@@ -7,6 +7,7 @@
 ) (
     input  logic         clk_comb,
     input  logic         reset_core,
+    input  logic         reset_outputs = 1'b0,
     input  logic         scan_en,
     input  logic         vector_valid,
     input  logic [127:0] vector_data,
@@ -426,11 +427,12 @@
 
     end
 
-    // Samples leave in strict layer 0, layer 1 order
+    // Samples leave in strict layer 0, layer 1 order. The port register is
+    // reset one edge ahead of the rest.
     logic next_index;
 
     always_ff @(posedge clk_comb) begin
-        if (reset_core) begin
+        if (reset_outputs) begin
             next_index  <= 1'b0;
             layer_valid <= 1'b0;
             layer_index <= 1'b0;
diff -ruN a/rtl/bcc_sample_fifo.sv b/rtl/bcc_sample_fifo.sv
--- a/rtl/bcc_sample_fifo.sv
+++ b/rtl/bcc_sample_fifo.sv
@@ -13,6 +13,7 @@
     output logic         vector_valid,
     output logic [127:0] vector_data,
     input  logic         pop,
+    output logic         read_held,
     input  logic         drop_clear,
     output logic [15:0]  fifo_drops
 );
@@ -29,6 +30,7 @@
     logic         read_request_at_write;
     logic         read_acknowledge_at_write;
     logic         write_hold;
+    logic         write_clear;
     logic         write_full;
     logic         write_accept;
     logic [15:0]  drop_binary;
@@ -44,6 +46,7 @@
     logic         write_request_at_read;
     logic         write_acknowledge_at_read;
     logic         read_hold;
+    logic         read_clear;
     logic [15:0]  drop_gray_at_read;
     logic [15:0]  drop_count;
     logic [15:0]  drop_count_next;
@@ -65,30 +68,36 @@
     );
 
     // Handshake, write side
+    // Each side's pointer goes to zero only while the other side is held,
+    // and a held side waits until it sees that pointer at zero, since the
+    // pointer's bits and the request cross in separate synchronizers and can
+    // arrive in either order.
     always_ff @(posedge adc_clk) begin
         if (reset_adc) begin
             write_request     <= 1'b1;
             write_pending     <= 1'b1;
             write_acknowledge <= 1'b0;
         end else begin
-            write_acknowledge <= read_request_at_write;
+            write_acknowledge <= read_request_at_write
+                               | (write_acknowledge & (read_gray_at_write != '0));
             if (read_acknowledge_at_write) begin
                 write_request <= 1'b0;
             end
-            if (!write_request && !read_acknowledge_at_write) begin
+            if (!write_request && !read_acknowledge_at_write && read_gray_at_write == '0) begin
                 write_pending <= 1'b0;
             end
         end
     end
 
-    assign write_hold   = write_pending | read_request_at_write;
+    assign write_hold   = write_pending | read_request_at_write | write_acknowledge;
+    assign write_clear  = (write_request & read_acknowledge_at_write) | read_request_at_write;
     assign write_full   = write_gray == {~read_gray_at_write[3:2], read_gray_at_write[1:0]};
-    assign write_accept = rx_valid & ~write_hold & ~write_full;
+    assign write_accept = rx_valid & ~reset_adc & ~write_hold & ~write_full;
     assign write_next   = write_binary + 4'd1;
 
-    // Write pointer
+    // Write pointer, kept through reset until the read side is held
     always_ff @(posedge adc_clk) begin
-        if (reset_adc || write_hold) begin
+        if (write_clear) begin
             write_binary <= '0;
             write_gray   <= '0;
         end else if (write_accept) begin
@@ -156,27 +165,30 @@
             read_pending     <= 1'b1;
             read_acknowledge <= 1'b0;
         end else begin
-            read_acknowledge <= write_request_at_read;
+            read_acknowledge <= write_request_at_read
+                              | (read_acknowledge & (write_gray_at_read != '0));
             if (write_acknowledge_at_read) begin
                 read_request <= 1'b0;
             end
-            if (!read_request && !write_acknowledge_at_read) begin
+            if (!read_request && !write_acknowledge_at_read && write_gray_at_read == '0) begin
                 read_pending <= 1'b0;
             end
         end
     end
 
-    assign read_hold    = read_pending | write_request_at_read;
+    assign read_hold    = read_pending | write_request_at_read | read_acknowledge;
+    assign read_clear   = (read_request & write_acknowledge_at_read) | write_request_at_read;
+    assign read_held    = read_hold;
     assign vector_valid = ~read_hold & (read_gray != write_gray_at_read);
     assign vector_data  = storage[read_binary[2:0]];
     assign read_next    = read_binary + 4'd1;
 
-    // Read pointer
+    // Read pointer, kept through reset until the write side is held
     always_ff @(posedge core_clk) begin
-        if (reset_core || read_hold) begin
+        if (read_clear) begin
             read_binary <= '0;
             read_gray   <= '0;
-        end else if (pop) begin
+        end else if (pop && !reset_core) begin
             read_binary <= read_next;
             read_gray   <= read_next ^ (read_next >> 1);
         end
diff -ruN a/rtl/bcc_sequencer.sv b/rtl/bcc_sequencer.sv
--- a/rtl/bcc_sequencer.sv
+++ b/rtl/bcc_sequencer.sv
@@ -6,6 +6,7 @@
     input  logic         core_clk,
     input  logic         clk_seq,
     input  logic         reset_core,
+    input  logic         reset_outputs = 1'b0,
     input  logic         scan_en,
     input  logic         enabled_seq,
     output logic         need_seq,
@@ -231,9 +232,10 @@
         .read_data  (codebook_data[3])
     );
 
-    // Straight from the codebooks to the port register
+    // Straight from the codebooks to the port register, which is reset one
+    // edge ahead of the rest
     always_ff @(posedge clk_seq) begin
-        if (reset_core) begin
+        if (reset_outputs) begin
             cw_valid <= 1'b0;
             cw_data  <= '0;
         end else begin
diff -ruN a/rtl/bcc_symbol_ctrl.sv b/rtl/bcc_symbol_ctrl.sv
--- a/rtl/bcc_symbol_ctrl.sv
+++ b/rtl/bcc_symbol_ctrl.sv
@@ -11,6 +11,7 @@
     input  logic [11:0]  sample_delay,
     input  logic         vector_valid,
     input  logic [127:0] vector_data,
+    input  logic         fifo_held = 1'b0,
     output logic         pop,
     output logic         comb_valid,
     output logic [127:0] comb_data,
@@ -35,6 +36,9 @@
 
     localparam logic [1:0] TYPE_DATA  = 2'd1;
     localparam logic [1:0] TYPE_SWEEP = 2'd2;
+    localparam int         FIRST_IDLE = 16;
+    localparam int         IDLE_LIMIT = 128;
+    localparam logic [2:0] FIRST_HOLD = 3'd6;
 
     // Open symbol
     logic        open_valid;
@@ -61,6 +65,12 @@
     logic        close_pending;
     logic [7:0]  measure_beam;
 
+    // Sample stream seen at the FIFO output
+    logic [7:0]  idle_count;
+    logic        first_waiting;
+    logic [2:0]  first_age;
+    logic        fifo_held_before;
+
     logic [1:0]  word_type;
     logic [7:0]  word_beam;
     logic [12:0] word_length;
@@ -81,6 +91,12 @@
     logic        open_new;
     logic        sweep_ends;
     logic        open_unsent;
+    logic        stream_idle;
+    logic        stream_paused;
+    logic        discard_waits;
+    logic        restart;
+    logic        cut_short;
+    logic        waiting_valid;
 
     assign word_type   = symbol_word[1:0];
     assign word_beam   = symbol_word[11:4];
@@ -122,7 +138,15 @@
 
     assign to_combiner = open_valid & (open_type == TYPE_DATA);
     assign to_measure  = open_valid & (open_type == TYPE_SWEEP);
-    assign discard     = vector_valid & ~pop_blocked & ~to_combiner & ~to_measure;
+
+    // With no symbol open, the first vector after a pause of the stream stays
+    // at the FIFO output for 6 cycles, so that a delayed strobe up to 5 cycles
+    // after it still opens its symbol on it. Later vectors are discarded at
+    // once.
+    assign stream_paused = idle_count >= 8'(FIRST_IDLE);
+    assign stream_idle   = idle_count == 8'(IDLE_LIMIT);
+    assign discard_waits = ~open_valid & (stream_paused | (first_waiting & (first_age != FIRST_HOLD)));
+    assign discard       = vector_valid & ~pop_blocked & ~to_combiner & ~to_measure & ~discard_waits;
 
     assign comb_valid = vector_valid & ~pop_blocked & to_combiner & enabled_comb;
     assign comb_data  = vector_data;
@@ -146,12 +170,22 @@
     assign last_vector   = counted_open & open_pop & (open_remaining == 13'd1);
     assign beyond_window = (open_remaining > 13'd5) | ((open_remaining == 13'd5) & ~open_pop);
 
+    // A FIFO restart, or IDLE_LIMIT cycles without a vector at the FIFO
+    // output, ends an open counted symbol and drops a waiting one, so that
+    // the next delayed strobe finds no symbol open. The counted symbol misses
+    // its own vectors, so it counts an error.
+    assign restart    = fifo_held & ~fifo_held_before;
+    assign cut_short  = counted_open & (restart | stream_idle);
+
+    assign waiting_valid = next_valid & ~cut_short;
+
     // A delayed strobe that finds a symbol already waiting has no vectors of
     // its own, so it is dropped and the waiting symbol keeps its place
-    assign strobe_dropped  = delayed_strobe & next_valid;
-    assign strobe_open_now = delayed_strobe & ~next_valid & (~counted_open | last_vector | beyond_window);
-    assign strobe_waits    = delayed_strobe & ~next_valid & ~strobe_open_now;
-    assign strobe_error    = delayed_strobe & counted_open & beyond_window;
+    assign strobe_dropped  = delayed_strobe & waiting_valid;
+    assign strobe_open_now = delayed_strobe & ~waiting_valid
+                           & (~counted_open | cut_short | last_vector | beyond_window);
+    assign strobe_waits    = delayed_strobe & ~waiting_valid & ~strobe_open_now;
+    assign strobe_error    = delayed_strobe & counted_open & ~cut_short & beyond_window;
     assign hold_timeout    = hold_active & ~delayed_strobe & (hold_count == 3'd7);
 
     assign open_new = strobe_open_now | (last_vector & next_valid);
@@ -193,6 +227,10 @@
                 open_valid  <= 1'b0;
                 hold_active <= 1'b1;
                 hold_count  <= '0;
+            end else if (cut_short) begin
+                open_valid  <= 1'b0;
+                next_valid  <= 1'b0;
+                hold_active <= 1'b0;
             end else begin
                 if (counted_open && open_pop) begin
                     open_remaining <= open_remaining - 13'd1;
@@ -216,6 +254,36 @@
     end
 
     // =========================================================================
+    // Sample stream
+    // =========================================================================
+
+    // idle_count restarts at every opening, so that a symbol opened ahead of
+    // its vectors is not taken as starved
+    always_ff @(posedge core_clk) begin
+        if (reset_core) begin
+            idle_count       <= 8'(IDLE_LIMIT);
+            first_waiting    <= 1'b0;
+            first_age        <= '0;
+            fifo_held_before <= 1'b1;
+        end else begin
+            fifo_held_before <= fifo_held;
+            if (vector_valid || open_new) begin
+                idle_count <= '0;
+            end else if (!stream_idle) begin
+                idle_count <= idle_count + 8'd1;
+            end
+            if (pop || !vector_valid) begin
+                first_waiting <= 1'b0;
+            end else if (stream_paused) begin
+                first_waiting <= 1'b1;
+                first_age     <= 3'd1;
+            end else if (first_waiting && first_age != FIRST_HOLD) begin
+                first_age <= first_age + 3'd1;
+            end
+        end
+    end
+
+    // =========================================================================
     // Sweep events
     // =========================================================================
 
@@ -223,7 +291,7 @@
     assign sweep_close = close_pending & enabled_meas;
     assign sweep_open  = open_pending & ~close_pending & enabled_meas;
     assign sweep_beam  = close_pending ? measure_beam : open_beam;
-    assign sweep_ends  = to_measure & (open_new | last_vector);
+    assign sweep_ends  = to_measure & (open_new | last_vector | cut_short);
     assign open_unsent = open_pending & ~sweep_open;
 
     always_ff @(posedge core_clk) begin
@@ -263,9 +331,11 @@
                 discard_count <= discard_count + {15'd0, discard};
             end
             if (boundary_errors_clear) begin
-                boundary_errors <= {15'd0, replace_error} + {15'd0, strobe_error | strobe_dropped | hold_timeout};
+                boundary_errors <= {15'd0, replace_error}
+                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | cut_short};
             end else begin
-                boundary_errors <= boundary_errors + {15'd0, replace_error} + {15'd0, strobe_error | strobe_dropped | hold_timeout};
+                boundary_errors <= boundary_errors + {15'd0, replace_error}
+                                 + {15'd0, strobe_error | strobe_dropped | hold_timeout | cut_short};
             end
         end
     end
