module tmu_domain #(
  parameter int HEAD_DEPTH = 1,
  parameter int DOMAIN = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       vec_valid,
  input  logic [79:0]                vec_data,
  output logic                       vec_ready,
  input  logic [47:0]                now_next,
  input  logic                       event_stage1,
  input  logic                       event_stage2,
  input  logic                       event_stage3,
  input  logic [47:0]                stage2_timestamp,
  input  logic                       mbist_flush,
  output logic [HEAD_DEPTH-1:0]      release_valid,
  output logic [HEAD_DEPTH-1:0][7:0] release_fraction,
  output logic [HEAD_DEPTH-1:0][4:0] release_type,
  output logic                       late_event,
  output logic                       error_event,
  output logic [2:0]                 status_clear,
  output logic                       started,
  output logic                       global_lead_write,
  output logic                       global_now_write,
  output logic [47:0]                global_data,
  output logic                       domain_idle,
  input  logic                       bist_enable,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [7:0]                 bist_write_address,
  input  logic [7:0]                 bist_read_address,
  input  logic                       bist_write_value,
  input  logic                       bist_expect_value,
  input  logic                       bist_clear,
  output logic [1:0]                 bist_fail
);

  localparam logic [2:0] DOMAIN_FIELD = 3'(DOMAIN);

  logic        port_vector;
  logic        port_clear;
  logic        port_error;
  logic [77:0] port_payload;
  logic [1:0]  release_count;
  logic        flush;
  logic        first_write;
  logic [60:0] first_marker;
  logic        second_write;
  logic [60:0] second_marker;
  logic [1:0]  vector_release;
  logic [2:0]  head_fill;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [60:0] write_marker;
  logic [63:0] write_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] capture;
  logic        arrival_valid;
  logic        sram_bist_enable;
  logic        sram_bist_write_enable;
  logic [7:0]  sram_bist_write_address;
  logic [31:0] sram_bist_write_data;
  logic        sram_bist_read_enable;
  logic [7:0]  sram_bist_read_address;
  logic        slice_mbist_flush;

  // the sequencer sits in the centre, up to 2 mm from the slice, so its flush
  // pulse is registered on the way and acts one cycle after the event cancel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_mbist_flush <= 1'b0;
    end else begin
      slice_mbist_flush <= mbist_flush;
    end
  end

  tmu_vector_in #(
    .DOMAIN (DOMAIN)
  ) u_vector_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .vec_valid         (vec_valid),
    .vec_data          (vec_data),
    .vec_ready         (vec_ready),
    .event_stage1      (event_stage1),
    .event_stage2      (event_stage2),
    .event_stage3      (event_stage3),
    .mbist_flush       (slice_mbist_flush),
    .release_count     (release_count),
    .port_vector       (port_vector),
    .port_clear        (port_clear),
    .port_error        (port_error),
    .port_payload      (port_payload),
    .global_lead_write (global_lead_write),
    .global_now_write  (global_now_write),
    .global_data       (global_data),
    .started           (started)
  );

  tmu_accumulator u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_vector      (port_vector),
    .port_clear       (port_clear),
    .port_error       (port_error),
    .port_payload     (port_payload),
    .event_stage2     (event_stage2),
    .stage2_timestamp (stage2_timestamp),
    .mbist_flush      (slice_mbist_flush),
    .flush            (flush),
    .first_write      (first_write),
    .first_marker     (first_marker),
    .second_write     (second_write),
    .second_marker    (second_marker),
    .vector_release   (vector_release),
    .error_event      (error_event),
    .status_clear     (status_clear)
  );

  tmu_queue #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .first_write    (first_write),
    .first_marker   (first_marker),
    .second_write   (second_write),
    .second_marker  (second_marker),
    .vector_release (vector_release),
    .head_fill      (head_fill),
    .release_count  (release_count),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_marker   (write_marker),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .capture        (capture),
    .arrival_valid  (arrival_valid),
    .domain_idle    (domain_idle)
  );

  tmu_head_window #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_head_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .now_next         (now_next),
    .arrival_valid    (arrival_valid),
    .arrival_marker   (capture[63:3]),
    .fill             (head_fill),
    .release_valid    (release_valid),
    .release_fraction (release_fraction),
    .release_type     (release_type),
    .late_event       (late_event)
  );

  // the domain field of a marker is constant in its own queue
  assign write_data = {write_marker, DOMAIN_FIELD};

  tmu_mbist_collar u_collar (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bist_enable             (bist_enable),
    .bist_write              (bist_write),
    .bist_read               (bist_read),
    .bist_write_address      (bist_write_address),
    .bist_read_address       (bist_read_address),
    .bist_write_value        (bist_write_value),
    .bist_expect_value       (bist_expect_value),
    .bist_clear              (bist_clear),
    .sram_bist_enable        (sram_bist_enable),
    .sram_bist_write_enable  (sram_bist_write_enable),
    .sram_bist_write_address (sram_bist_write_address),
    .sram_bist_write_data    (sram_bist_write_data),
    .sram_bist_read_enable   (sram_bist_read_enable),
    .sram_bist_read_address  (sram_bist_read_address),
    .capture_low             (capture[31:0]),
    .capture_high            (capture[63:32]),
    .fail                    (bist_fail)
  );

  tmu_sram_2p u_sram_low (
    .clk                (clk),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data[31:0]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data[31:0]),
    .bist_enable        (sram_bist_enable),
    .bist_write_enable  (sram_bist_write_enable),
    .bist_write_address (sram_bist_write_address),
    .bist_write_data    (sram_bist_write_data),
    .bist_read_enable   (sram_bist_read_enable),
    .bist_read_address  (sram_bist_read_address)
  );

  tmu_sram_2p u_sram_high (
    .clk                (clk),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data[63:32]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data[63:32]),
    .bist_enable        (sram_bist_enable),
    .bist_write_enable  (sram_bist_write_enable),
    .bist_write_address (sram_bist_write_address),
    .bist_write_data    (sram_bist_write_data),
    .bist_read_enable   (sram_bist_read_enable),
    .bist_read_address  (sram_bist_read_address)
  );

endmodule
