--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -150,6 +150,7 @@
   longint cycle = -1;
   longint watchdog_cycles = 0;
   bit finished = 1'b0;
+  bit withdraw_step = 1'b0;
 
   int mismatches = 0;
   int bench_errors = 0;
@@ -885,6 +886,8 @@
             trst_n = 1'b1;
           end
         join_none
+      end else if (withdraw_step) begin
+        rel = cycle - base;
       end else begin
         rel = cycle - base;
         read_timed();
@@ -892,7 +895,7 @@
         measure_outputs();
         check_empty_events();
         if (next_kind < 0) begin
-          if (rel >= segment_length) finish_run();
+          if (rel >= segment_length) end_of_cases();
         end else begin
           longint target;
           if (anchor_target(next_kind, next_kind == ANCHOR_STATIC ? segment_length : next_offset, target)
@@ -907,8 +910,10 @@
         end
       end
       if (!finished) begin
-        fire_actions();
-        drive_inputs();
+        if (!withdraw_step) begin
+          fire_actions();
+          drive_inputs();
+        end
         if (cycle > watchdog_cycles) begin
           $display("MISMATCH watchdog: %0d cycles", cycle);
           mismatches++;
@@ -1222,4 +1227,145 @@
     end
   end
 
+  // memory test withdrawn by trst_n
+
+  localparam int PARK_LIMIT = 1000;
+  localparam int WITHDRAW_AFTER = 500;
+  localparam int DONE_LIMIT = 10000;
+
+  longint park_cycle = -1;
+
+  // the crossing_trst run ends on the same step, so that it also sees a test after a withdrawn one
+  task automatic end_of_cases();
+    if (test_name == "mbist" || test_name == "crossing_trst") begin
+      withdraw_step = 1'b1;
+      fork
+        withdrawn_test_step();
+      join_none
+    end else begin
+      finish_run();
+    end
+  endtask
+
+  task automatic watch_parked(input logic [47:0] timestamp);
+    longint limit;
+    limit = cycle + PARK_LIMIT;
+    while (vec_ready !== 8'h00 && cycle < limit) @(negedge clk);
+    if (vec_ready !== 8'h00)
+      note_error($sformatf("vec_ready 0x%0h, the memory test request parked no domain", vec_ready));
+    park_cycle = cycle;
+    while (!finished) begin
+      @(negedge clk);
+      check_value("vec_ready", 8'h00, vec_ready);
+      check_value("status_active", 8'h00, status_active);
+      check_value("match_restart", 1'b0, match_restart);
+      check_value("match_timestamp", timestamp, match_timestamp);
+      checks++;
+    end
+  endtask
+
+  task automatic withdrawn_test_step();
+    logic [31:0] value;
+    logic [19:0] status;
+    longint requested;
+    bit out;
+    wait (tap_queued == tap_taken && !tap_busy);
+    @(negedge clk);
+    segment_number++;
+    base = cycle;
+    rel = 0;
+
+    // both resets, then every domain started
+    rst_n = 1'b0;
+    trst_n = 1'b0;
+    vec_valid = '0;
+    match_valid = 1'b0;
+    match_domains = '0;
+    tap_state = TEST_LOGIC_RESET;
+    tap_ir = IR_IDCODE;
+    #(RESET_NS);
+    rst_n = 1'b1;
+    trst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    match_valid = 1'b1;
+    match_domains = 8'hFF;
+    @(negedge clk);
+    match_valid = 1'b0;
+    match_domains = '0;
+    repeat (8) @(negedge clk);
+    check_value("vec_ready", 8'hFF, vec_ready);
+    check_value("status_active", 8'hFF, status_active);
+    checks++;
+
+    // first request
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b1, 1'b0, out);
+    read_status(status);
+    tap_check(status[18:0] === 19'h0,
+              $sformatf("MBIST_STATUS 0x%05h after both resets, expected no test and no result", status));
+    ir_scan(IR_MBIST_START);
+    dr_scan(1, 32'h1, value);
+    fork
+      watch_parked(match_timestamp);
+    join_none
+    read_status(status);
+    tap_check(status === 20'h20000,
+              $sformatf("MBIST_STATUS 0x%05h after an accepted request, expected busy alone", status));
+    wait (park_cycle >= 0);
+    while (cycle < park_cycle + WITHDRAW_AFTER) @(negedge clk);
+
+    // trst_n during the test, and an event that the test must ignore
+    // the march takes at least 1280 cycles of reads, so the event falls well inside the test
+    trst_n = 1'b0;
+    tap_state = TEST_LOGIC_RESET;
+    tap_ir = IR_IDCODE;
+    #(RESET_NS);
+    trst_n = 1'b1;
+    @(negedge clk);
+    match_valid = 1'b1;
+    match_domains = 8'hFF;
+    @(negedge clk);
+    match_valid = 1'b0;
+    match_domains = '0;
+
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b1, 1'b0, out);
+    check_idcode("after trst_n during a memory test");
+    // the withdrawn test may still read busy until it ends, so the next request waits for busy to fall
+    forever begin
+      read_status(status);
+      tap_check(status[16:0] === 17'h0 && status[18] === 1'b0,
+                $sformatf("MBIST_STATUS 0x%05h after trst_n during the test, expected no result", status));
+      if (status[17] !== 1'b1) break;
+      if (cycle > park_cycle + DONE_LIMIT) begin
+        tap_check(1'b0, $sformatf("MBIST_STATUS 0x%05h, the withdrawn test still busy", status));
+        break;
+      end
+    end
+
+    // new request after the withdrawn one
+    ir_scan(IR_MBIST_START);
+    dr_scan(1, 32'h1, value);
+    requested = cycle;
+    read_status(status);
+    tap_check(status === 20'h20000,
+              $sformatf("MBIST_STATUS 0x%05h after the request that followed a withdrawn test, expected busy alone",
+                        status));
+    forever begin
+      read_status(status);
+      if (status[16] === 1'b1) begin
+        tap_check(status === 20'h1FFFF,
+                  $sformatf("MBIST_STATUS 0x%05h at done, expected pass 0xffff and neither busy nor refused", status));
+        break;
+      end
+      tap_check(status[15:0] === 16'h0, $sformatf("MBIST_STATUS 0x%05h shows pass bits without done", status));
+      if (cycle > requested + DONE_LIMIT) begin
+        tap_check(1'b0, $sformatf("memory test after the withdrawn one not done in %0d cycles, status 0x%05h",
+                                  DONE_LIMIT, status));
+        break;
+      end
+    end
+    finish_run();
+  endtask
+
 endmodule
