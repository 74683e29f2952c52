module tmu_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_vector,
  input  logic        port_clear,
  input  logic        port_error,
  input  logic [77:0] port_payload,
  input  logic        event_stage2,
  input  logic [47:0] stage2_timestamp,
  input  logic        mbist_flush,
  output logic        flush,
  output logic        first_write,
  output logic [60:0] first_marker,
  output logic        second_write,
  output logic [60:0] second_marker,
  output logic [1:0]  vector_release,
  output logic        error_event,
  output logic [2:0]  status_clear
);

  logic        restart_flush;
  logic        slice_vector;
  logic        slice_clear;
  logic        slice_error;
  logic [77:0] slice_payload;
  logic [55:0] start_time;
  logic [55:0] last_time;

  logic        payload_enable;
  logic        payload_clk;
  logic        vector_active;
  logic [31:0] period;
  logic [17:0] offset0;
  logic [17:0] offset1;
  logic [4:0]  type0;
  logic [4:0]  type1;
  logic [55:0] time0;
  logic [55:0] time1;
  // only the sign of each distance is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] distance0;
  logic [55:0] distance1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        behind0;
  logic        behind1;
  logic        edge1_earlier;
  logic        made0;
  logic        made1;
  logic        made_earlier;
  logic        first_is_edge1;
  logic        first_made;
  logic        second_made;
  logic [55:0] first_time;
  logic [55:0] second_time;
  logic [4:0]  first_type;
  logic [4:0]  second_type;
  logic        first_behind;
  logic        second_behind;
  logic        first_ok;
  logic        second_ok;
  logic        order_error;
  logic [55:0] last_time_next;
  logic        time_enable;
  logic        time_clk;

  assign flush = restart_flush || mbist_flush;

  // slice input
  assign payload_enable = port_vector || port_clear;

  tmu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_payload <= '0;
    end else begin
      slice_payload <= port_payload;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_vector <= 1'b0;
      slice_clear <= 1'b0;
      slice_error <= 1'b0;
      restart_flush <= 1'b0;
    end else begin
      slice_vector <= port_vector && !flush;
      slice_clear <= port_clear && !flush;
      slice_error <= port_error && !flush;
      restart_flush <= event_stage2;
    end
  end

  assign vector_active = slice_vector && !flush;
  assign period = slice_payload[77:46];
  assign offset0 = slice_payload[45:28];
  assign offset1 = slice_payload[27:10];
  assign type0 = slice_payload[9:5];
  assign type1 = slice_payload[4:0];

  // edge times and order check against the last marker
  assign time0 = start_time + 56'(offset0);
  assign time1 = start_time + 56'(offset1);
  assign distance0 = time0 - last_time;
  assign distance1 = time1 - last_time;
  assign behind0 = distance0[55];
  assign behind1 = distance1[55];

  // markers in time order, edge 0 first on a tie
  assign edge1_earlier = offset1 < offset0;
  assign made0 = type0 != 5'd0;
  assign made1 = type1 != 5'd0;
  assign made_earlier = edge1_earlier ? made1 : made0;
  assign first_is_edge1 = made_earlier ? edge1_earlier : !edge1_earlier;
  assign first_made = made0 || made1;
  assign second_made = made0 && made1;
  assign first_time = first_is_edge1 ? time1 : time0;
  assign second_time = first_is_edge1 ? time0 : time1;
  assign first_type = first_is_edge1 ? type1 : type0;
  assign second_type = first_is_edge1 ? type0 : type1;
  assign first_behind = first_is_edge1 ? behind1 : behind0;
  assign second_behind = first_is_edge1 ? behind0 : behind1;

  // a written first marker is never after the second, so the second then passes
  assign first_ok = first_made && !first_behind;
  assign second_ok = second_made && (first_ok || !second_behind);
  assign order_error = (first_made && !first_ok) || (second_made && !second_ok);

  always_comb begin
    if (second_ok) begin
      last_time_next = second_time;
    end else if (first_ok) begin
      last_time_next = first_time;
    end else begin
      last_time_next = last_time;
    end
  end

  assign first_write = vector_active && first_ok;
  assign second_write = vector_active && second_ok;
  assign first_marker = {first_time, first_type};
  assign second_marker = {second_time, second_type};
  assign vector_release = vector_active ? 2'd2 - 2'(first_ok) - 2'(second_ok) : 2'd0;

  // start time and last marker time
  // a restart loads T one cycle ahead of its flush, when the slice input holds
  // a vector accepted before the event, whose markers the flush drops anyway
  assign time_enable = event_stage2 || vector_active;

  tmu_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_enable),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      last_time <= '0;
    end else if (event_stage2) begin
      start_time <= {stage2_timestamp, 8'h00};
      last_time <= {stage2_timestamp, 8'h00};
    end else begin
      start_time <= start_time + 56'(period);
      last_time <= last_time_next;
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= 1'b0;
      status_clear <= '0;
    end else begin
      error_event <= (slice_error || (vector_active && order_error)) && !flush;
      status_clear <= (slice_clear && !flush) ? slice_payload[2:0] : 3'd0;
    end
  end

endmodule
