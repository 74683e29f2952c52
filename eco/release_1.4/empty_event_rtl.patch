--- a/rtl/tmu_realign.sv
+++ b/rtl/tmu_realign.sv
@@ -61,8 +61,10 @@
         stage3_timestamp <= stage2_timestamp;
       end
 
-      match_restart <= stage3_valid && !mbist_flush;
-      if (stage3_valid && !mbist_flush) begin
+      // an event that names no domain keeps its place in the pipeline but restarts nothing, so
+      // it neither pulses match_restart nor replaces the timestamp of the running domains
+      match_restart <= stage3_valid && |event_stage3;
+      if (stage3_valid && |event_stage3) begin
         match_timestamp <= stage3_timestamp;
       end
     end
