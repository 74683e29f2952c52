`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RESET_NS = 150.0;
  localparam real START_NS = 5.0;

  logic clk;
  logic rst_n;
  logic [7:0] vec_valid;
  wire [7:0] vec_ready;
  logic [639:0] vec_data;
  wire [3:0] edge_valid;
  wire [31:0] edge_fraction;
  wire [19:0] edge_type;
  wire [11:0] edge_domain;
  wire [31:0] edge_merged;
  wire edge_overflow;
  logic match_valid;
  logic [7:0] match_domains;
  wire match_restart;
  wire [47:0] match_timestamp;
  wire [7:0] status_late;
  wire [7:0] status_overflow;
  wire [7:0] status_error;
  wire [7:0] status_active;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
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

  int run_cycles = 400;
  bit clk_reset_seen = 1'b0;
  bit tck_reset_seen = 1'b0;
  bit clk_released = 1'b0;
  int clk_samples = 0;
  int tck_samples = 0;
  int unknown_samples = 0;
  bit checked [string];

  // every input and clock is unknown until the reset is asserted
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    #(START_NS);
    rst_n = 1'b0;
    trst_n = 1'b0;
    vec_valid = '0;
    vec_data = '0;
    match_valid = 1'b0;
    match_domains = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    tck = 1'b0;
    $display("RESET asserted at %0.3f ns", $realtime);
    #(RESET_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
  end

  initial begin
    #(START_NS);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(START_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  function automatic logic [63:0] unknown_bits(input logic [63:0] value, input int width);
    logic [63:0] mask = '0;
    for (int i = 0; i < width; i++) mask[i] = $isunknown(value[i]);
    return mask;
  endfunction

  task automatic check(input string phase, input string port, input logic [63:0] value, input int width);
    logic [63:0] mask = unknown_bits(value, width);
    if (!checked.exists(port)) begin
      checked[port] = 1'b1;
      $display("PORT %s %0d", port, width);
    end
    if (mask != 0) begin
      $display("UNKNOWN %0.3f %s %s %0h", $realtime, phase, port, mask);
      unknown_samples++;
    end
  endtask

  // the outputs must start unknown, or the run proves nothing
  initial begin
    int start_unknown;
    #(START_NS - 1.0);
    start_unknown = $countbits({vec_ready, edge_valid, edge_fraction, edge_type, edge_domain, edge_merged,
                                edge_overflow, match_restart, match_timestamp, status_late, status_overflow,
                                status_error, status_active, tdo, scan_out}, 1'bx, 1'bz);
    $display("START unknown_bits %0d", start_unknown);
  end

  // outputs of the clk domain in the middle of each cycle, from the first falling edge after
  // the first rising edge in reset
  always @(posedge clk) if (rst_n === 1'b0) clk_reset_seen <= 1'b1;

  always @(negedge clk) begin
    if (clk_reset_seen) begin
      string phase;
      phase = clk_released ? "run" : "reset";
      clk_samples++;
      check(phase, "vec_ready", 64'(vec_ready), 8);
      check(phase, "edge_valid", 64'(edge_valid), 4);
      check(phase, "edge_overflow", 64'(edge_overflow), 1);
      check(phase, "match_restart", 64'(match_restart), 1);
      check(phase, "status_late", 64'(status_late), 8);
      check(phase, "status_overflow", 64'(status_overflow), 8);
      check(phase, "status_error", 64'(status_error), 8);
      check(phase, "status_active", 64'(status_active), 8);
      check(phase, "edge_fraction", 64'(edge_fraction), 32);
      check(phase, "edge_type", 64'(edge_type), 20);
      check(phase, "edge_domain", 64'(edge_domain), 12);
      check(phase, "edge_merged", 64'(edge_merged), 32);
      check(phase, "match_timestamp", match_timestamp, 48);
      check(phase, "scan_out", 64'(scan_out), 16);
      if (rst_n === 1'b1) clk_released = 1'b1;
      if (clk_released && clk_samples >= run_cycles) begin
        $display("END clk_samples %0d tck_samples %0d unknown_samples %0d", clk_samples, tck_samples,
                 unknown_samples);
        $finish;
      end
    end
  end

  // tdo changes on the falling edge of tck and is sampled on the rising one
  always @(posedge tck) begin
    if (tck_reset_seen) begin
      tck_samples++;
      check(trst_n === 1'b1 ? "run" : "reset", "tdo", 64'(tdo), 1);
    end
    if (trst_n === 1'b0) tck_reset_seen <= 1'b1;
  end

endmodule
