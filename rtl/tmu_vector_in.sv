module tmu_vector_in #(
  parameter int DOMAIN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vec_valid,
  input  logic [79:0] vec_data,
  output logic        vec_ready,
  input  logic        event_stage1,
  input  logic        event_stage2,
  input  logic        event_stage3,
  input  logic        mbist_flush,
  input  logic [1:0]  release_count,
  output logic        port_vector,
  output logic        port_clear,
  output logic        port_error,
  output logic [77:0] port_payload,
  output logic        global_lead_write,
  output logic        global_now_write,
  output logic [47:0] global_data,
  output logic        started
);

  localparam logic [5:0] ADDRESS_STATUS_CLEAR = 6'h00;
  localparam logic [5:0] ADDRESS_RESTART_LEAD = 6'h20;
  localparam logic [5:0] ADDRESS_NOW_LOAD = 6'h21;

  logic        port_valid;
  logic [79:0] port_word;
  logic [8:0]  reserved;
  logic [1:0]  release_seen;

  logic        accept;
  logic        discard;
  logic        flush;
  logic        reserve;
  logic        port_clk;
  logic        port_config;
  logic [5:0]  port_address;
  logic        port_lead;
  logic        port_now;
  logic [8:0]  reserved_after_release;
  logic [8:0]  reserved_next;
  logic        started_next;
  logic        room_next;
  logic        drain_next;

  assign accept = vec_valid && vec_ready;
  assign discard = event_stage1 || event_stage2 || event_stage3 || mbist_flush;
  assign flush = event_stage3 || mbist_flush;
  assign reserve = accept && vec_data[79:78] == 2'd0 && !discard;

  // port register
  tmu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word <= '0;
    end else begin
      port_word <= vec_data;
    end
  end

  // decode
  assign port_config = port_valid && port_word[79:78] == 2'd1;
  assign port_address = port_word[77:72];
  assign port_lead = DOMAIN == 0 && port_config && port_address == ADDRESS_RESTART_LEAD;
  assign port_now = DOMAIN == 0 && port_config && port_address == ADDRESS_NOW_LOAD;
  assign port_vector = port_valid && port_word[79:78] == 2'd0;
  assign port_clear = port_config && port_address == ADDRESS_STATUS_CLEAR;
  assign port_error = port_valid && (port_word[79] || (port_config && !(port_clear || port_lead || port_now)));
  assign port_payload = port_word[77:0];

  // global registers take their writes from stream 0 alone
  if (DOMAIN == 0) begin : g_global
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        global_lead_write <= 1'b0;
        global_now_write <= 1'b0;
        global_data <= '0;
      end else begin
        global_lead_write <= port_lead && !flush;
        global_now_write <= port_now && !flush;
        if (port_lead || port_now) begin
          global_data <= port_word[47:0];
        end
      end
    end
  end else begin : g_local
    assign global_lead_write = 1'b0;
    assign global_now_write = 1'b0;
    assign global_data = '0;
  end

  // reservations and ready
  // a release counts two cycles after its own cycle, through one register in
  // the slice and one here
  assign reserved_after_release = reserved - 9'(release_seen);
  assign reserved_next = flush ? 9'd0 : reserved_after_release + (reserve ? 9'd2 : 9'd0);
  assign started_next = mbist_flush ? 1'b0 : (event_stage3 || started);
  assign room_next = flush || reserved_after_release <= 9'd254;
  assign drain_next = event_stage1 || event_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      reserved <= '0;
      release_seen <= '0;
      started <= 1'b0;
      vec_ready <= 1'b0;
    end else begin
      port_valid <= accept && !discard;
      reserved <= reserved_next;
      release_seen <= flush ? 2'd0 : release_count;
      started <= started_next;
      vec_ready <= drain_next || (started_next && !reserve && room_next);
    end
  end

endmodule
