module crumhorn_tmu #(
  parameter int HEAD_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   vec_valid,
  output logic [7:0]   vec_ready,
  input  logic [639:0] vec_data,
  output logic [3:0]   edge_valid,
  output logic [31:0]  edge_fraction,
  output logic [19:0]  edge_type,
  output logic [11:0]  edge_domain,
  output logic [31:0]  edge_merged,
  output logic         edge_overflow,
  input  logic         match_valid,
  input  logic [7:0]   match_domains,
  output logic         match_restart,
  output logic [47:0]  match_timestamp,
  output logic [7:0]   status_late,
  output logic [7:0]   status_overflow,
  output logic [7:0]   status_error,
  output logic [7:0]   status_active,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int CANDIDATES = 8 * HEAD_DEPTH;

  logic                       core_rst_n;
  logic [47:0]                now;
  logic [47:0]                now_next;
  logic [15:0]                restart_lead;
  logic [7:0]                 event_stage1;
  logic [7:0]                 event_stage2;
  logic [7:0]                 event_stage3;
  logic [47:0]                stage2_timestamp;
  logic [CANDIDATES-1:0]      candidate_valid;
  logic [CANDIDATES-1:0][7:0] candidate_fraction;
  logic [CANDIDATES-1:0][4:0] candidate_type;
  logic [7:0]                 late_event;
  logic [7:0]                 overflow_event;
  logic [7:0]                 error_event;
  logic [7:0][2:0]            status_clear;
  logic [7:0]                 late_clear;
  logic [7:0]                 overflow_clear;
  logic [7:0]                 error_clear;
  logic [7:0]                 started;
  logic [7:0]                 domain_lead_write;
  logic [7:0]                 domain_now_write;
  logic [7:0][47:0]           domain_global_data;
  logic                       global_lead_write;
  logic                       global_now_write;
  logic [47:0]                global_data;
  logic [7:0]                 domain_idle;
  logic                       mbist_request;
  logic                       mbist_done;
  logic [15:0]                mbist_pass;
  logic                       mbist_flush;
  logic                       mbist_busy;
  logic                       bist_enable;
  logic                       bist_write;
  logic                       bist_read;
  logic [7:0]                 bist_write_address;
  logic [7:0]                 bist_read_address;
  logic                       bist_write_value;
  logic                       bist_expect_value;
  logic                       bist_clear;
  logic [15:0]                bist_fail;

  assign scan_out = '0;

  tmu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  tmu_timeline u_timeline (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .now_write (global_now_write),
    .now_data  (global_data),
    .now       (now),
    .now_next  (now_next)
  );

  tmu_realign u_realign (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .match_valid      (match_valid),
    .match_domains    (match_domains),
    .now              (now),
    .restart_lead     (restart_lead),
    .mbist_flush      (mbist_flush),
    .mbist_busy       (mbist_busy),
    .event_stage1     (event_stage1),
    .event_stage2     (event_stage2),
    .event_stage3     (event_stage3),
    .stage2_timestamp (stage2_timestamp),
    .match_restart    (match_restart),
    .match_timestamp  (match_timestamp)
  );

  for (genvar domain = 0; domain < 8; domain++) begin : g_domain
    tmu_domain #(
      .HEAD_DEPTH (HEAD_DEPTH),
      .DOMAIN     (domain)
    ) u_domain (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .vec_valid          (vec_valid[domain]),
      .vec_data           (vec_data[80*domain +: 80]),
      .vec_ready          (vec_ready[domain]),
      .now_next           (now_next),
      .event_stage1       (event_stage1[domain]),
      .event_stage2       (event_stage2[domain]),
      .event_stage3       (event_stage3[domain]),
      .stage2_timestamp   (stage2_timestamp),
      .mbist_flush        (mbist_flush),
      .release_valid      (candidate_valid[domain*HEAD_DEPTH +: HEAD_DEPTH]),
      .release_fraction   (candidate_fraction[domain*HEAD_DEPTH +: HEAD_DEPTH]),
      .release_type       (candidate_type[domain*HEAD_DEPTH +: HEAD_DEPTH]),
      .late_event         (late_event[domain]),
      .error_event        (error_event[domain]),
      .status_clear       (status_clear[domain]),
      .started            (started[domain]),
      .global_lead_write  (domain_lead_write[domain]),
      .global_now_write   (domain_now_write[domain]),
      .global_data        (domain_global_data[domain]),
      .domain_idle        (domain_idle[domain]),
      .bist_enable        (bist_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_write_address (bist_write_address),
      .bist_read_address  (bist_read_address),
      .bist_write_value   (bist_write_value),
      .bist_expect_value  (bist_expect_value),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[2*domain +: 2])
    );

    assign late_clear[domain] = status_clear[domain][0];
    assign overflow_clear[domain] = status_clear[domain][1];
    assign error_clear[domain] = status_clear[domain][2];
  end

  // only domain 0 drives the global writes, the other terms are constant
  always_comb begin
    global_lead_write = |domain_lead_write;
    global_now_write = |domain_now_write;
    global_data = '0;
    for (int domain = 0; domain < 8; domain++) begin
      global_data = global_data | domain_global_data[domain];
    end
  end

  tmu_merge_tree #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_merge_tree (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .candidate_valid    (candidate_valid),
    .candidate_fraction (candidate_fraction),
    .candidate_type     (candidate_type),
    .edge_valid         (edge_valid),
    .edge_fraction      (edge_fraction),
    .edge_type          (edge_type),
    .edge_domain        (edge_domain),
    .edge_merged        (edge_merged),
    .edge_overflow      (edge_overflow),
    .overflow_event     (overflow_event)
  );

  tmu_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .late_event      (late_event),
    .overflow_event  (overflow_event),
    .error_event     (error_event),
    .late_clear      (late_clear),
    .overflow_clear  (overflow_clear),
    .error_clear     (error_clear),
    .started         (started),
    .lead_write      (global_lead_write),
    .lead_data       (global_data[15:0]),
    .restart_lead    (restart_lead),
    .status_late     (status_late),
    .status_overflow (status_overflow),
    .status_error    (status_error),
    .status_active   (status_active)
  );

  tmu_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .request    (mbist_request),
    .done       (mbist_done),
    .pass       (mbist_pass)
  );

  tmu_mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .trst_n             (trst_n),
    .request            (mbist_request),
    .done               (mbist_done),
    .pass               (mbist_pass),
    .flush              (mbist_flush),
    .busy               (mbist_busy),
    .domain_idle        (domain_idle),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_write_address (bist_write_address),
    .bist_read_address  (bist_read_address),
    .bist_write_value   (bist_write_value),
    .bist_expect_value  (bist_expect_value),
    .bist_clear         (bist_clear),
    .fail               (bist_fail)
  );

endmodule
