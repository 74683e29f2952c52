--- a/rtl/tmu_tap.sv
+++ b/rtl/tmu_tap.sv
@@ -31,7 +31,7 @@
   } tap_state_t;
 
   // the version field comes from revision cells, so that a metal-only revision can step it
-  localparam logic [3:0]  IDCODE_VERSION = 4'h9;
+  localparam logic [3:0]  IDCODE_VERSION = 4'hA;
   localparam logic [27:0] IDCODE_PART = 28'hC7A5001;
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
   localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
