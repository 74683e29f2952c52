--- a/rtl/tmu_realign.sv
+++ b/rtl/tmu_realign.sv
@@ -55,7 +55,9 @@
         stage2_timestamp <= now + 48'(restart_lead);
       end
 
-      stage3_valid <= stage2_valid && !mbist_flush;
+      // an event that names no domain keeps its place in the pipeline but restarts nothing, so
+      // it neither pulses match_restart nor replaces the timestamp of the running domains
+      stage3_valid <= stage2_valid && |event_stage2;
       stage3_named <= event_stage2;
       if (stage2_valid) begin
         stage3_timestamp <= stage2_timestamp;
