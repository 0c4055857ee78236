Release 5.0 of bcc: release 4.0 with the measurement store in two 256x256
macros in place of eight 256x64 banks, and ID 0x0BCC0007 (Interface
Specification, sections 2 and 10; Design Plan, section 17). An entry's words
0 to 7 are held in bank 0 and words 8 to 15 in bank 1, at the beam's
address; a table read takes its 32-bit word from the 256-bit word of one
bank. The register map and every result at the ports are those of release
4.0, and the testbench stays as it is. The patch adds the 256x256 wrapper
and the macro's simulation model (macros/), and removes the 256x64 wrapper.
make applies it to a copy of release 4.0's sources in build/wm/source (make
wm-source).

diff -ruN a/macros/fakeram7_256x256.sv b/macros/fakeram7_256x256.sv
--- a/macros/fakeram7_256x256.sv
+++ b/macros/fakeram7_256x256.sv
@@ -0,0 +1,28 @@
+// =============================================================================
+// fakeram7_256x256.sv      Simulation model of the fakeram7_256x256 macro
+// =============================================================================
+
+module fakeram7_256x256 (
+    input  logic         clk,
+    input  logic         ce_in,
+    input  logic         we_in,
+    input  logic [7:0]   addr_in,
+    input  logic [255:0] wd_in,
+    output logic [255:0] rd_out
+);
+
+    logic [255:0] memory [256];
+
+    // Plain write; read data holds only in the cycle after a read
+    always_ff @(posedge clk) begin
+        if (ce_in && we_in) begin
+            memory[addr_in] <= wd_in;
+            rd_out <= 'x;
+        end else if (ce_in) begin
+            rd_out <= memory[addr_in];
+        end else begin
+            rd_out <= 'x;
+        end
+    end
+
+endmodule
diff -ruN a/model/bcc_model.sv b/model/bcc_model.sv
--- a/model/bcc_model.sv
+++ b/model/bcc_model.sv
@@ -14,8 +14,8 @@
     typedef logic [3:0][7:0]   beams_t;
 
     // Release 1.1 added COUNTER_CLEAR, release 1.2 made SER_STATUS_STICKY
-    // write one to clear, and releases 2.0 to 4.0 change the ID alone
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0006;
+    // write one to clear, and releases 2.0 to 5.0 change the ID alone
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0007;
 
     localparam logic [15:0] ADDR_ID             = 16'h0000;
     localparam logic [15:0] ADDR_SCHED_LEN      = 16'h0004;
diff -ruN a/rtl/bcc_measure.sv b/rtl/bcc_measure.sv
--- a/rtl/bcc_measure.sv
+++ b/rtl/bcc_measure.sv
@@ -190,12 +190,12 @@
     // Bank arbitration
     // =========================================================================
 
-    logic        entry_write;
-    logic [7:0]  bank_address;
-    logic [7:0]  bank_enable;
-    logic [63:0] bank_write_data [8];
-    logic [63:0] bank_read_data [8];
-    logic [3:0]  table_word_read;
+    logic         entry_write;
+    logic [7:0]   bank_address;
+    logic [1:0]   bank_enable;
+    logic [255:0] bank_write_data [2];
+    logic [255:0] bank_read_data [2];
+    logic [3:0]   table_word_read;
 
     assign entry_write = close_products;
     assign search_grant = search_read & ~entry_write;
@@ -211,11 +211,14 @@
         end
     end
 
+    // Words 0 to 7 of an entry in bank 0, words 8 to 15 in bank 1
     always_comb begin
-        for (int bank = 0; bank < 8; bank++) begin
-            bank_enable[bank] = entry_write | search_grant | (table_grant & (table_word[3:1] == 3'(bank)));
-            bank_write_data[bank] = {sum[2*bank + 1], sum[2*bank]};
-            search_data[64*bank +: 64] = bank_read_data[bank];
+        for (int bank = 0; bank < 2; bank++) begin
+            bank_enable[bank] = entry_write | search_grant | (table_grant & (table_word[3] == 1'(bank)));
+            for (int word = 0; word < 8; word++) begin
+                bank_write_data[bank][32*word +: 32] = sum[8*bank + word];
+            end
+            search_data[256*bank +: 256] = bank_read_data[bank];
         end
     end
 
@@ -225,9 +228,9 @@
         end
     end
 
-    assign table_data = bank_read_data[table_word_read[3:1]][32*table_word_read[0] +: 32];
+    assign table_data = bank_read_data[table_word_read[3]][32*table_word_read[2:0] +: 32];
 
-    bcc_sram_256x64 u_bank_0 (
+    bcc_sram_256x256 u_bank_0 (
         .clk        (core_clk),
         .scan_en    (scan_en),
         .enable     (bank_enable[0]),
@@ -237,7 +240,7 @@
         .read_data  (bank_read_data[0])
     );
 
-    bcc_sram_256x64 u_bank_1 (
+    bcc_sram_256x256 u_bank_1 (
         .clk        (core_clk),
         .scan_en    (scan_en),
         .enable     (bank_enable[1]),
@@ -247,66 +250,6 @@
         .read_data  (bank_read_data[1])
     );
 
-    bcc_sram_256x64 u_bank_2 (
-        .clk        (core_clk),
-        .scan_en    (scan_en),
-        .enable     (bank_enable[2]),
-        .write      (entry_write),
-        .address    (bank_address),
-        .write_data (bank_write_data[2]),
-        .read_data  (bank_read_data[2])
-    );
-
-    bcc_sram_256x64 u_bank_3 (
-        .clk        (core_clk),
-        .scan_en    (scan_en),
-        .enable     (bank_enable[3]),
-        .write      (entry_write),
-        .address    (bank_address),
-        .write_data (bank_write_data[3]),
-        .read_data  (bank_read_data[3])
-    );
-
-    bcc_sram_256x64 u_bank_4 (
-        .clk        (core_clk),
-        .scan_en    (scan_en),
-        .enable     (bank_enable[4]),
-        .write      (entry_write),
-        .address    (bank_address),
-        .write_data (bank_write_data[4]),
-        .read_data  (bank_read_data[4])
-    );
-
-    bcc_sram_256x64 u_bank_5 (
-        .clk        (core_clk),
-        .scan_en    (scan_en),
-        .enable     (bank_enable[5]),
-        .write      (entry_write),
-        .address    (bank_address),
-        .write_data (bank_write_data[5]),
-        .read_data  (bank_read_data[5])
-    );
-
-    bcc_sram_256x64 u_bank_6 (
-        .clk        (core_clk),
-        .scan_en    (scan_en),
-        .enable     (bank_enable[6]),
-        .write      (entry_write),
-        .address    (bank_address),
-        .write_data (bank_write_data[6]),
-        .read_data  (bank_read_data[6])
-    );
-
-    bcc_sram_256x64 u_bank_7 (
-        .clk        (core_clk),
-        .scan_en    (scan_en),
-        .enable     (bank_enable[7]),
-        .write      (entry_write),
-        .address    (bank_address),
-        .write_data (bank_write_data[7]),
-        .read_data  (bank_read_data[7])
-    );
-
     // =========================================================================
     // Swept set
     // =========================================================================
diff -ruN a/rtl/bcc_sram_256x256.sv b/rtl/bcc_sram_256x256.sv
--- a/rtl/bcc_sram_256x256.sv
+++ b/rtl/bcc_sram_256x256.sv
@@ -0,0 +1,39 @@
+// =============================================================================
+// bcc_sram_256x256.sv     Wrapper for the 256 x 256 measurement bank
+// =============================================================================
+
+module bcc_sram_256x256 (
+    input  logic         clk,
+    input  logic         scan_en,
+    input  logic         enable,
+    input  logic         write,
+    input  logic [7:0]   address,
+    input  logic [255:0] write_data,
+    output logic [255:0] read_data
+);
+
+    // Macros stay idle during scan shift
+    logic chip_enable;
+
+    assign chip_enable = enable & ~scan_en;
+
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
+    fakeram7_256x256 u_ram (
+        .clk     (ram_clk),
+        .ce_in   (chip_enable),
+        .we_in   (write),
+        .addr_in (address),
+        .wd_in   (write_data),
+        .rd_out  (read_data)
+    );
+
+endmodule
diff -ruN a/rtl/bcc_sram_256x64.sv b/rtl/bcc_sram_256x64.sv
--- a/rtl/bcc_sram_256x64.sv
+++ b/rtl/bcc_sram_256x64.sv
@@ -1,39 +0,0 @@
-// =============================================================================
-// bcc_sram_256x64.sv      Wrapper for the 256 x 64 measurement bank
-// =============================================================================
-
-module bcc_sram_256x64 (
-    input  logic        clk,
-    input  logic        scan_en,
-    input  logic        enable,
-    input  logic        write,
-    input  logic [7:0]  address,
-    input  logic [63:0] write_data,
-    output logic [63:0] read_data
-);
-
-    // Macros stay idle during scan shift
-    logic chip_enable;
-
-    assign chip_enable = enable & ~scan_en;
-
-    // The macro is clocked only in cycles that access it
-    logic ram_clk;
-
-    bcc_clock_gate u_gate (
-        .clk         (clk),
-        .enable      (enable),
-        .test_enable (scan_en),
-        .gated_clk   (ram_clk)
-    );
-
-    fakeram_256x64 u_ram (
-        .clk     (ram_clk),
-        .ce_in   (chip_enable),
-        .we_in   (write),
-        .addr_in (address),
-        .wd_in   (write_data),
-        .rd_out  (read_data)
-    );
-
-endmodule
diff -ruN a/rtl/bcc_table_access.sv b/rtl/bcc_table_access.sv
--- a/rtl/bcc_table_access.sv
+++ b/rtl/bcc_table_access.sv
@@ -69,7 +69,7 @@
     input  logic [31:0]  bank_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0006;
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0007;
 
     // Register indices (address bits 7:2)
     localparam int REG_ID              = 0;
