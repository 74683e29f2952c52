--- a/rtl/tmu_head_window.sv
+++ b/rtl/tmu_head_window.sv
@@ -16,7 +16,9 @@
   output logic                       late_event
 );
 
-  localparam int BUFFER_DEPTH = HEAD_DEPTH + 2;
+  // a read reaches the buffer four cycles after its decision and holds its slot until the pop,
+  // so four slots beyond the window keep one marker a cycle coming
+  localparam int BUFFER_DEPTH = HEAD_DEPTH + 4;
 
   logic [47:0]                   now_copy;
   logic [BUFFER_DEPTH-1:0]       head;
--- a/rtl/tmu_queue.sv
+++ b/rtl/tmu_queue.sv
@@ -24,7 +24,9 @@
   output logic        domain_idle
 );
 
-  localparam int BUFFER_DEPTH = HEAD_DEPTH + 2;
+  // a read reaches the buffer four cycles after its decision and holds its slot until the pop,
+  // so four slots beyond the window keep one marker a cycle coming
+  localparam int BUFFER_DEPTH = HEAD_DEPTH + 4;
 
   logic        pending_write;
   logic [60:0] pending_marker;
