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
@@ -49,6 +49,7 @@
   logic [31:0] data_shifted;
   logic [19:0] status;
   logic        done_tck;
+  logic        done_previous;
   logic        busy;
   logic        start_update;
   logic        accept;
@@ -76,11 +77,13 @@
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
@@ -179,6 +182,16 @@
     .q     (done_tck)
   );
 
+  // a core reset clears done and the pass bits at once, and core_in_reset follows at most one edge
+  // after done_tck, so the result is taken only once done has read 0 at two edges
+  always_ff @(posedge tck or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      done_previous <= 1'b0;
+    end else begin
+      done_previous <= done_tck;
+    end
+  end
+
   // done and the pass bits show only after done has returned to 0, so done and busy never read 1 together
   assign busy = request || returning || done_tck;
   assign start_update = (state == UPDATE_DR) && (instruction == INSTRUCTION_MBIST_START) && data_shift[0];
@@ -206,7 +219,7 @@
         request <= 1'b0;
         returning <= 1'b1;
         result_pass <= pass;
-      end else if (returning && !done_tck) begin
+      end else if (returning && !done_tck && !done_previous) begin
         returning <= 1'b0;
         result_done <= 1'b1;
       end
