`timescale 1ns / 1ps

module tmu_reset_flag_tb;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RESET_NS = 150.0;
  localparam real SETTLE_NS = 260.0;
  localparam int PULSES = 64;
  localparam int TEST_MODE_PULSES = 8;
  // steps of the golden ratio spread the pulses evenly over the phases of a period
  localparam real PHASE_STEP = 0.6180339887;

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
  logic core_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  wire tdo;
  wire request;
  wire done;
  wire [15:0] pass;

  tmu_mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .trst_n             (trst_n),
    .request            (request),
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
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .request    (request),
    .done       (done),
    .pass       (pass)
  );

  // clocks
  initial begin
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // tck is free-running and unrelated to clk
  initial begin
    #13.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // rising edges
  realtime clk_rise = -1.0;
  realtime tck_rise = -1.0;
  bit checking = 1'b0;
  int clk_flag_changes = 0;
  int tck_flag_changes = 0;
  int clk_samples = 0;
  int tck_samples = 0;
  int failures = 0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge tck) tck_rise = $realtime;

  // flags change only at an edge of the reading clock
  // each flag may also change when the reset of its own unit clears it, since the state
  // machine that reads it is then cleared too
  always @(u_mbist.tap_in_reset) begin
    if (checking && core_rst_n === 1'b1) begin
      clk_flag_changes++;
      mbist_flag_at_clk_edge : assert ($realtime == clk_rise)
        else begin
          failures++;
          $error("u_mbist.tap_in_reset changed to %b at %0.3f ns, between rising edges of clk (last at %0.3f ns)",
                 u_mbist.tap_in_reset, $realtime, clk_rise);
        end
    end
  end

  always @(u_tap.core_in_reset) begin
    if (checking && trst_n === 1'b1) begin
      tck_flag_changes++;
      tap_flag_at_tck_edge : assert ($realtime == tck_rise)
        else begin
          failures++;
          $error("u_tap.core_in_reset changed to %b at %0.3f ns, between rising edges of tck (last at %0.3f ns)",
                 u_tap.core_in_reset, $realtime, tck_rise);
        end
    end
  end

  // two stages of the reading clock, each cleared by the reset of the unit that holds the flag
  logic [1:0] trst_seen;
  logic [1:0] core_seen;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trst_seen <= 2'b00;
    end else begin
      trst_seen <= {trst_seen[0], trst_n | test_mode};
    end
  end

  always @(posedge tck or negedge u_tap.tap_rst_n) begin
    if (!u_tap.tap_rst_n) begin
      core_seen <= 2'b00;
    end else begin
      core_seen <= {core_seen[0], core_rst_n};
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      mbist_flag_second_edge : assert (u_mbist.tap_in_reset === ~trst_seen[1])
        else begin
          failures++;
          $error("u_mbist.tap_in_reset %b at %0.3f ns, where trst_n two clk edges before gives %b",
                 u_mbist.tap_in_reset, $realtime, ~trst_seen[1]);
        end
    end
  end

  always @(negedge tck) begin
    if (checking) begin
      tck_samples++;
      tap_flag_second_edge : assert (u_tap.core_in_reset === ~core_seen[1])
        else begin
          failures++;
          $error("u_tap.core_in_reset %b at %0.3f ns, where the core reset two tck edges before gives %b",
                 u_tap.core_in_reset, $realtime, ~core_seen[1]);
        end
    end
  end

  // pulses
  function automatic real phase(input int index, input real period);
    real fraction;
    fraction = real'(index) * PHASE_STEP;
    fraction = fraction - $floor(fraction);
    return 0.01 + fraction * (period - 0.02);
  endfunction

  // trst_n falls and rises at a phase of clk, and the next pulse waits for every flag to settle
  task automatic pulse_trst(input int index);
    @(posedge clk);
    #(phase(index, clk_period_ns));
    trst_n = 1'b0;
    #(RESET_NS);
    @(posedge clk);
    #(phase(index + 7 * PULSES, clk_period_ns));
    trst_n = 1'b1;
    #(SETTLE_NS + phase(index, TCK_PERIOD_NS));
  endtask

  task automatic pulse_core(input int index);
    @(posedge tck);
    #(phase(index, TCK_PERIOD_NS));
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge tck);
    #(phase(index + 7 * PULSES, TCK_PERIOD_NS));
    core_rst_n = 1'b1;
    #(SETTLE_NS + phase(index, clk_period_ns));
  endtask

  task automatic set_test_mode(input bit value);
    @(posedge clk);
    #(clk_period_ns / 3.0);
    test_mode = value;
    #(SETTLE_NS);
  endtask

  initial begin
    #(RESET_NS);
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;

    // trst_n alone, at every phase of clk
    for (int index = 0; index < PULSES; index++) pulse_trst(index);

    // core reset alone, at every phase of tck
    for (int index = 0; index < PULSES; index++) pulse_core(index);

    // both, each free of the other's clock
    fork
      for (int index = 0; index < PULSES; index++) pulse_trst(2 * PULSES + index);
      for (int index = 0; index < PULSES; index++) pulse_core(3 * PULSES + index);
    join

    // test mode holds the clk domain's flag at 0
    set_test_mode(1'b1);
    for (int index = 0; index < TEST_MODE_PULSES; index++) pulse_trst(4 * PULSES + index);
    set_test_mode(1'b0);

    // both pulses alone must have moved each flag, twice a pulse
    if (clk_flag_changes < 2 * PULSES || tck_flag_changes < 2 * PULSES) begin
      failures++;
      $error("flags changed too seldom to judge: u_mbist.tap_in_reset %0d times, u_tap.core_in_reset %0d times",
             clk_flag_changes, tck_flag_changes);
    end
    $display("SUMMARY tap_in_reset changes %0d samples %0d, core_in_reset changes %0d samples %0d",
             clk_flag_changes, clk_samples, tck_flag_changes, tck_samples);
    if (failures == 0) $display("RESET FLAGS PASS");
    else $display("RESET FLAGS FAIL");
    $finish;
  end

endmodule
