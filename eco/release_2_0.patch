Release 2.0 of bcc: a clock gate for each SRAM macro, a complex multiplier of
three products whose register stages, like the combiner's slot, are clocked
only when they load, and ID 0x0BCC0004 (Interface Specification, section 10;
Design Plan, section 14), on the RTL and reference model of release 1.2. The
testbench stays release 1.2's. make applies it to a copy of release 1.2's
sources in build/lp/source (make lp-source).

diff -ruN a/model/bcc_model.sv b/model/bcc_model.sv
--- a/model/bcc_model.sv
+++ b/model/bcc_model.sv
@@ -13,9 +13,9 @@
     typedef logic [7:0][31:0]  weights_t;
     typedef logic [3:0][7:0]   beams_t;
 
-    // Release 1.1 added COUNTER_CLEAR, and release 1.2 made
-    // SER_STATUS_STICKY write one to clear
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0003;
+    // Release 1.1 added COUNTER_CLEAR, release 1.2 made SER_STATUS_STICKY
+    // write one to clear, and release 2.0 changes the ID alone
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0004;
 
     localparam logic [15:0] ADDR_ID             = 16'h0000;
     localparam logic [15:0] ADDR_SCHED_LEN      = 16'h0004;
diff -ruN a/rtl/bcc.sv b/rtl/bcc.sv
--- a/rtl/bcc.sv
+++ b/rtl/bcc.sv
@@ -183,6 +183,7 @@
     ) u_combiner (
         .clk_comb     (clk_comb),
         .reset_core   (reset_core),
+        .scan_en      (scan_en),
         .vector_valid (comb_valid),
         .vector_data  (comb_data),
         .vector_first (comb_first),
diff -ruN a/rtl/bcc_cmul.sv b/rtl/bcc_cmul.sv
--- a/rtl/bcc_cmul.sv
+++ b/rtl/bcc_cmul.sv
@@ -3,52 +3,67 @@
 // =============================================================================
 
 module bcc_cmul (
-    input  logic               clk,
+    input  logic               clk_samples,
+    input  logic               clk_weights,
+    input  logic               clk_halves,
+    input  logic               clk_products,
     input  logic signed [15:0] sample_i,
     input  logic signed [15:0] sample_q,
     input  logic signed [15:0] weight_re,
-    input  logic signed [15:0] weight_im,
+    input  logic signed [16:0] weight_diff,
+    input  logic signed [16:0] weight_sum,
     output logic signed [31:0] product_re,
     output logic signed [32:0] product_im
 );
 
+    // The product uses three real multiplies, with c, d the weight's parts
+    // and a, b the sample's:
+    //   re = c(a + b) - b(c + d)
+    //   im = c(a + b) + a(d - c)
+    // weight_diff is d - c and weight_sum is c + d, formed by the caller
+
     logic signed [15:0] x_i;
     logic signed [15:0] x_q;
+    logic signed [16:0] x_sum;
     logic signed [15:0] w_re;
-    logic signed [15:0] w_im;
+    logic signed [16:0] w_diff;
+    logic signed [16:0] w_sum;
 
     // Operand registers
-    always_ff @(posedge clk) begin
-        x_i  <= sample_i;
-        x_q  <= sample_q;
-        w_re <= weight_re;
-        w_im <= weight_im;
+    always_ff @(posedge clk_samples) begin
+        x_i   <= sample_i;
+        x_q   <= sample_q;
+        x_sum <= 17'(sample_i) + 17'(sample_q);
+    end
+
+    always_ff @(posedge clk_weights) begin
+        w_re   <= weight_re;
+        w_diff <= weight_diff;
+        w_sum  <= weight_sum;
     end
 
     // =========================================================================
     // Half products
     // =========================================================================
 
-    // Each weight is split into a signed high byte and an unsigned low byte so
-    // that a 16 x 16 multiply spans two stages
-    logic signed [23:0] re_i_high;
-    logic signed [23:0] re_i_low;
-    logic signed [23:0] im_q_high;
-    logic signed [23:0] im_q_low;
-    logic signed [23:0] re_q_high;
-    logic signed [23:0] re_q_low;
-    logic signed [23:0] im_i_high;
-    logic signed [23:0] im_i_low;
-
-    always_ff @(posedge clk) begin
-        re_i_high <= x_i * signed'(w_re[15:8]);
-        re_i_low  <= x_i * signed'({1'b0, w_re[7:0]});
-        im_q_high <= x_q * signed'(w_im[15:8]);
-        im_q_low  <= x_q * signed'({1'b0, w_im[7:0]});
-        re_q_high <= x_q * signed'(w_re[15:8]);
-        re_q_low  <= x_q * signed'({1'b0, w_re[7:0]});
-        im_i_high <= x_i * signed'(w_im[15:8]);
-        im_i_low  <= x_i * signed'({1'b0, w_im[7:0]});
+    // Each weight term is split into a signed high part and an unsigned low
+    // byte, so that a multiply spans two stages
+    logic signed [24:0] shared_high;
+    logic signed [24:0] shared_low;
+    logic signed [24:0] diff_high;
+    logic signed [23:0] diff_low;
+    logic signed [23:0] sum_high;
+    logic signed [23:0] sum_low;
+
+    // sum_high reaches 2^23 but is kept to 24 bits, because the real part
+    // uses it shifted left by 8 in 32 bits
+    always_ff @(posedge clk_halves) begin
+        shared_high <= x_sum * signed'(w_re[15:8]);
+        shared_low  <= x_sum * signed'({1'b0, w_re[7:0]});
+        diff_high   <= x_i * signed'(w_diff[16:8]);
+        diff_low    <= x_i * signed'({1'b0, w_diff[7:0]});
+        sum_high    <= x_q * signed'(w_sum[16:8]);
+        sum_low     <= x_q * signed'({1'b0, w_sum[7:0]});
     end
 
     // =========================================================================
@@ -57,9 +72,9 @@
 
     // The real part fits 32 bits, the imaginary part reaches 2^31 when all
     // four operands are -32768
-    always_ff @(posedge clk) begin
-        product_re <= (32'(re_i_high) <<< 8) + 32'(re_i_low) - (32'(im_q_high) <<< 8) - 32'(im_q_low);
-        product_im <= (33'(re_q_high) <<< 8) + 33'(re_q_low) + (33'(im_i_high) <<< 8) + 33'(im_i_low);
+    always_ff @(posedge clk_products) begin
+        product_re <= (32'(shared_high) <<< 8) + 32'(shared_low) - (32'(sum_high) <<< 8) - 32'(sum_low);
+        product_im <= (33'(shared_high) <<< 8) + 33'(shared_low) + (33'(diff_high) <<< 8) + 33'(diff_low);
     end
 
 endmodule
diff -ruN a/rtl/bcc_combiner.sv b/rtl/bcc_combiner.sv
--- a/rtl/bcc_combiner.sv
+++ b/rtl/bcc_combiner.sv
@@ -7,6 +7,7 @@
 ) (
     input  logic         clk_comb,
     input  logic         reset_core,
+    input  logic         scan_en,
     input  logic         vector_valid,
     input  logic [127:0] vector_data,
     input  logic         vector_first,
@@ -39,11 +40,13 @@
     logic [2:0] alignment;
     logic [1:0] issue_samples;
     logic       slot_first;
+    logic [2:0] tag_valid;
 
     logic signed [15:0] lane_sample_i [LANES];
     logic signed [15:0] lane_sample_q [LANES];
     logic signed [15:0] lane_weight_re [LANES];
-    logic signed [15:0] lane_weight_im [LANES];
+    logic signed [16:0] lane_weight_diff [LANES];
+    logic signed [16:0] lane_weight_sum [LANES];
     logic signed [31:0] lane_re [LANES];
     logic signed [32:0] lane_im [LANES];
 
@@ -56,6 +59,16 @@
     assign slot_issue   = (alignment != '0) & issue_room;
     assign issue        = take | slot_issue;
 
+    // Weight terms of the multipliers, from weights that hold still for
+    // whole symbols, so that the adders do not toggle with each issue
+    logic signed [16:0] weight_diff [8];
+    logic signed [16:0] weight_sum [8];
+
+    for (genvar k = 0; k < 8; k++) begin : g_weight_terms
+        assign weight_diff[k] = 17'(signed'(weights[32*k+16 +: 16])) - 17'(signed'(weights[32*k +: 16]));
+        assign weight_sum[k]  = 17'(signed'(weights[32*k+16 +: 16])) + 17'(signed'(weights[32*k +: 16]));
+    end
+
     if (STEPS > 1) begin : g_slot
 
         // Rest of the vector taken last, with its weights from the take
@@ -63,6 +76,8 @@
         logic signed [15:0]   slot_sample_i [4];
         logic signed [15:0]   slot_sample_q [4];
         logic [31:0]          slot_weight [ALIGN:7];
+        logic signed [16:0]   slot_diff [ALIGN:7];
+        logic signed [16:0]   slot_sum [ALIGN:7];
 
         assign alignment = 3'(slot_steps * ALIGN);
 
@@ -76,17 +91,30 @@
             end
         end
 
-        always_ff @(posedge clk_comb) begin
-            if (take) begin
-                slot_first <= vector_first;
-                for (int c = 0; c < 4; c++) begin
-                    slot_sample_i[c] <= vector_data[32*c +: 16];
-                    slot_sample_q[c] <= vector_data[32*c+16 +: 16];
-                end
-                for (int k = ALIGN; k < 8; k++) begin
-                    slot_weight[k] <= weights[32*k +: 32];
-                end
+        // The slot is clocked only at a take
+        logic slot_clk;
+
+        bcc_clock_gate u_slot_gate (
+            .clk         (clk_comb),
+            .enable      (take),
+            .test_enable (scan_en),
+            .gated_clk   (slot_clk)
+        );
+
+        always_ff @(posedge slot_clk) begin
+            slot_first <= vector_first;
+            for (int c = 0; c < 4; c++) begin
+                slot_sample_i[c] <= vector_data[32*c +: 16];
+                slot_sample_q[c] <= vector_data[32*c+16 +: 16];
             end
+            for (int k = ALIGN; k < 8; k++) begin
+                slot_weight[k] <= weights[32*k +: 32];
+            end
+        end
+
+        for (genvar k = ALIGN; k < 8; k++) begin : g_slot_terms
+            assign slot_diff[k] = 17'(signed'(slot_weight[k][31:16])) - 17'(signed'(slot_weight[k][15:0]));
+            assign slot_sum[k]  = 17'(signed'(slot_weight[k][31:16])) + 17'(signed'(slot_weight[k][15:0]));
         end
 
         for (genvar j = 0; j < LANES; j++) begin : g_lane
@@ -96,10 +124,11 @@
             assign position  = 3'(j) - alignment;
             assign from_slot = 4'(j) < {1'b0, alignment};
 
-            assign lane_sample_i[j]  = from_slot ? slot_sample_i[position[1:0]] : vector_data[32*position[1:0] +: 16];
-            assign lane_sample_q[j]  = from_slot ? slot_sample_q[position[1:0]] : vector_data[32*position[1:0]+16 +: 16];
-            assign lane_weight_re[j] = from_slot ? slot_weight[position][15:0] : weights[32*position +: 16];
-            assign lane_weight_im[j] = from_slot ? slot_weight[position][31:16] : weights[32*position+16 +: 16];
+            assign lane_sample_i[j]    = from_slot ? slot_sample_i[position[1:0]] : vector_data[32*position[1:0] +: 16];
+            assign lane_sample_q[j]    = from_slot ? slot_sample_q[position[1:0]] : vector_data[32*position[1:0]+16 +: 16];
+            assign lane_weight_re[j]   = from_slot ? slot_weight[position][15:0] : weights[32*position +: 16];
+            assign lane_weight_diff[j] = from_slot ? slot_diff[position] : weight_diff[position];
+            assign lane_weight_sum[j]  = from_slot ? slot_sum[position] : weight_sum[position];
         end
 
     end else begin : g_no_slot
@@ -108,10 +137,11 @@
         assign slot_first = 1'b0;
 
         for (genvar j = 0; j < LANES; j++) begin : g_lane
-            assign lane_sample_i[j]  = vector_data[32*(j%4) +: 16];
-            assign lane_sample_q[j]  = vector_data[32*(j%4)+16 +: 16];
-            assign lane_weight_re[j] = weights[32*j +: 16];
-            assign lane_weight_im[j] = weights[32*j+16 +: 16];
+            assign lane_sample_i[j]    = vector_data[32*(j%4) +: 16];
+            assign lane_sample_q[j]    = vector_data[32*(j%4)+16 +: 16];
+            assign lane_weight_re[j]   = weights[32*j +: 16];
+            assign lane_weight_diff[j] = weight_diff[j];
+            assign lane_weight_sum[j]  = weight_sum[j];
         end
 
     end
@@ -120,15 +150,36 @@
     // Multipliers
     // =========================================================================
 
+    // Each stage is clocked only when a product enters it. With ALIGN of 4
+    // or more the second issue of a vector gives each lane the sample of the
+    // first, so the sample operands load on a take alone.
+    logic [3:0] stage_enable;
+    logic [3:0] stage_clk;
+
+    assign stage_enable = {tag_valid[1:0], issue, (ALIGN >= 4) ? take : issue};
+
+    for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
+        bcc_clock_gate u_gate (
+            .clk         (clk_comb),
+            .enable      (stage_enable[stage]),
+            .test_enable (scan_en),
+            .gated_clk   (stage_clk[stage])
+        );
+    end
+
     for (genvar j = 0; j < LANES; j++) begin : g_cmul
         bcc_cmul u_cmul (
-            .clk        (clk_comb),
-            .sample_i   (lane_sample_i[j]),
-            .sample_q   (lane_sample_q[j]),
-            .weight_re  (lane_weight_re[j]),
-            .weight_im  (lane_weight_im[j]),
-            .product_re (lane_re[j]),
-            .product_im (lane_im[j])
+            .clk_samples  (stage_clk[0]),
+            .clk_weights  (stage_clk[1]),
+            .clk_halves   (stage_clk[2]),
+            .clk_products (stage_clk[3]),
+            .sample_i     (lane_sample_i[j]),
+            .sample_q     (lane_sample_q[j]),
+            .weight_re    (lane_weight_re[j]),
+            .weight_diff  (lane_weight_diff[j]),
+            .weight_sum   (lane_weight_sum[j]),
+            .product_re   (lane_re[j]),
+            .product_im   (lane_im[j])
         );
     end
 
@@ -136,7 +187,6 @@
     // Issue tags, in step with the multipliers
     // =========================================================================
 
-    logic [2:0]       tag_valid;
     logic [2:1]       tag_first [3];
     logic [LANES-1:0] lane_in [3];
 
diff -ruN a/rtl/bcc_sram_256x128.sv b/rtl/bcc_sram_256x128.sv
--- a/rtl/bcc_sram_256x128.sv
+++ b/rtl/bcc_sram_256x128.sv
@@ -17,8 +17,18 @@
 
     assign chip_enable = enable & ~scan_en;
 
+    // The macro is clocked only in cycles that access it
+    logic ram_clk;
+
+    bcc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .gated_clk   (ram_clk)
+    );
+
     fakeram_256x128 u_ram (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (chip_enable),
         .we_in   (write),
         .addr_in (address),
diff -ruN a/rtl/bcc_sram_256x32.sv b/rtl/bcc_sram_256x32.sv
--- a/rtl/bcc_sram_256x32.sv
+++ b/rtl/bcc_sram_256x32.sv
@@ -17,8 +17,18 @@
 
     assign chip_enable = enable & ~scan_en;
 
+    // The macro is clocked only in cycles that access it
+    logic ram_clk;
+
+    bcc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .gated_clk   (ram_clk)
+    );
+
     fakeram7_256x32 u_ram (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (chip_enable),
         .we_in   (write),
         .addr_in (address),
diff -ruN a/rtl/bcc_sram_256x64.sv b/rtl/bcc_sram_256x64.sv
--- a/rtl/bcc_sram_256x64.sv
+++ b/rtl/bcc_sram_256x64.sv
@@ -17,8 +17,18 @@
 
     assign chip_enable = enable & ~scan_en;
 
+    // The macro is clocked only in cycles that access it
+    logic ram_clk;
+
+    bcc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .gated_clk   (ram_clk)
+    );
+
     fakeram_256x64 u_ram (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (chip_enable),
         .we_in   (write),
         .addr_in (address),
diff -ruN a/rtl/bcc_table_access.sv b/rtl/bcc_table_access.sv
--- a/rtl/bcc_table_access.sv
+++ b/rtl/bcc_table_access.sv
@@ -69,7 +69,7 @@
     input  logic [31:0]  bank_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0003;
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0004;
 
     // Register indices (address bits 7:2)
     localparam int REG_ID              = 0;
