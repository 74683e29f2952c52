--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -349,7 +349,7 @@
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
-    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/release_1.6";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/release_2.3";
     $display("NOTE case %s/%s.hex", case_folder, test_name);
     tap_trace = $test$plusargs("tap_trace");
     for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
