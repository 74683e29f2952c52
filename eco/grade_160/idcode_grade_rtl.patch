--- a/rtl/tmu_tap.sv
+++ b/rtl/tmu_tap.sv
@@ -30,7 +30,7 @@
     UPDATE_IR
   } tap_state_t;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C7A5001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3C7A5001;
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
   localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0]  INSTRUCTION_MBIST_START = 4'b1000;
