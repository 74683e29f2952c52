--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -8,7 +8,7 @@
   localparam int PENDING_LIMIT = 1024;
   localparam int REPORT_LIMIT = 100;
   localparam int STOP_AFTER = 500;
-  localparam logic [31:0] IDCODE = 32'h9C7A5001;
+  localparam logic [31:0] IDCODE = 32'hAC7A5001;
   localparam real RESET_NS = 150.0;
 
   localparam int TAG_HEADER = 1;
