`timescale 1ns / 1ps

module tmu_reset_tap_tb;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RESET_NS = 150.0;
  localparam real SETTLE_NS = 500.0;
  localparam real TOLERANCE_NS = 0.002;
  localparam logic [3:0] INSTRUCTION_MBIST_START = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [15:0] PASS_ALL = 16'hFFFF;
  localparam logic [19:0] STATUS_WITHDRAWN = 20'h00000;
  localparam logic [19:0] STATUS_PASSED = {4'b0001, PASS_ALL};

  // the core clock's period, the block's by default and the 160 MHz grade's with +clk_period_ns=6.25
  localparam real BLOCK_PERIOD_NS = 7.142;

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("clk_period_ns=%f", period)) period = BLOCK_PERIOD_NS;
    return period;
  endfunction

  real clk_period_ns = period_from_plusargs();

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire core_rst_n;
  wire request;
  wire done;
  wire [15:0] pass;

  // wires between the core and the TAP
  // each carries its own transport delay, changed only while the wire is at rest
  real reset_wire_ns = 3.0;
  real request_wire_ns = 3.0;
  real done_wire_ns = 0.5;
  logic core_rst_n_at_tap;
  logic request_at_core;
  logic done_at_tap;
  logic [15:0] pass_at_tap;

  always @(core_rst_n) core_rst_n_at_tap <= #(reset_wire_ns) core_rst_n;
  always @(request) request_at_core <= #(request_wire_ns) request;
  always @(done) done_at_tap <= #(done_wire_ns) done;
  always @(pass) pass_at_tap <= #(done_wire_ns) pass;

  tmu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  tmu_mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (1'b0),
    .trst_n             (trst_n),
    .request            (request_at_core),
    .done               (done),
    .pass               (pass),
    .flush              (),
    .busy               (),
    .domain_idle        (8'hFF),
    .bist_enable        (),
    .bist_write         (),
    .bist_read          (),
    .bist_write_address (),
    .bist_read_address  (),
    .bist_write_value   (),
    .bist_expect_value  (),
    .bist_clear         (),
    .fail               (16'h0000)
  );

  tmu_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .core_rst_n (core_rst_n_at_tap),
    .request    (request),
    .done       (done_at_tap),
    .pass       (pass_at_tap)
  );

  // clocks
  initial begin
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // tck can be held low for longer before a rising edge, which moves its phase against clk
  real tck_stretch_ns = 0.0;

  initial begin
    #13.3;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0 + tck_stretch_ns);
      tck_stretch_ns = 0.0;
    end
  end

  realtime clk_rise = -1.0;
  realtime tck_rise = -1.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge tck) tck_rise = $realtime;

  int failures = 0;

  // done never shows with a pass value other than the test's
  always @(u_tap.result_done or u_tap.result_pass) begin
    if (u_tap.result_done === 1'b1) begin
      result_pass_when_done : assert (u_tap.result_pass === PASS_ALL)
        else begin
          failures++;
          $error("TAP shows done with pass 0x%04h at %0.3f ns, where the test passed with 0x%04h",
                 u_tap.result_pass, $realtime, PASS_ALL);
        end
    end
  end

  // no memory test starts after a core reset until the TAP accepts a new request with the core
  // out of reset
  bit start_allowed = 1'b0;
  bit start_reported = 1'b0;
  realtime reset_fall = 0.0;

  always @(negedge rst_n) begin
    start_allowed = 1'b0;
    start_reported = 1'b0;
    reset_fall = $realtime;
  end

  always @(posedge u_tap.request) begin
    if (core_rst_n === 1'b1) start_allowed = 1'b1;
  end

  always @(negedge clk) begin
    if (!start_allowed && !start_reported && trst_n === 1'b1) begin
      no_start_after_reset : assert (u_mbist.busy === 1'b0 && u_mbist.state == 0)
        else begin
          failures++;
          start_reported = 1'b1;
          $error("u_mbist left IDLE at %0.3f ns after the core reset at %0.3f ns, with no request accepted since",
                 $realtime, reset_fall);
        end
    end
  end

  // test access port
  task automatic jtag_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) jtag_step(index == 3, instruction[index]);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
  endtask

  // tdo changes at the falling edge, so each bit is read at the rising edge that shifts it
  task automatic shift_data(input int length, input logic [31:0] value_in, output logic [31:0] value_out);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    value_out = '0;
    for (int index = 0; index < length; index++) begin
      jtag_step(index == length - 1, value_in[index]);
      value_out[index] = tdo;
    end
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
  endtask

  task automatic start_test(input string scenario);
    logic [31:0] ignored;
    load_instruction(INSTRUCTION_MBIST_START);
    shift_data(1, 32'd1, ignored);
    @(negedge tck);
    test_accepted : assert (u_tap.request === 1'b1)
      else begin
        failures++;
        $error("%s: the TAP refused the memory test start at %0.3f ns", scenario, $realtime);
      end
  endtask

  task automatic read_status(output logic [19:0] status);
    logic [31:0] shifted;
    load_instruction(INSTRUCTION_MBIST_STATUS);
    shift_data(20, 32'd0, shifted);
    status = shifted[19:0];
  endtask

  task automatic check_status(input string scenario, input logic [19:0] expected);
    logic [19:0] status;
    read_status(status);
    status_as_expected : assert (status === expected)
      else begin
        failures++;
        $error("%s: MBIST_STATUS 0x%05h (done %b, busy %b, pass 0x%04h), expected 0x%05h",
               scenario, status, status[16], status[17], status[15:0], expected);
      end
  endtask

  // the result's copy
  realtime copy_time = -1.0;
  realtime completion_time = -1.0;

  always @(posedge u_tap.returning) copy_time = $realtime;
  always @(posedge u_tap.result_done) completion_time = $realtime;

  int race_runs = 0;
  int race_withdrawn = 0;
  int race_kept = 0;

  // rst_n falls lead_ns before the rising tck edge at which the TAP copies the pass bits, or after
  // it for a negative lead
  task automatic result_race(input real done_wire, input real reset_wire, input real lead_ns);
    string scenario;
    realtime copy_edge;
    bit completed;
    logic [19:0] status;

    scenario = $sformatf("result race, done wire %0.3f ns, reset wire %0.3f ns, reset %0.3f ns before the copy",
                         done_wire, reset_wire, lead_ns);
    done_wire_ns = done_wire;
    reset_wire_ns = reset_wire;
    request_wire_ns = 3.0;
    race_runs++;

    start_test(scenario);
    wait (done_at_tap === 1'b1);

    // done passes two tck stages, so the copy takes place at the third edge after it arrives
    @(posedge tck);
    copy_edge = $realtime + 2.0 * TCK_PERIOD_NS;
    #(copy_edge - lead_ns - $realtime);
    completed = u_tap.result_done;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);

    copy_edge_found : assert (copy_time > copy_edge - TOLERANCE_NS && copy_time < copy_edge + TOLERANCE_NS)
      else begin
        failures++;
        $error("%s: the copy took place at %0.3f ns, not at the edge placed at %0.3f ns", scenario, copy_time, copy_edge);
      end

    read_status(status);
    $display("NOTE %s: MBIST_STATUS 0x%05h", scenario, status);
    if (status === STATUS_PASSED) race_kept++;
    if (status === STATUS_WITHDRAWN) race_withdrawn++;
    if (lead_ns > 0.0) begin
      withdrawn_before_copy : assert (status === STATUS_WITHDRAWN)
        else begin
          failures++;
          $error("%s: MBIST_STATUS 0x%05h (done %b, busy %b, pass 0x%04h), where the test must be withdrawn",
                 scenario, status, status[16], status[17], status[15:0]);
        end
    end else if (completed) begin
      kept_after_completion : assert (status === STATUS_PASSED)
        else begin
          failures++;
          $error("%s: MBIST_STATUS 0x%05h after the result completed at %0.3f ns, where it must stay readable",
                 scenario, status, completion_time);
        end
    end else begin
      withdrawn_or_kept : assert (status === STATUS_WITHDRAWN || status === STATUS_PASSED)
        else begin
          failures++;
          $error("%s: MBIST_STATUS 0x%05h is neither the withdrawn test nor its result", scenario, status);
        end
    end
  endtask

  realtime request_fall = -1.0;

  always @(negedge request_at_core) request_fall = $realtime;

  int pending_runs = 0;
  real smallest_margin_ns = 1.0e9;

  // a request left pending over a core reset of the minimum length, with the core reset reaching
  // the TAP tck_lag_ns after a rising edge of tck and rst_n rising clk_lead_ns before a rising edge
  // of clk
  task automatic request_over_reset(input real running_ns, input real tck_lag_ns, input real clk_lead_ns);
    string scenario;
    realtime earliest_edge;
    realtime release_edge;
    realtime tck_edge;
    realtime arrival;
    real margin_ns;

    scenario = $sformatf("request over reset, reset wire %0.3f ns, request wire %0.3f ns, %0.3f ns after tck, %0.3f ns before clk",
                         reset_wire_ns, request_wire_ns, tck_lag_ns, clk_lead_ns);
    pending_runs++;

    start_test(scenario);
    #(running_ns);

    // line up a rising edge of tck just ahead of the core reset at the TAP, and one of clk just
    // after the release of rst_n
    @(posedge tck);
    earliest_edge = $realtime + TCK_PERIOD_NS;
    release_edge = clk_rise + clk_period_ns
        * $ceil((earliest_edge + clk_lead_ns + RESET_NS - reset_wire_ns + tck_lag_ns - clk_rise) / clk_period_ns);
    tck_edge = release_edge - clk_lead_ns - RESET_NS + reset_wire_ns - tck_lag_ns;
    tck_stretch_ns = (tck_edge > earliest_edge) ? tck_edge - earliest_edge : 0.0;
    #(tck_edge + tck_lag_ns - reset_wire_ns - $realtime);
    request_pending_at_reset : assert (request_at_core === 1'b1 && u_tap.request === 1'b1)
      else begin
        failures++;
        $error("%s: no request was pending when rst_n fell at %0.3f ns", scenario, $realtime);
      end
    rst_n = 1'b0;
    fork
      begin
        wait (core_rst_n_at_tap === 1'b0);
        arrival = $realtime;
      end
      #(RESET_NS);
    join
    rst_n = 1'b1;
    @(posedge clk);

    phase_reached : assert (arrival - tck_edge > tck_lag_ns - TOLERANCE_NS && arrival - tck_edge < tck_lag_ns + TOLERANCE_NS
                            && $realtime > release_edge - TOLERANCE_NS && $realtime < release_edge + TOLERANCE_NS)
      else begin
        failures++;
        $error("%s: the core reset reached the TAP at %0.3f ns and clk rose at %0.3f ns, off the edges at %0.3f and %0.3f ns",
               scenario, arrival, $realtime, tck_edge, release_edge);
      end

    // the core samples the request at the second clk edge after its own reset ends
    #(SETTLE_NS);
    margin_ns = release_edge + 2.0 * clk_period_ns - request_fall;
    if (margin_ns < smallest_margin_ns) smallest_margin_ns = margin_ns;
    $display("NOTE %s: request falls in the core %0.3f ns before it is sampled", scenario, margin_ns);
    check_status(scenario, STATUS_WITHDRAWN);
  endtask

  initial begin
    real reset_wire_override;
    real request_wire_override;

    #(RESET_NS);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge tck);
    jtag_step(1'b0, 1'b0);

    // request pending over a minimum-length core reset
    if ($value$plusargs("reset_wire_ns=%f", reset_wire_override)) reset_wire_ns = reset_wire_override;
    if ($value$plusargs("request_wire_ns=%f", request_wire_override)) request_wire_ns = request_wire_override;
    request_over_reset(300.0, 0.05, 0.05);
    request_over_reset(2000.0, 0.05, 0.05);
    request_over_reset(2000.0, 0.05, 3.5);
    request_over_reset(2000.0, 25.0, 0.05);
    request_over_reset(2000.0, 49.9, clk_period_ns - 0.142);

    // a new request after the reset runs to its result
    reset_wire_ns = 3.0;
    request_wire_ns = 3.0;
    start_test("new request after reset");
    wait (u_tap.result_done === 1'b1);
    #(SETTLE_NS);
    check_status("new request after reset", STATUS_PASSED);

    // a reset in the march withdraws the test
    start_test("reset in the march");
    #(5000.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    check_status("reset in the march", STATUS_WITHDRAWN);

    // done falls one tck edge ahead of core_in_reset
    result_race(0.5, 3.0, 2.9);
    result_race(0.5, 3.0, 2.0);
    result_race(0.5, 3.0, 1.0);
    result_race(0.5, 3.0, 0.6);
    result_race(0.5, 3.0, 0.4);
    result_race(0.5, 3.0, 51.0);
    result_race(0.5, 3.0, 52.5);
    result_race(0.1, 3.0, 1.5);
    result_race(0.1, 3.0, 51.5);
    result_race(0.5, 3.0, 25.0);

    // both wires alike, and done the slower one at its bound of one core period
    result_race(2.0, 2.0, 1.0);
    result_race(2.0, 2.0, 2.5);
    result_race(clk_period_ns, 0.2, 0.1);
    result_race(clk_period_ns, 0.2, 3.0);
    result_race(clk_period_ns, 0.2, clk_period_ns - 0.142);
    result_race(clk_period_ns, 3.0, 2.0);
    result_race(clk_period_ns, 3.0, 5.0);

    // resets after the copy, up to and past the result's completion
    result_race(0.5, 3.0, -10.0);
    result_race(0.5, 3.0, -60.0);
    result_race(0.5, 3.0, -110.0);
    result_race(0.5, 3.0, -160.0);
    result_race(0.5, 3.0, -210.0);
    result_race(0.5, 3.0, -400.0);

    if (race_withdrawn == 0 || race_kept == 0) begin
      failures++;
      $error("result races gave %0d withdrawn tests and %0d kept results, too few to judge", race_withdrawn, race_kept);
    end
    $display("SUMMARY result race %0d runs, %0d withdrawn, %0d kept; request over reset %0d runs, smallest margin %0.3f ns",
             race_runs, race_withdrawn, race_kept, pending_runs, smallest_margin_ns);
    if (failures == 0) $display("RESET TAP PASS");
    else $display("RESET TAP FAIL");
    $finish;
  end

endmodule
