--- a/rtl/tmu_mbist.sv
+++ b/rtl/tmu_mbist.sv
@@ -59,11 +59,13 @@
   // trst_n never reaches a clk flop in test mode, so the chains shift with the TAP in reset
   assign tap_release_n = trst_n | test_mode;
 
-  tmu_reset_sync u_tap_reset (
-    .clk        (clk),
-    .rst_n      (tap_release_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (tap_ready)
+  // trst_n is sampled as data, not taken as a clear, so that the flag changes only at a clk edge
+  // and every register of the state machine sees the same value of it
+  tmu_sync u_tap_reset (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (tap_release_n),
+    .q     (tap_ready)
   );
 
   assign tap_in_reset = ~tap_ready;
--- a/rtl/tmu_tap.sv
+++ b/rtl/tmu_tap.sv
@@ -76,11 +76,13 @@
     .rst_n_sync (tap_rst_n)
   );
 
-  tmu_reset_sync u_core_reset (
-    .clk        (tck),
-    .rst_n      (core_rst_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (core_rst_n_tck)
+  // the core's reset is sampled as data, so that the flag changes only at a tck edge and one
+  // update never both accepts and refuses a request
+  tmu_sync u_core_reset (
+    .clk   (tck),
+    .rst_n (tap_rst_n),
+    .d     (core_rst_n),
+    .q     (core_rst_n_tck)
   );
 
   assign core_in_reset = ~core_rst_n_tck;
