--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -145,7 +145,6 @@
   logic [191:0] records [0:RECORD_LIMIT-1];
   string test_name;
   string case_folder;
-  string release_folder;
   real period_ns;
   longint cycle = -1;
   longint watchdog_cycles = 0;
@@ -349,17 +348,7 @@
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
-    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
-    // a case that release 1.4 changes or adds stands in its own folder below the block's
-    if (!$value$plusargs("release_cases=%s", release_folder)) release_folder = {case_folder, "/release_1.4"};
-    begin
-      int file;
-      file = $fopen({release_folder, "/", test_name, ".hex"}, "r");
-      if (file != 0) begin
-        $fclose(file);
-        case_folder = release_folder;
-      end
-    end
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/release_2.1";
     $display("NOTE case %s/%s.hex", case_folder, test_name);
     tap_trace = $test$plusargs("tap_trace");
     for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
