--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -28,6 +28,9 @@
   localparam int HEADER_TRST_TOGETHER = 4;
   localparam int HEADER_ACCESS_AFTER_TRST = 8;
   localparam int HEADER_TEST_MODE = 16;
+  localparam int HEADER_RESTART_CUT = 32;
+
+  localparam int RESTART_CYCLES = 4;
 
   localparam int ANCHOR_STATIC = 0;
   localparam int ANCHOR_UPDATE = 1;
@@ -168,6 +171,7 @@
   int next_kind;
   longint next_offset;
   bit segment_started = 1'b0;
+  longint last_event = -1;
 
   int stream_first [8];
   int stream_end [8];
@@ -368,6 +372,7 @@
   task automatic start_segment(input int index);
     int pointer;
     int stream;
+    if ((int'(records[index][79:64]) & HEADER_RESTART_CUT) != 0) check_restart_cut();
     header_index = index;
     segment_number = int'(records[index][31:0]);
     segment_length = cycle_of(index);
@@ -407,6 +412,7 @@
     expected_status = '0;
     event_head = 0;
     event_tail = 0;
+    last_event = -1;
     for (int d = 0; d < 8; d++) begin
       stream_first[d] = 0;
       stream_end[d] = 0;
@@ -473,6 +479,18 @@
     end
   endtask
 
+  // rst_n of a restart cut must fall in cycles 1 to 4 of the last match event
+  task automatic check_restart_cut();
+    longint age;
+    age = cycle - last_event;
+    if (last_event < 0)
+      bench_error("rst_n fell for a cut in a restart, but no match event came before it");
+    else if (age < 1 || age > RESTART_CYCLES)
+      bench_error($sformatf("rst_n fell in cycle %0d of the last match event, outside its restart", age));
+    else
+      $display("NOTE rst_n fell in cycle %0d of the match event of cycle %0d", age, last_event);
+  endtask
+
   function automatic bit anchor_target(input int kind, input longint offset, output longint target);
     target = 0;
     case (kind)
@@ -734,6 +752,7 @@
     end else begin
       match_valid = match_now;
       match_domains = match_now ? match_now_domains : 8'h00;
+      if (match_now) last_event = cycle;
     end
     if (match_now && (segment_flags & HEADER_MEASURE) != 0) begin
       event_cycle[event_tail % 64] = cycle;
