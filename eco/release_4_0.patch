Release 4.0 of bcc: the area-recovery derivative of release 2.0, with ID
0x0BCC0006 (Interface Specification, sections 2 and 10; Design Plan, section
16), on the RTL and reference model of release 2.0. Its function is release
2.0's and the testbench stays as it is. make applies it to a copy of release
2.0's sources in build/ar/source (make ar-source).

diff -ruN a/model/bcc_model.sv b/model/bcc_model.sv
--- a/model/bcc_model.sv
+++ b/model/bcc_model.sv
@@ -14,8 +14,8 @@
     typedef logic [3:0][7:0]   beams_t;
 
     // Release 1.1 added COUNTER_CLEAR, release 1.2 made SER_STATUS_STICKY
-    // write one to clear, and release 2.0 changes the ID alone
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0004;
+    // write one to clear, and releases 2.0 to 4.0 change the ID alone
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0006;
 
     localparam logic [15:0] ADDR_ID             = 16'h0000;
     localparam logic [15:0] ADDR_SCHED_LEN      = 16'h0004;
diff -ruN a/rtl/bcc_table_access.sv b/rtl/bcc_table_access.sv
--- a/rtl/bcc_table_access.sv
+++ b/rtl/bcc_table_access.sv
@@ -69,7 +69,7 @@
     input  logic [31:0]  bank_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0004;
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0006;
 
     // Register indices (address bits 7:2)
     localparam int REG_ID              = 0;
