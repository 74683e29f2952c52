--- a/rtl/crumhorn_tmu.sv
+++ b/rtl/crumhorn_tmu.sv
@@ -39,6 +39,7 @@
   logic                       core_rst_n;
   logic [47:0]                now;
   logic [47:0]                now_next;
+  logic                       now_upper_load;
   logic [15:0]                restart_lead;
   logic [7:0]                 event_stage1;
   logic [7:0]                 event_stage2;
@@ -89,15 +90,18 @@
   tmu_timeline u_timeline (
     .clk       (clk),
     .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
     .now_write (global_now_write),
     .now_data  (global_data),
     .now       (now),
-    .now_next  (now_next)
+    .now_next  (now_next),
+    .now_upper_load (now_upper_load)
   );
 
   tmu_realign u_realign (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .match_valid      (match_valid),
     .match_domains    (match_domains),
     .now              (now),
@@ -124,6 +128,7 @@
       .vec_data           (vec_data[80*domain +: 80]),
       .vec_ready          (vec_ready[domain]),
       .now_next           (now_next),
+      .now_upper_load     (now_upper_load),
       .event_stage1       (event_stage1[domain]),
       .event_stage2       (event_stage2[domain]),
       .event_stage3       (event_stage3[domain]),
@@ -171,6 +176,7 @@
   ) u_merge_tree (
     .clk                (clk),
     .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
     .candidate_valid    (candidate_valid),
     .candidate_fraction (candidate_fraction),
     .candidate_type     (candidate_type),
--- a/rtl/tmu_domain.sv
+++ b/rtl/tmu_domain.sv
@@ -9,6 +9,7 @@
   input  logic [79:0]                vec_data,
   output logic                       vec_ready,
   input  logic [47:0]                now_next,
+  input  logic                       now_upper_load,
   input  logic                       event_stage1,
   input  logic                       event_stage2,
   input  logic                       event_stage3,
@@ -66,6 +67,7 @@
   logic        sram_bist_read_enable;
   logic [7:0]  sram_bist_read_address;
   logic        slice_mbist_flush;
+  logic        bist_read_returning;
 
   // the sequencer sits in the centre, up to 2 mm from the slice, so its flush
   // pulse is registered on the way and acts one cycle after the event cancel
@@ -142,6 +144,7 @@
     .read_enable    (read_enable),
     .read_address   (read_address),
     .read_data      (read_data),
+    .bist_read_returning (bist_read_returning),
     .capture        (capture),
     .arrival_valid  (arrival_valid),
     .domain_idle    (domain_idle)
@@ -155,6 +158,7 @@
     .scan_en          (scan_en),
     .flush            (flush),
     .now_next         (now_next),
+    .now_upper_load   (now_upper_load),
     .arrival_valid    (arrival_valid),
     .arrival_marker   (capture[63:3]),
     .fill             (head_fill),
@@ -170,6 +174,7 @@
   tmu_mbist_collar u_collar (
     .clk                     (clk),
     .rst_n                   (rst_n),
+    .scan_en                 (scan_en),
     .bist_enable             (bist_enable),
     .bist_write              (bist_write),
     .bist_read               (bist_read),
@@ -186,6 +191,7 @@
     .sram_bist_read_address  (sram_bist_read_address),
     .capture_low             (capture[31:0]),
     .capture_high            (capture[63:32]),
+    .read_returning          (bist_read_returning),
     .fail                    (bist_fail)
   );
 
--- a/rtl/tmu_head_window.sv
+++ b/rtl/tmu_head_window.sv
@@ -6,6 +6,7 @@
   input  logic                       scan_en,
   input  logic                       flush,
   input  logic [47:0]                now_next,
+  input  logic                       now_upper_load,
   input  logic                       arrival_valid,
   input  logic [60:0]                arrival_marker,
   output logic [2:0]                 fill,
@@ -30,6 +31,32 @@
   logic [BUFFER_DEPTH-1:0]       head_next;
   logic [BUFFER_DEPTH-1:0]       tail_next;
   logic [2:0]                    fill_next;
+  logic                          now_upper_clk;
+
+  // now copy
+  // the upper bits equal the timeline's in every cycle, as both load on the same condition
+  tmu_clock_gate u_now_gate (
+    .clk         (clk),
+    .enable      (now_upper_load),
+    .test_enable (scan_en),
+    .gated_clk   (now_upper_clk)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      now_copy[7:0] <= '0;
+    end else begin
+      now_copy[7:0] <= now_next[7:0];
+    end
+  end
+
+  always_ff @(posedge now_upper_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      now_copy[47:8] <= '0;
+    end else begin
+      now_copy[47:8] <= now_next[47:8];
+    end
+  end
 
   // buffer entries, each loaded once on arrival
   for (genvar position = 0; position < BUFFER_DEPTH; position++) begin : g_entry
@@ -111,7 +138,6 @@
   // a flushed window releases nothing and reports nothing late
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      now_copy <= '0;
       head <= BUFFER_DEPTH'(1);
       tail <= BUFFER_DEPTH'(1);
       fill <= '0;
@@ -120,7 +146,6 @@
       release_type <= '0;
       late_event <= 1'b0;
     end else begin
-      now_copy <= now_next;
       if (flush) begin
         head <= BUFFER_DEPTH'(1);
         tail <= BUFFER_DEPTH'(1);
--- a/rtl/tmu_mbist_collar.sv
+++ b/rtl/tmu_mbist_collar.sv
@@ -1,6 +1,7 @@
 module tmu_mbist_collar (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        bist_enable,
   input  logic        bist_write,
   input  logic        bist_read,
@@ -17,33 +18,52 @@
   output logic [7:0]  sram_bist_read_address,
   input  logic [31:0] capture_low,
   input  logic [31:0] capture_high,
+  output logic        read_returning,
   output logic [1:0]  fail
 );
 
   logic        write_value;
   logic        expect_at_pins;
-  logic        read_returning;
   logic        expect_returning;
   logic        read_captured;
   logic        expect_captured;
   logic [31:0] expect_word;
   logic [1:0]  mismatch;
+  logic        test_load;
+  logic        test_clk;
 
   // macro pins
+  // the sequencer changes addresses and pattern only while the test enable is high, so their
+  // registers load only then and in the cycle after it falls
+  assign test_load = bist_enable || sram_bist_enable;
+
+  tmu_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (test_load),
+    .test_enable (scan_en),
+    .gated_clk   (test_clk)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sram_bist_enable <= 1'b0;
       sram_bist_write_enable <= 1'b0;
-      sram_bist_write_address <= '0;
-      write_value <= 1'b0;
       sram_bist_read_enable <= 1'b0;
-      sram_bist_read_address <= '0;
     end else begin
       sram_bist_enable <= bist_enable;
       sram_bist_write_enable <= bist_write;
+      sram_bist_read_enable <= bist_read;
+    end
+  end
+
+  always_ff @(posedge test_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sram_bist_write_address <= '0;
+      write_value <= 1'b0;
+      sram_bist_read_address <= '0;
+    end else begin
       sram_bist_write_address <= bist_write_address;
       write_value <= bist_write_value;
-      sram_bist_read_enable <= bist_read;
       sram_bist_read_address <= bist_read_address;
     end
   end
--- a/rtl/tmu_merge_tree.sv
+++ b/rtl/tmu_merge_tree.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           scan_en,
   input  logic [8*HEAD_DEPTH-1:0]        candidate_valid,
   input  logic [8*HEAD_DEPTH-1:0][7:0]   candidate_fraction,
   input  logic [8*HEAD_DEPTH-1:0][4:0]   candidate_type,
@@ -143,19 +144,75 @@
     end
   end
 
+  // candidate registers
+  // a candidate's data moves only with its valid bit, and every use of it is qualified by that
+  // bit, so each stage of each candidate loads only then
+  for (genvar member = 0; member < CANDIDATES; member++) begin : g_member
+    logic input_clk;
+    logic key_clk;
+    logic ranked_clk;
+
+    tmu_clock_gate u_input_gate (
+      .clk         (clk),
+      .enable      (candidate_valid[member]),
+      .test_enable (scan_en),
+      .gated_clk   (input_clk)
+    );
+
+    tmu_clock_gate u_key_gate (
+      .clk         (clk),
+      .enable      (input_valid[member]),
+      .test_enable (scan_en),
+      .gated_clk   (key_clk)
+    );
+
+    tmu_clock_gate u_ranked_gate (
+      .clk         (clk),
+      .enable      (key_valid[member]),
+      .test_enable (scan_en),
+      .gated_clk   (ranked_clk)
+    );
+
+    always_ff @(posedge input_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        input_fraction[member] <= '0;
+        input_type[member] <= '0;
+      end else begin
+        input_fraction[member] <= candidate_fraction[member];
+        input_type[member] <= candidate_type[member];
+      end
+    end
+
+    always_ff @(posedge key_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        key[member] <= '0;
+        key_type[member] <= '0;
+      end else begin
+        key[member] <= key_next[member];
+        key_type[member] <= input_type[member];
+      end
+    end
+
+    always_ff @(posedge ranked_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        ranked_leader[member] <= 1'b0;
+        ranked_rank[member] <= '0;
+        ranked_fraction[member] <= '0;
+        ranked_type[member] <= '0;
+      end else begin
+        ranked_leader[member] <= leader[member];
+        ranked_rank[member] <= rank[member];
+        ranked_fraction[member] <= key[member][KEY_BITS-1 -: 8];
+        ranked_type[member] <= key_type[member];
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       input_valid <= '0;
-      input_fraction <= '0;
-      input_type <= '0;
       key_valid <= '0;
-      key <= '0;
-      key_type <= '0;
       ranked_valid <= '0;
-      ranked_leader <= '0;
-      ranked_rank <= '0;
-      ranked_fraction <= '0;
-      ranked_type <= '0;
       lane_valid <= '0;
       lane_fraction <= '0;
       lane_type <= '0;
@@ -172,20 +229,8 @@
       overflow_event <= '0;
     end else begin
       input_valid <= candidate_valid;
-      input_fraction <= candidate_fraction;
-      input_type <= candidate_type;
-
       key_valid <= input_valid;
-      key <= key_next;
-      key_type <= input_type;
-
       ranked_valid <= key_valid;
-      ranked_leader <= leader;
-      ranked_rank <= rank;
-      for (int member = 0; member < CANDIDATES; member++) begin
-        ranked_fraction[member] <= key[member][KEY_BITS-1 -: 8];
-      end
-      ranked_type <= key_type;
 
       lane_valid <= select_valid;
       lane_fraction <= select_fraction;
--- a/rtl/tmu_queue.sv
+++ b/rtl/tmu_queue.sv
@@ -18,6 +18,7 @@
   output logic        read_enable,
   output logic [7:0]  read_address,
   input  logic [63:0] read_data,
+  input  logic        bist_read_returning,
   output logic [63:0] capture,
   output logic        arrival_valid,
   output logic        domain_idle
@@ -35,6 +36,12 @@
   logic [8:0]  unread_next;
   logic        write_clk;
   logic        pending_clk;
+  logic        write_address_load;
+  logic        write_address_clk;
+  logic        read_address_load;
+  logic        read_address_clk;
+  logic        capture_load;
+  logic [1:0]  capture_clk;
 
   // read decision
   // reads in flight count against the head buffer, so a read never finds it full
@@ -75,15 +82,47 @@
     end
   end
 
-  // pointers and read pipeline
-  // both addresses restart at 255, so the first marker after a flush goes to word 0
+  // addresses
+  // both restart at 255, so the first marker after a flush goes to word 0
+  assign write_address_load = flush || write_load;
+  assign read_address_load = flush || read_decision;
+
+  tmu_clock_gate u_write_address_gate (
+    .clk         (clk),
+    .enable      (write_address_load),
+    .test_enable (scan_en),
+    .gated_clk   (write_address_clk)
+  );
+
+  tmu_clock_gate u_read_address_gate (
+    .clk         (clk),
+    .enable      (read_address_load),
+    .test_enable (scan_en),
+    .gated_clk   (read_address_clk)
+  );
+
+  always_ff @(posedge write_address_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_address <= 8'hff;
+    end else begin
+      write_address <= flush ? 8'hff : write_address + 8'd1;
+    end
+  end
+
+  always_ff @(posedge read_address_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_address <= 8'hff;
+    end else begin
+      read_address <= flush ? 8'hff : read_address + 8'd1;
+    end
+  end
+
+  // read pipeline
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_enable <= 1'b0;
-      write_address <= 8'hff;
       pending_write <= 1'b0;
       read_enable <= 1'b0;
-      read_address <= 8'hff;
       read_data_valid <= 1'b0;
       arrival_valid <= 1'b0;
       unread <= '0;
@@ -92,20 +131,12 @@
     end else begin
       if (flush) begin
         write_enable <= 1'b0;
-        write_address <= 8'hff;
         pending_write <= 1'b0;
-        read_address <= 8'hff;
         read_data_valid <= 1'b0;
         arrival_valid <= 1'b0;
       end else begin
         write_enable <= write_load;
-        if (write_load) begin
-          write_address <= write_address + 8'd1;
-        end
         pending_write <= second_write;
-        if (read_decision) begin
-          read_address <= read_address + 8'd1;
-        end
         read_data_valid <= read_enable;
         arrival_valid <= read_data_valid;
       end
@@ -116,12 +147,25 @@
     end
   end
 
-  // capture registers sit at the macro pins and load at every edge
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      capture <= '0;
-    end else begin
-      capture <= read_data;
+  // capture registers
+  // they sit at the macro pins and load only at the edge that ends a read, from the queue or
+  // the memory test, with one gate for the registers of each macro
+  assign capture_load = read_data_valid || bist_read_returning;
+
+  for (genvar half = 0; half < 2; half++) begin : g_capture
+    tmu_clock_gate u_capture_gate (
+      .clk         (clk),
+      .enable      (capture_load),
+      .test_enable (scan_en),
+      .gated_clk   (capture_clk[half])
+    );
+
+    always_ff @(posedge capture_clk[half] or negedge rst_n) begin
+      if (!rst_n) begin
+        capture[32*half +: 32] <= '0;
+      end else begin
+        capture[32*half +: 32] <= read_data[32*half +: 32];
+      end
     end
   end
 
--- a/rtl/tmu_realign.sv
+++ b/rtl/tmu_realign.sv
@@ -1,6 +1,7 @@
 module tmu_realign (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        match_valid,
   input  logic [7:0]  match_domains,
   input  logic [47:0] now,
@@ -24,6 +25,10 @@
   logic [47:0] stage3_timestamp;
 
   logic        match_accept;
+  logic        restart_load;
+  logic        stage2_clk;
+  logic        stage3_clk;
+  logic        restart_clk;
 
   // events are ignored while a memory test runs
   assign match_accept = match_valid && !mbist_busy && !mbist_flush;
@@ -39,34 +44,71 @@
       match_named <= '0;
       stage2_valid <= 1'b0;
       stage2_named <= '0;
-      stage2_timestamp <= '0;
       stage3_valid <= 1'b0;
       stage3_named <= '0;
-      stage3_timestamp <= '0;
       match_restart <= 1'b0;
-      match_timestamp <= '0;
     end else begin
       match_taken <= match_accept;
       match_named <= match_accept ? match_domains : 8'd0;
 
       stage2_valid <= match_taken && !mbist_flush;
       stage2_named <= event_stage1;
-      if (match_taken) begin
-        stage2_timestamp <= now + 48'(restart_lead);
-      end
 
       // an event that names no domain keeps its place in the pipeline but restarts nothing, so
       // it neither pulses match_restart nor replaces the timestamp of the running domains
       stage3_valid <= stage2_valid && |event_stage2;
       stage3_named <= event_stage2;
-      if (stage2_valid) begin
-        stage3_timestamp <= stage2_timestamp;
-      end
-
-      match_restart <= stage3_valid && !mbist_flush;
-      if (stage3_valid && !mbist_flush) begin
-        match_timestamp <= stage3_timestamp;
-      end
+
+      match_restart <= restart_load;
+    end
+  end
+
+  // timestamps
+  // each stage loads only with an event in the stage before it
+  assign restart_load = stage3_valid && !mbist_flush;
+
+  tmu_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (match_taken),
+    .test_enable (scan_en),
+    .gated_clk   (stage2_clk)
+  );
+
+  tmu_clock_gate u_stage3_gate (
+    .clk         (clk),
+    .enable      (stage2_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage3_clk)
+  );
+
+  tmu_clock_gate u_restart_gate (
+    .clk         (clk),
+    .enable      (restart_load),
+    .test_enable (scan_en),
+    .gated_clk   (restart_clk)
+  );
+
+  always_ff @(posedge stage2_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage2_timestamp <= '0;
+    end else begin
+      stage2_timestamp <= now + 48'(restart_lead);
+    end
+  end
+
+  always_ff @(posedge stage3_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage3_timestamp <= '0;
+    end else begin
+      stage3_timestamp <= stage2_timestamp;
+    end
+  end
+
+  always_ff @(posedge restart_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      match_timestamp <= '0;
+    end else begin
+      match_timestamp <= stage3_timestamp;
     end
   end
 
--- a/rtl/tmu_timeline.sv
+++ b/rtl/tmu_timeline.sv
@@ -1,20 +1,43 @@
 module tmu_timeline (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        now_write,
   input  logic [47:0] now_data,
   output logic [47:0] now,
-  output logic [47:0] now_next
+  output logic [47:0] now_next,
+  output logic        now_upper_load
 );
 
+  logic upper_clk;
+
   // the slices register now_next, so their copies equal now in every cycle
   assign now_next = now_write ? now_data : now + 48'd1;
 
+  // the upper bits change only on a carry out of the low byte or a write, so their
+  // registers here and in every slice load only then
+  assign now_upper_load = now_write || &now[7:0];
+
+  tmu_clock_gate u_upper_gate (
+    .clk         (clk),
+    .enable      (now_upper_load),
+    .test_enable (scan_en),
+    .gated_clk   (upper_clk)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      now <= '0;
+      now[7:0] <= '0;
+    end else begin
+      now[7:0] <= now_next[7:0];
+    end
+  end
+
+  always_ff @(posedge upper_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      now[47:8] <= '0;
     end else begin
-      now <= now_next;
+      now[47:8] <= now_next[47:8];
     end
   end
 
--- a/rtl/tmu_vector_in.sv
+++ b/rtl/tmu_vector_in.sv
@@ -79,17 +79,30 @@
 
   // global registers take their writes from stream 0 alone
   if (DOMAIN == 0) begin : g_global
+    logic global_clk;
+
+    tmu_clock_gate u_global_gate (
+      .clk         (clk),
+      .enable      (port_lead || port_now),
+      .test_enable (scan_en),
+      .gated_clk   (global_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         global_lead_write <= 1'b0;
         global_now_write <= 1'b0;
-        global_data <= '0;
       end else begin
         global_lead_write <= port_lead && !flush;
         global_now_write <= port_now && !flush;
-        if (port_lead || port_now) begin
-          global_data <= port_word[47:0];
-        end
+      end
+    end
+
+    always_ff @(posedge global_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        global_data <= '0;
+      end else begin
+        global_data <= port_word[47:0];
       end
     end
   end else begin : g_local
