--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -333,7 +333,7 @@
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
-    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/grade_160";
     tap_trace = $test$plusargs("tap_trace");
     for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
     $readmemh({case_folder, "/", test_name, ".hex"}, records);
