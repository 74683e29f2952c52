--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -29,8 +29,10 @@
   localparam int HEADER_ACCESS_AFTER_TRST = 8;
   localparam int HEADER_TEST_MODE = 16;
   localparam int HEADER_RESTART_CUT = 32;
+  localparam int HEADER_EMPTY_EVENTS = 64;
 
   localparam int RESTART_CYCLES = 4;
+  localparam int EMPTY_LIMIT = 64;
 
   localparam int ANCHOR_STATIC = 0;
   localparam int ANCHOR_UPDATE = 1;
@@ -143,6 +145,7 @@
   logic [191:0] records [0:RECORD_LIMIT-1];
   string test_name;
   string case_folder;
+  string release_folder;
   real period_ns;
   longint cycle = -1;
   longint watchdog_cycles = 0;
@@ -173,6 +176,14 @@
   bit segment_started = 1'b0;
   longint last_event = -1;
 
+  // events that name no domain, each judged in its cycle 4
+  longint empty_cycle [EMPTY_LIMIT];
+  int empty_head = 0;
+  int empty_tail = 0;
+  longint empty_checked = 0;
+  longint segment_empty_checked = 0;
+  logic [47:0] timestamp_before = '0;
+
   int stream_first [8];
   int stream_end [8];
   int stream_pointer [8];
@@ -295,6 +306,8 @@
     string verdict;
     if (finished) return;
     finished = 1'b1;
+    close_empty_events();
+    $display("NOTE events without a domain checked: %0d", empty_checked);
     if (checks == 0) begin
       reports[report_count % REPORT_LIMIT] = "no output was checked";
       report_count++;
@@ -337,6 +350,17 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
     if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    // a case that release 1.4 changes or adds stands in its own folder below the block's
+    if (!$value$plusargs("release_cases=%s", release_folder)) release_folder = {case_folder, "/release_1.4"};
+    begin
+      int file;
+      file = $fopen({release_folder, "/", test_name, ".hex"}, "r");
+      if (file != 0) begin
+        $fclose(file);
+        case_folder = release_folder;
+      end
+    end
+    $display("NOTE case %s/%s.hex", case_folder, test_name);
     tap_trace = $test$plusargs("tap_trace");
     for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
     $readmemh({case_folder, "/", test_name, ".hex"}, records);
@@ -372,6 +396,7 @@
   task automatic start_segment(input int index);
     int pointer;
     int stream;
+    if (segment_started) close_empty_events();
     if ((int'(records[index][79:64]) & HEADER_RESTART_CUT) != 0) check_restart_cut();
     header_index = index;
     segment_number = int'(records[index][31:0]);
@@ -491,6 +516,35 @@
       $display("NOTE rst_n fell in cycle %0d of the match event of cycle %0d", age, last_event);
   endtask
 
+  // an empty event gives no match_restart in its cycle 4 and leaves match_timestamp as it was
+  task automatic check_empty_events();
+    while (empty_head != empty_tail && empty_cycle[empty_head % EMPTY_LIMIT] + 4 <= cycle) begin
+      longint taken;
+      taken = empty_cycle[empty_head % EMPTY_LIMIT];
+      if (taken + 4 == cycle) begin
+        if (match_restart !== 1'b0)
+          note_error($sformatf("match_restart %b in cycle 4 of the event of cycle %0d, which names no domain",
+                               match_restart, taken));
+        if (match_timestamp !== timestamp_before)
+          note_error($sformatf("match_timestamp moved from 0x%0h to 0x%0h in cycle 4 of the event of cycle %0d, %s",
+                               timestamp_before, match_timestamp, taken, "which names no domain"));
+        empty_checked++;
+        segment_empty_checked++;
+      end
+      empty_head++;
+    end
+    timestamp_before = match_timestamp;
+  endtask
+
+  // a segment made to hold empty events must have had one judged
+  task automatic close_empty_events();
+    if ((segment_flags & HEADER_EMPTY_EVENTS) != 0 && segment_empty_checked == 0)
+      bench_error($sformatf("segment %0d holds events without a domain, but none was checked", segment_number));
+    empty_head = 0;
+    empty_tail = 0;
+    segment_empty_checked = 0;
+  endtask
+
   function automatic bit anchor_target(input int kind, input longint offset, output longint target);
     target = 0;
     case (kind)
@@ -746,15 +800,26 @@
   task automatic drive_inputs();
     if (segment_started && (segment_flags & HEADER_EXACT_RESET) == 0 && rel == release_cycle()) rst_n = 1'b1;
 
+    // a probe names domain 0, since an event without a domain gives no match_restart to find it by;
+    // probes run only while the outputs are masked, so that restart is not judged
     if (probing) begin
       match_valid = 1'b1;
-      match_domains = '0;
+      match_domains = 8'h01;
     end else begin
       match_valid = match_now;
       match_domains = match_now ? match_now_domains : 8'h00;
       if (match_now) last_event = cycle;
+      if (match_now && match_now_domains == 8'h00 && rst_n === 1'b1 && rel >= segment_release + 2) begin
+        if (empty_tail - empty_head < EMPTY_LIMIT) begin
+          empty_cycle[empty_tail % EMPTY_LIMIT] = cycle;
+          empty_tail++;
+        end else begin
+          bench_error("too many events without a domain in flight");
+        end
+      end
     end
-    if (match_now && (segment_flags & HEADER_MEASURE) != 0) begin
+    // an empty event shows no restart, so the restart measure leaves it out
+    if (match_now && match_now_domains != 8'h00 && (segment_flags & HEADER_MEASURE) != 0) begin
       event_cycle[event_tail % 64] = cycle;
       event_domains[event_tail % 64] = match_now_domains;
       event_tail++;
@@ -825,6 +890,7 @@
         read_timed();
         compare_outputs();
         measure_outputs();
+        check_empty_events();
         if (next_kind < 0) begin
           if (rel >= segment_length) finish_run();
         end else begin
