`timescale 1ns / 1ps

module tmu_tb;

  localparam int RECORD_LIMIT = 1 << 18;
  localparam int ACTION_LIMIT = 64;
  localparam int TAP_QUEUE = 64;
  localparam int PENDING_LIMIT = 1024;
  localparam int REPORT_LIMIT = 100;
  localparam int STOP_AFTER = 500;
  localparam logic [31:0] IDCODE = 32'h1C7A5001;
  localparam real RESET_NS = 150.0;

  localparam int TAG_HEADER = 1;
  localparam int TAG_WORD = 2;
  localparam int TAG_MATCH = 3;
  localparam int TAG_READY = 4;
  localparam int TAG_EDGES = 5;
  localparam int TAG_RESTART = 6;
  localparam int TAG_STATUS = 7;
  localparam int TAG_ACTION = 8;
  localparam int TAG_MASK = 9;
  localparam int TAG_FIGURE = 10;
  localparam int TAG_END = 15;

  localparam int HEADER_EXACT_RESET = 1;
  localparam int HEADER_MEASURE = 2;
  localparam int HEADER_TRST_TOGETHER = 4;
  localparam int HEADER_ACCESS_AFTER_TRST = 8;
  localparam int HEADER_TEST_MODE = 16;

  localparam int ANCHOR_STATIC = 0;
  localparam int ANCHOR_UPDATE = 1;
  localparam int ANCHOR_TEST_END = 2;
  localparam int ANCHOR_PROBE = 3;
  localparam int ANCHOR_DONE = 4;

  localparam int OP_IDCODE = 1;
  localparam int OP_MBIST_START = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_POLL_DONE = 4;
  localparam int OP_TRST = 5;
  localparam int OP_PROBE = 6;
  localparam int OP_POLICY = 8;
  localparam int OP_IDCODE_AFTER_TRST = 9;
  localparam int OP_SCAN_IN_TRST = 10;
  localparam int OP_PAUSE_SCANS = 11;

  localparam int POLICY_CLEAN = 0;
  localparam int POLICY_OPEN = 1;
  localparam int POLICY_COMPLETE = 2;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  // ports of the design

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] vec_valid = '0;
  wire [7:0] vec_ready;
  logic [639:0] vec_data = '0;
  wire [3:0] edge_valid;
  wire [31:0] edge_fraction;
  wire [19:0] edge_type;
  wire [11:0] edge_domain;
  wire [31:0] edge_merged;
  wire edge_overflow;
  logic match_valid = 1'b0;
  logic [7:0] match_domains = '0;
  wire match_restart;
  wire [47:0] match_timestamp;
  wire [7:0] status_late;
  wire [7:0] status_overflow;
  wire [7:0] status_error;
  wire [7:0] status_active;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  crumhorn_tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .edge_valid(edge_valid),
    .edge_fraction(edge_fraction),
    .edge_type(edge_type),
    .edge_domain(edge_domain),
    .edge_merged(edge_merged),
    .edge_overflow(edge_overflow),
    .match_valid(match_valid),
    .match_domains(match_domains),
    .match_restart(match_restart),
    .match_timestamp(match_timestamp),
    .status_late(status_late),
    .status_overflow(status_overflow),
    .status_error(status_error),
    .status_active(status_active),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state

  logic [191:0] records [0:RECORD_LIMIT-1];
  string test_name;
  string case_folder;
  real period_ns;
  longint cycle = -1;
  longint watchdog_cycles = 0;
  bit finished = 1'b0;

  int mismatches = 0;
  int bench_errors = 0;
  longint checks = 0;
  longint tap_checks = 0;
  longint edges_seen = 0;
  string reports [0:REPORT_LIMIT-1];
  int report_count = 0;

  // segment state

  int header_index;
  int segment_number;
  longint base;
  longint rel;
  longint segment_length;
  longint segment_release;
  int segment_flags;
  int timed_pointer;
  int segment_end;
  int next_header;
  int next_kind;
  longint next_offset;
  bit segment_started = 1'b0;

  int stream_first [8];
  int stream_end [8];
  int stream_pointer [8];
  bit offering [8];
  longint last_accept [8];
  longint last_vector [8];

  int action_record [ACTION_LIMIT];
  bit action_fired [ACTION_LIMIT];
  int action_count;

  logic [7:0] expected_ready;
  logic [100:0] expected_edges;
  logic [48:0] expected_match;
  logic [31:0] expected_status;
  longint mask_until [4];
  bit test_mask;
  bit match_now;
  logic [7:0] match_now_domains;

  longint update_cycle;
  longint probe_cycle;
  longint done_cycle;
  longint test_length = -1;
  bit probing = 1'b0;
  bit probe_measure = 1'b0;
  longint probe_started;

  // figures

  longint figure_from = -1;
  longint figure_to = -1;
  longint figure_edges = 0;
  longint figure_cycles = 0;
  bit print_latency = 1'b0;
  longint latency_max = -1;
  longint latency_count = 0;
  longint restart_max = -1;
  longint restart_count = 0;

  longint start_time [8];
  longint pending_due [8][PENDING_LIMIT];
  int pending_fraction [8][PENDING_LIMIT];
  int pending_head [8];
  int pending_tail [8];
  longint discard_from [8];
  longint discard_to [8];
  longint event_cycle [64];
  int event_domains [64];
  int event_head;
  int event_tail;

  // test access port state

  int tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_ir = IR_IDCODE;
  int tap_queue_record [TAP_QUEUE];
  int tap_queue_op [TAP_QUEUE];
  longint tap_queue_base [TAP_QUEUE];
  int tap_queued = 0;
  int tap_taken = 0;
  bit tap_busy = 1'b0;
  bit tap_mark_update = 1'b0;
  bit tap_mask_update = 1'b0;
  bit tap_trace = 1'b0;

  // clocks

  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck is free-running and unrelated to clk
  initial begin
    #13.3;
    forever #25.0 tck = ~tck;
  end

  // record fields

  function automatic int tag_of(int index);
    return int'(records[index][191:184]);
  endfunction

  function automatic longint cycle_of(int index);
    return longint'(records[index][183:152]);
  endfunction

  function automatic longint signed_field(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  // reporting

  task automatic note_error(input string text);
    string line;
    line = $sformatf("cycle %0d (segment %0d, cycle %0d of it): %s", cycle, segment_number, rel, text);
    $display("MISMATCH %s", line);
    if (report_count < REPORT_LIMIT) begin
      reports[report_count] = line;
      report_count++;
    end
    mismatches++;
    if (mismatches >= STOP_AFTER) finish_run();
  endtask

  task automatic check_value(input string signal, input logic [127:0] expected, input logic [127:0] seen);
    if (seen !== expected)
      note_error($sformatf("%s expected 0x%0h seen 0x%0h", signal, expected, seen));
  endtask

  task automatic bench_error(input string text);
    bench_errors++;
    note_error(text);
  endtask

  task automatic finish_run();
    string verdict;
    if (finished) return;
    finished = 1'b1;
    if (checks == 0) begin
      reports[report_count % REPORT_LIMIT] = "no output was checked";
      report_count++;
      mismatches++;
    end
    if (tap_busy || tap_queued != tap_taken) begin
      $display("MISMATCH test access port operations still open at the end");
      mismatches++;
    end
    if (figure_from >= 0) begin
      if (figure_cycles == 0) begin
        $display("MISMATCH no cycle in the throughput window");
        mismatches++;
      end else begin
        $display("FIGURE edges_per_cycle %0.2f", real'(figure_edges) / real'(figure_cycles));
      end
    end
    if (print_latency) begin
      if (latency_count == 0 || restart_count == 0) begin
        $display("MISMATCH latency figures not measured");
        mismatches++;
      end else begin
        $display("FIGURE due_latency_cycles %0d", latency_max);
        $display("FIGURE restart_cycles %0d", restart_max);
      end
    end
    $display("SUMMARY test=%s cycles=%0d segments=%0d edges=%0d checks=%0d tap_checks=%0d mismatches=%0d",
             test_name, cycle, segment_number + 1, edges_seen, checks, tap_checks, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      for (int i = 0; i < report_count && i < REPORT_LIMIT; i++) $error("%s", reports[i]);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // case loading

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    tap_trace = $test$plusargs("tap_trace");
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh({case_folder, "/", test_name, ".hex"}, records);
    if (tag_of(0) != TAG_HEADER) begin
      $display("MISMATCH no case file for test %s in %s", test_name, case_folder);
      mismatches++;
      finish_run();
    end
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      if (tag_of(i) == TAG_END) begin
        watchdog_cycles = cycle_of(i);
        break;
      end
    end
    if (watchdog_cycles == 0) begin
      $display("MISMATCH case file has no end record");
      mismatches++;
      finish_run();
    end
  end

  // a hang of the bench itself is caught by time as well
  initial begin
    #1000;
    #(real'(watchdog_cycles) * period_ns * 2.0);
    $display("MISMATCH watchdog: simulation time exceeded");
    mismatches++;
    finish_run();
  end

  // segments

  task automatic start_segment(input int index);
    int pointer;
    int stream;
    header_index = index;
    segment_number = int'(records[index][31:0]);
    segment_length = cycle_of(index);
    segment_release = longint'(records[index][151:120]);
    segment_flags = int'(records[index][79:64]);
    segment_end = index + 1 + int'(records[index][63:32]);
    next_header = segment_end;
    if (tag_of(next_header) == TAG_HEADER) begin
      next_kind = int'(records[next_header][119:112]);
      next_offset = signed_field(records[next_header][111:80]);
    end else begin
      next_kind = -1;
    end
    base = cycle;
    rel = 0;
    segment_started = 1'b1;

    rst_n = 1'b0;
    vec_valid = '0;
    match_now = 1'b0;
    // test_mode moves 1 ns into the reset, once the synchronizer is cleared, so that the reset mux cannot glitch high
    fork
      begin
        #1.0;
        test_mode = (segment_flags & HEADER_TEST_MODE) != 0;
      end
    join_none
    probing = 1'b0;
    test_mask = 1'b0;
    update_cycle = -1;
    probe_cycle = -1;
    done_cycle = -1;
    for (int g = 0; g < 4; g++) mask_until[g] = 0;
    expected_ready = '0;
    expected_edges = '0;
    expected_match = '0;
    expected_status = '0;
    event_head = 0;
    event_tail = 0;
    for (int d = 0; d < 8; d++) begin
      stream_first[d] = 0;
      stream_end[d] = 0;
      offering[d] = 1'b0;
      last_accept[d] = -1000000000;
      last_vector[d] = -1000000000;
      pending_head[d] = 0;
      pending_tail[d] = 0;
      start_time[d] = 0;
      discard_from[d] = -1;
      discard_to[d] = -1;
    end

    pointer = index + 1;
    for (int d = 0; d < 8; d++) stream_first[d] = -1;
    while (pointer < segment_end && tag_of(pointer) == TAG_WORD) begin
      stream = int'(records[pointer][151:144]);
      if (stream_first[stream] < 0) stream_first[stream] = pointer;
      stream_end[stream] = pointer + 1;
      pointer++;
    end
    for (int d = 0; d < 8; d++) begin
      if (stream_first[d] < 0) begin
        stream_first[d] = 0;
        stream_end[d] = 0;
      end
      stream_pointer[d] = stream_first[d];
    end
    action_count = 0;
    while (pointer < segment_end && tag_of(pointer) == TAG_ACTION) begin
      if (action_count < ACTION_LIMIT) begin
        action_record[action_count] = pointer;
        action_fired[action_count] = 1'b0;
        action_count++;
      end
      pointer++;
    end
    timed_pointer = pointer;

    if ((segment_flags & HEADER_EXACT_RESET) != 0) begin
      fork
        begin
          longint started;
          started = base;
          #(RESET_NS);
          rst_n = 1'b1;
          if (cycle - started != segment_release)
            bench_error($sformatf("rst_n rose in cycle %0d of the segment, not %0d; check the clock period",
                                  cycle - started, segment_release));
        end
      join_none
    end
    if ((segment_flags & HEADER_TRST_TOGETHER) != 0) begin
      trst_n = 1'b0;
      tap_state = TEST_LOGIC_RESET;
      tap_ir = IR_IDCODE;
      fork
        begin
          #(RESET_NS);
          trst_n = 1'b1;
          if ((segment_flags & HEADER_ACCESS_AFTER_TRST) != 0) queue_tap(OP_IDCODE_AFTER_TRST, 0);
        end
      join_none
    end
  endtask

  function automatic bit anchor_target(input int kind, input longint offset, output longint target);
    target = 0;
    case (kind)
      ANCHOR_STATIC: begin
        target = base + offset;
        return 1'b1;
      end
      ANCHOR_UPDATE: begin
        target = update_cycle + offset;
        return update_cycle >= 0;
      end
      ANCHOR_TEST_END: begin
        target = update_cycle + test_length + offset;
        return update_cycle >= 0 && test_length >= 0;
      end
      ANCHOR_PROBE: begin
        target = probe_cycle + offset;
        return probe_cycle >= 0;
      end
      ANCHOR_DONE: begin
        target = done_cycle + offset;
        return done_cycle >= 0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // timed records of the current cycle

  task automatic read_timed();
    match_now = 1'b0;
    while (timed_pointer < segment_end && cycle_of(timed_pointer) <= rel) begin
      case (tag_of(timed_pointer))
        TAG_MATCH: begin
          match_now = 1'b1;
          match_now_domains = records[timed_pointer][7:0];
        end
        TAG_READY: expected_ready = records[timed_pointer][7:0];
        TAG_EDGES: expected_edges = records[timed_pointer][100:0];
        TAG_RESTART: expected_match = records[timed_pointer][48:0];
        TAG_STATUS: expected_status = records[timed_pointer][31:0];
        TAG_MASK: begin
          for (int g = 0; g < 4; g++)
            if (records[timed_pointer][g]) mask_until[g] = longint'(records[timed_pointer][63:32]);
        end
        TAG_FIGURE: begin
          if (records[timed_pointer][71:64] == 8'd1) begin
            figure_from = base + cycle_of(timed_pointer);
            figure_to = base + longint'(records[timed_pointer][63:32]);
          end else begin
            print_latency = 1'b1;
          end
        end
        default: bench_error($sformatf("unknown record 0x%0h at %0d", tag_of(timed_pointer), timed_pointer));
      endcase
      timed_pointer++;
    end
  endtask

  // comparison with the model

  function automatic bit masked(input int group);
    return test_mask || rel < mask_until[group];
  endfunction

  task automatic compare_outputs();
    if (rel < 1) return;
    if (!masked(0)) begin
      check_value("vec_ready", expected_ready, vec_ready);
      checks++;
    end
    if (!masked(1)) begin
      check_value("edge_valid", expected_edges[100:97], edge_valid);
      check_value("edge_overflow", expected_edges[96], edge_overflow);
      check_value("edge_fraction", expected_edges[95:64], edge_fraction);
      check_value("edge_type", expected_edges[63:44], edge_type);
      check_value("edge_domain", expected_edges[43:32], edge_domain);
      check_value("edge_merged", expected_edges[31:0], edge_merged);
      checks++;
    end
    if (!masked(2)) begin
      check_value("match_restart", expected_match[48], match_restart);
      check_value("match_timestamp", expected_match[47:0], match_timestamp);
      checks++;
    end
    if (!masked(3)) begin
      check_value("status_late", expected_status[31:24], status_late);
      check_value("status_overflow", expected_status[23:16], status_overflow);
      check_value("status_error", expected_status[15:8], status_error);
      check_value("status_active", expected_status[7:0], status_active);
      checks++;
    end
  endtask

  // throughput and latency measured from the outputs

  task automatic measure_outputs();
    int lane_edges;
    lane_edges = 0;
    for (int i = 0; i < 4; i++) if (edge_valid[i] === 1'b1) lane_edges++;
    edges_seen += lane_edges;
    if (figure_from >= 0 && cycle >= figure_from && cycle < figure_to) begin
      figure_edges += lane_edges;
      figure_cycles++;
    end

    if (probing && match_restart === 1'b1) begin
      probing = 1'b0;
      probe_cycle = cycle - 4;
      if (probe_measure) begin
        test_length = probe_cycle - update_cycle;
        $display("NOTE memory test measured at %0d cycles from Update-DR to the first event taken",
                 test_length);
      end
    end

    if ((segment_flags & HEADER_MEASURE) == 0) return;
    if (match_restart === 1'b1 && event_head != event_tail) begin
      longint taken;
      int domains;
      taken = event_cycle[event_head % 64];
      domains = event_domains[event_head % 64];
      event_head++;
      if (cycle - taken > restart_max) restart_max = cycle - taken;
      restart_count++;
      for (int d = 0; d < 8; d++) begin
        if (domains[d]) begin
          int kept;
          start_time[d] = longint'(match_timestamp) << 8;
          kept = pending_tail[d];
          for (int k = pending_head[d]; k < pending_tail[d]; k++) begin
            if (pending_due[d][k % PENDING_LIMIT] > taken + 2) begin
              kept = k;
              break;
            end
          end
          pending_tail[d] = kept;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (edge_valid[i] !== 1'b1) continue;
      for (int d = 0; d < 8; d++) begin
        if (edge_merged[8 * i + d] !== 1'b1) continue;
        while (pending_head[d] != pending_tail[d]) begin
          int k;
          k = pending_head[d] % PENDING_LIMIT;
          if (pending_fraction[d][k] == int'(edge_fraction[8 * i +: 8]) && cycle - pending_due[d][k] <= 64)
            break;
          pending_head[d]++;
        end
        if (pending_head[d] != pending_tail[d]) begin
          longint latency;
          latency = cycle - pending_due[d][pending_head[d] % PENDING_LIMIT];
          pending_head[d]++;
          if (latency > latency_max) latency_max = latency;
          latency_count++;
        end
      end
    end
  endtask

  task automatic note_vector(input int d, input logic [79:0] word);
    longint time0;
    longint time1;
    longint first_edge;
    if ((segment_flags & HEADER_MEASURE) == 0) return;
    if (rel >= discard_from[d] && rel <= discard_to[d]) return;
    time0 = start_time[d] + longint'(word[45:28]);
    time1 = start_time[d] + longint'(word[27:10]);
    start_time[d] += longint'(word[77:46]);
    if (word[27:10] < word[45:28]) begin
      push_pending(d, time1, word[4:0]);
      push_pending(d, time0, word[9:5]);
    end else begin
      push_pending(d, time0, word[9:5]);
      push_pending(d, time1, word[4:0]);
    end
  endtask

  task automatic push_pending(input int d, input longint edge_time, input logic [4:0] edge_kind);
    if (edge_kind == 5'd0) return;
    if (pending_tail[d] - pending_head[d] >= PENDING_LIMIT) return;
    pending_due[d][pending_tail[d] % PENDING_LIMIT] = (edge_time >>> 8) + base + segment_release + 2;
    pending_fraction[d][pending_tail[d] % PENDING_LIMIT] = int'(edge_time & 255);
    pending_tail[d]++;
  endtask

  // actions

  task automatic fire_actions();
    for (int i = 0; i < action_count; i++) begin
      int index;
      int op;
      longint target;
      if (action_fired[i]) continue;
      index = action_record[i];
      op = int'(records[index][151:144]);
      if (!anchor_target(int'(records[index][143:136]), signed_field(records[index][135:104]), target))
        continue;
      if (cycle < target) continue;
      action_fired[i] = 1'b1;
      case (op)
        OP_TRST: pulse_trst(index);
        OP_PROBE: begin
          probing = 1'b1;
          probe_measure = records[index][72];
          probe_started = cycle;
        end
        default: queue_tap(op, index);
      endcase
    end
  endtask

  task automatic pulse_trst(input int index);
    longint length_ns;
    int flags;
    length_ns = longint'(records[index][103:72]);
    flags = int'(records[index][71:40]);
    trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tap_ir = IR_IDCODE;
    if ((flags & 1) != 0) queue_tap(OP_SCAN_IN_TRST, index);
    fork
      begin
        #(real'(length_ns));
        trst_n = 1'b1;
        tap_state = TEST_LOGIC_RESET;
        tap_ir = IR_IDCODE;
        if ((flags & 2) != 0) queue_tap(OP_IDCODE_AFTER_TRST, index);
      end
    join_none
  endtask

  task automatic queue_tap(input int op, input int index);
    if (tap_queued - tap_taken >= TAP_QUEUE) begin
      bench_error("test access port queue full");
      return;
    end
    tap_queue_op[tap_queued % TAP_QUEUE] = op;
    tap_queue_record[tap_queued % TAP_QUEUE] = index;
    tap_queue_base[tap_queued % TAP_QUEUE] = base;
    tap_queued++;
  endtask

  // in test mode rst_n bypasses its two-stage synchronizer, so it rises in the first cycle of the model
  function automatic longint release_cycle();
    return (segment_flags & HEADER_TEST_MODE) != 0 ? segment_release + 2 : segment_release;
  endfunction

  // stream words and match events of the current cycle

  task automatic drive_inputs();
    if (segment_started && (segment_flags & HEADER_EXACT_RESET) == 0 && rel == release_cycle()) rst_n = 1'b1;

    if (probing) begin
      match_valid = 1'b1;
      match_domains = '0;
    end else begin
      match_valid = match_now;
      match_domains = match_now ? match_now_domains : 8'h00;
    end
    if (match_now && (segment_flags & HEADER_MEASURE) != 0) begin
      event_cycle[event_tail % 64] = cycle;
      event_domains[event_tail % 64] = match_now_domains;
      event_tail++;
      for (int d = 0; d < 8; d++) begin
        if (match_now_domains[d]) begin
          discard_from[d] = rel + 1;
          discard_to[d] = rel + 3;
        end
      end
    end

    for (int d = 0; d < 8; d++) begin
      bit ready;
      ready = vec_ready[d] === 1'b1;
      if (!offering[d]) begin
        while (stream_pointer[d] < stream_end[d]) begin
          longint stop;
          stop = longint'(records[stream_pointer[d]][127:96]);
          if (stop != 0 && rel >= stop) stream_pointer[d]++;
          else break;
        end
        if (stream_pointer[d] < stream_end[d]) begin
          logic [191:0] entry;
          bit is_vector;
          entry = records[stream_pointer[d]];
          is_vector = entry[79:78] == 2'b00;
          if (rel >= cycle_of(stream_pointer[d]) && rel >= last_accept[d] + longint'(entry[143:136])
              && (!is_vector || rel >= last_vector[d] + longint'(entry[135:128])))
            offering[d] = 1'b1;
        end
      end
      if (offering[d]) begin
        logic [79:0] word;
        word = records[stream_pointer[d]][79:0];
        vec_valid[d] = 1'b1;
        vec_data[80 * d +: 80] = word;
        if (ready) begin
          offering[d] = 1'b0;
          stream_pointer[d]++;
          last_accept[d] = rel;
          if (word[79:78] == 2'b00) begin
            last_vector[d] = rel;
            note_vector(d, word);
          end
        end
      end else begin
        vec_valid[d] = 1'b0;
      end
    end
  endtask

  // the clock cycle

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      if (!segment_started) begin
        start_segment(0);
        read_timed();
        fork
          begin
            #(RESET_NS);
            trst_n = 1'b1;
          end
        join_none
      end else begin
        rel = cycle - base;
        read_timed();
        compare_outputs();
        measure_outputs();
        if (next_kind < 0) begin
          if (rel >= segment_length) finish_run();
        end else begin
          longint target;
          if (anchor_target(next_kind, next_kind == ANCHOR_STATIC ? segment_length : next_offset, target)
              && cycle >= target) begin
            start_segment(next_header);
            read_timed();
          end else if (rel > segment_length) begin
            bench_error($sformatf("the next segment did not start by cycle %0d of this one", segment_length));
            start_segment(next_header);
            read_timed();
          end
        end
      end
      if (!finished) begin
        fire_actions();
        drive_inputs();
        if (cycle > watchdog_cycles) begin
          $display("MISMATCH watchdog: %0d cycles", cycle);
          mismatches++;
          finish_run();
        end
      end
    end
  end

  // test access port

  function automatic int tap_next(input int state, input bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (tap_trace)
      $display("TAP cycle %0d state %0d tms %b tdi %b tdo %b trst_n %b", cycle, tap_state, mode, data, out, trst_n);
    if (trst_n !== 1'b1) begin
      tap_state = TEST_LOGIC_RESET;
    end else begin
      tap_state = tap_next(tap_state, mode);
      if (tap_state == UPDATE_DR && tap_mark_update) begin
        tap_mark_update = 1'b0;
        update_cycle = cycle;
        if (tap_mask_update) test_mask = 1'b1;
        tap_mask_update = 1'b0;
      end
    end
  endtask

  task automatic tap_to_idle();
    bit out;
    if (tap_state == RUN_TEST_IDLE) return;
    if (tap_state != TEST_LOGIC_RESET) begin
      for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, out);
      tap_ir = IR_IDCODE;
    end
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_check(input bit condition, input string text);
    tap_checks++;
    if (!condition) note_error($sformatf("test access port: %s", text));
  endtask

  task automatic ir_scan(input logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_to_idle();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_ir = code;
    tap_check(captured === IR_CAPTURE, $sformatf("instruction register captured %b, expected %b",
                                                 captured, IR_CAPTURE));
  endtask

  task automatic dr_scan(input int length, input logic [31:0] data, output logic [31:0] value);
    bit out;
    tap_to_idle();
    value = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      value[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // tdo must stay 0 outside the shift states
  task automatic quiet_step(input bit mode);
    bit out;
    int state;
    state = tap_state;
    tap_step(mode, 1'b0, out);
    tap_check(out === 1'b0, $sformatf("tdo %b in TAP state %0d", out, state));
  endtask

  task automatic pause_steps(input int length);
    for (int i = 0; i < length; i++) quiet_step(1'b0);
    quiet_step(1'b1);
  endtask

  task automatic shift_bits(input int first, input int last, input logic [31:0] data, inout logic [31:0] value);
    bit out;
    for (int i = first; i <= last; i++) begin
      tap_step(i == last, data[i], out);
      value[i] = out;
    end
  endtask

  // no shift after capture, then pauses before and inside the shift
  task automatic paused_ir_scan(input logic [3:0] code);
    logic [31:0] captured;
    tap_to_idle();
    quiet_step(1'b1);
    quiet_step(1'b1);
    quiet_step(1'b0);
    quiet_step(1'b1);
    pause_steps(3);
    quiet_step(1'b0);
    captured = '0;
    shift_bits(0, 1, 32'(code), captured);
    pause_steps(2);
    quiet_step(1'b0);
    shift_bits(2, 3, 32'(code), captured);
    pause_steps(1);
    quiet_step(1'b1);
    quiet_step(1'b0);
    tap_ir = code;
    tap_check(captured[3:0] === IR_CAPTURE, $sformatf("instruction register captured %b through pauses, expected %b",
                                                      captured[3:0], IR_CAPTURE));
  endtask

  task automatic paused_dr_scan(input int length, input int split, input logic [31:0] data,
                                output logic [31:0] value);
    tap_to_idle();
    value = '0;
    quiet_step(1'b1);
    quiet_step(1'b0);
    quiet_step(1'b1);
    pause_steps(2);
    quiet_step(1'b0);
    shift_bits(0, split - 1, data, value);
    pause_steps(4);
    quiet_step(1'b0);
    shift_bits(split, length - 1, data, value);
    pause_steps(1);
    quiet_step(1'b1);
    quiet_step(1'b0);
  endtask

  task automatic read_status(output logic [19:0] value);
    logic [31:0] shifted;
    if (tap_ir != IR_MBIST_STATUS) ir_scan(IR_MBIST_STATUS);
    dr_scan(20, 32'h0, shifted);
    value = shifted[19:0];
  endtask

  task automatic check_idcode(input string when);
    logic [31:0] value;
    dr_scan(32, 32'h0, value);
    tap_check(value === IDCODE, $sformatf("IDCODE %s read 0x%0h", when, value));
  endtask

  task automatic tap_operation(input int op, input int index, input longint op_base);
    logic [31:0] value;
    logic [19:0] status;
    logic [19:0] again;
    logic [31:0] arg0;
    logic [31:0] arg1;
    logic [39:0] arg2;
    bit out;
    arg0 = records[index][103:72];
    arg1 = records[index][71:40];
    arg2 = records[index][39:0];
    case (op)
      OP_IDCODE: begin
        for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, out);
        tap_ir = IR_IDCODE;
        tap_step(1'b0, 1'b0, out);
        check_idcode("after a TAP reset");
        ir_scan(IR_IDCODE);
        check_idcode("instruction");
        ir_scan(IR_BYPASS);
        dr_scan(9, 32'h0A5, value);
        tap_check(value[8:0] === 9'h14A, $sformatf("BYPASS shifted 0x%0h, expected 0x14a", value[8:0]));
        ir_scan(4'b0110);
        dr_scan(2, 32'h3, value);
        tap_check(value[1:0] === 2'b10, $sformatf("unused code 0110 shifted %b, expected 10", value[1:0]));
      end
      OP_PAUSE_SCANS: begin
        paused_ir_scan(IR_BYPASS);
        dr_scan(9, 32'h0B3, value);
        tap_check(value[8:0] === 9'h166, $sformatf("BYPASS after a paused scan shifted 0x%0h, expected 0x166",
                                                   value[8:0]));
        paused_ir_scan(IR_IDCODE);
        paused_dr_scan(32, 13, 32'h0, value);
        tap_check(value === IDCODE, $sformatf("IDCODE through pauses read 0x%0h", value));
        ir_scan(IR_BYPASS);
        paused_dr_scan(9, 4, 32'h15A, value);
        tap_check(value[8:0] === 9'h0B4, $sformatf("BYPASS through pauses shifted 0x%0h, expected 0x0b4", value[8:0]));
      end
      OP_IDCODE_AFTER_TRST: begin
        // the release of trst_n is synchronized, so tms stays 1 for the two edges that it takes
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        check_idcode("in the first access after trst_n");
        // resynchronize, so that a lost first edge fails this check alone
        for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, out);
        tap_ir = IR_IDCODE;
        tap_step(1'b0, 1'b0, out);
      end
      OP_SCAN_IN_TRST: begin
        // a memory test request shifted while trst_n is low must be ignored
        int sequence_mode [0:16];
        int sequence_data [0:16];
        sequence_mode = '{0, 1, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 0, 1, 1, 0};
        sequence_data = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 0, 0};
        for (int i = 0; i <= 16; i++) tap_step(sequence_mode[i] != 0, sequence_data[i] != 0, out);
        tap_check(trst_n === 1'b0, "trst_n rose before the ignored request was shifted");
      end
      OP_MBIST_START: begin
        if (tap_ir != IR_MBIST_START) ir_scan(IR_MBIST_START);
        tap_mark_update = (arg0 & 1) != 0;
        tap_mask_update = (arg0 & 1) != 0;
        dr_scan(1, 32'h1, value);
        tap_mark_update = 1'b0;
        tap_mask_update = 1'b0;
        if ((arg0 & 1) != 0 && arg1 != 0 && update_cycle > op_base + longint'(arg1))
          bench_error($sformatf("Update-DR of the memory test request came in cycle %0d, after the modelled flush",
                                update_cycle - op_base));
      end
      OP_STATUS: begin
        read_status(status);
        tap_check(((status ^ arg0[19:0]) & arg1[19:0]) == 20'h0,
                  $sformatf("MBIST_STATUS read 0x%05h, expected 0x%05h under mask 0x%05h",
                            status, arg0[19:0], arg1[19:0]));
        if (arg2[0]) begin
          read_status(again);
          tap_check(again === status, $sformatf("MBIST_STATUS changed from 0x%05h to 0x%05h", status, again));
        end
      end
      OP_POLL_DONE: begin
        bit first;
        first = 1'b1;
        forever begin
          read_status(status);
          if (first && arg2[1])
            tap_check(status[17] === 1'b1 && status[16] === 1'b0 && status[15:0] === 16'h0,
                      $sformatf("MBIST_STATUS 0x%05h after an accepted request, expected busy", status));
          first = 1'b0;
          if (status[16] === 1'b1) begin
            done_cycle = cycle;
            if (arg2[0]) test_mask = 1'b0;
            tap_check(status[15:0] === arg1[15:0] && status[17] === 1'b0 && status[18] === 1'b0,
                      $sformatf("MBIST_STATUS 0x%05h at done, expected pass 0x%04h, not busy", status, arg1[15:0]));
            break;
          end
          if (cycle > op_base + longint'(arg0)) begin
            tap_check(1'b0, $sformatf("memory test not done by cycle %0d, status 0x%05h", arg0, status));
            break;
          end
        end
      end
      OP_POLICY: begin
        read_status(status);
        read_status(again);
        tap_check(again === status, $sformatf("MBIST_STATUS changed from 0x%05h to 0x%05h", status, again));
        tap_check(status[17] === 1'b0 && status[18] === 1'b0,
                  $sformatf("MBIST_STATUS 0x%05h after the reset, expected neither busy nor in reset", status));
        tap_check(status[16] === 1'b1 || status[15:0] === 16'h0,
                  $sformatf("MBIST_STATUS 0x%05h shows pass bits without done", status));
        case (int'(arg0))
          POLICY_CLEAN: tap_check(status[16] === 1'b0 && status[15:0] === 16'h0,
                                  $sformatf("MBIST_STATUS 0x%05h after a reset during the test, expected no result",
                                            status));
          POLICY_COMPLETE: tap_check(status[16] === 1'b1 && status[15:0] === 16'hFFFF,
                                     $sformatf("MBIST_STATUS 0x%05h after a reset once the copy was made", status));
          default: ;
        endcase
        $display("NOTE reset %0d cycles after the measured test end: MBIST_STATUS 0x%05h",
                 signed_field(records[header_index][111:80]), status);
      end
      default: bench_error($sformatf("unknown test access port operation %0d", op));
    endcase
  endtask

  initial begin
    forever begin
      wait (tap_queued != tap_taken);
      tap_busy = 1'b1;
      tap_operation(tap_queue_op[tap_taken % TAP_QUEUE], tap_queue_record[tap_taken % TAP_QUEUE],
                    tap_queue_base[tap_taken % TAP_QUEUE]);
      tap_taken++;
      tap_busy = 1'b0;
    end
  end

endmodule
