--- a/rtl/tmu_tap.sv
+++ b/rtl/tmu_tap.sv
@@ -30,7 +30,9 @@
     UPDATE_IR
   } tap_state_t;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C7A5001;
+  // the version field comes from revision cells, so that a metal-only revision can step it
+  localparam logic [3:0]  IDCODE_VERSION = 4'h4;
+  localparam logic [27:0] IDCODE_PART = 28'hC7A5001;
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
   localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0]  INSTRUCTION_MBIST_START = 4'b1000;
@@ -55,6 +57,16 @@
   logic        result_done;
   logic [15:0] result_pass;
   logic        refused;
+  logic [3:0]  version;
+
+  // revision cells
+  for (genvar index = 0; index < 4; index++) begin : g_revision
+    tmu_revision_bit #(
+      .VALUE (IDCODE_VERSION[index])
+    ) u_revision (
+      .value (version[index])
+    );
+  end
 
   // resets
   tmu_reset_sync u_tap_reset (
@@ -138,7 +150,7 @@
       data_shift <= '0;
     end else if (state == CAPTURE_DR) begin
       case (instruction)
-        INSTRUCTION_IDCODE:       data_shift <= IDCODE_VALUE;
+        INSTRUCTION_IDCODE:       data_shift <= {version, IDCODE_PART};
         INSTRUCTION_MBIST_STATUS: data_shift <= {12'd0, status};
         default:                  data_shift <= '0;
       endcase
--- /dev/null
+++ b/rtl/tmu_revision_bit.sv
@@ -0,0 +1,21 @@
+module tmu_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // both tie cells stay in the layout, so that metal and vias alone can move the bit to the other
+  sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
