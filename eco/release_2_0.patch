Release 2.0 of bcc: a clock gate for each SRAM macro and ID 0x0BCC0004
(Interface Specification, section 10; Design Plan, section 14), on the RTL
and reference model of release 1.2. The testbench stays release 1.2's.
make applies it to a copy of release 1.2's sources in build/lp/source
(make lp-source).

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
diff -ruN a/rtl/bcc_sram_256x128.sv b/rtl/bcc_sram_256x128.sv
--- a/rtl/bcc_sram_256x128.sv
+++ b/rtl/bcc_sram_256x128.sv
@@ -17,8 +17,19 @@
 
     assign chip_enable = enable & ~scan_en;
 
+    // The macro is clocked only in cycles that access it, and its read data
+    // holds until the next access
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
@@ -17,8 +17,19 @@
 
     assign chip_enable = enable & ~scan_en;
 
+    // The macro is clocked only in cycles that access it, and its read data
+    // holds until the next access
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
@@ -17,8 +17,19 @@
 
     assign chip_enable = enable & ~scan_en;
 
+    // The macro is clocked only in cycles that access it, and its read data
+    // holds until the next access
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
