--- a/rtl/tmu_sram_2p.sv
+++ b/rtl/tmu_sram_2p.sv
@@ -17,9 +17,11 @@
   logic [31:0] port_a_data_unused;
 
   // port A writes and port B reads, in the functional and in the test path
-  // the write enable of port A and the read enable of port B are tied high, so that the
-  // memory enable alone selects an access; with MEN low the macro does nothing whatever
-  // WEN and REN are, and power analysis then sees each access at its full energy
+  // the write enable of port A and the read enable of port B are high, so that the memory
+  // enable alone selects an access; with MEN low the macro does nothing whatever WEN and REN
+  // are, and power analysis then sees each access at its full energy
+  // the test path's enables follow the test enable, because the Liberty charges every idle
+  // clock edge with WEN or REN high, and the test clocks run in every cycle
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (write_enable),
@@ -33,7 +35,7 @@
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_enable),
     .A_BIST_MEN  (bist_write_enable),
-    .A_BIST_WEN  (1'b1),
+    .A_BIST_WEN  (bist_enable),
     .A_BIST_REN  (1'b0),
     .A_BIST_ADDR (bist_write_address),
     .A_BIST_DIN  (bist_write_data),
@@ -51,7 +53,7 @@
     .B_BIST_EN   (bist_enable),
     .B_BIST_MEN  (bist_read_enable),
     .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b1),
+    .B_BIST_REN  (bist_enable),
     .B_BIST_ADDR (bist_read_address),
     .B_BIST_DIN  (32'd0),
     .B_BIST_BM   (32'd0)
