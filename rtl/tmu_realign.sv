module tmu_realign (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        match_valid,
  input  logic [7:0]  match_domains,
  input  logic [47:0] now,
  input  logic [15:0] restart_lead,
  input  logic        mbist_flush,
  input  logic        mbist_busy,
  output logic [7:0]  event_stage1,
  output logic [7:0]  event_stage2,
  output logic [7:0]  event_stage3,
  output logic [47:0] stage2_timestamp,
  output logic        match_restart,
  output logic [47:0] match_timestamp
);

  logic        match_taken;
  logic [7:0]  match_named;
  logic        stage2_valid;
  logic [7:0]  stage2_named;
  logic        stage3_valid;
  logic [7:0]  stage3_named;
  logic [47:0] stage3_timestamp;

  logic        match_accept;

  // events are ignored while a memory test runs
  assign match_accept = match_valid && !mbist_busy && !mbist_flush;

  // a memory test flush cancels every event in progress at once
  assign event_stage1 = mbist_flush ? 8'd0 : match_named;
  assign event_stage2 = mbist_flush ? 8'd0 : stage2_named;
  assign event_stage3 = mbist_flush ? 8'd0 : stage3_named;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_taken <= 1'b0;
      match_named <= '0;
      stage2_valid <= 1'b0;
      stage2_named <= '0;
      stage2_timestamp <= '0;
      stage3_valid <= 1'b0;
      stage3_named <= '0;
      stage3_timestamp <= '0;
      match_restart <= 1'b0;
      match_timestamp <= '0;
    end else begin
      match_taken <= match_accept;
      match_named <= match_accept ? match_domains : 8'd0;

      stage2_valid <= match_taken && !mbist_flush;
      stage2_named <= event_stage1;
      if (match_taken) begin
        stage2_timestamp <= now + 48'(restart_lead);
      end

      stage3_valid <= stage2_valid && !mbist_flush;
      stage3_named <= event_stage2;
      if (stage2_valid) begin
        stage3_timestamp <= stage2_timestamp;
      end

      match_restart <= stage3_valid && !mbist_flush;
      if (stage3_valid && !mbist_flush) begin
        match_timestamp <= stage3_timestamp;
      end
    end
  end

endmodule
