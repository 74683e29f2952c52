module tmu_timeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        now_write,
  input  logic [47:0] now_data,
  output logic [47:0] now,
  output logic [47:0] now_next
);

  // the slices register now_next, so their copies equal now in every cycle
  assign now_next = now_write ? now_data : now + 48'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

endmodule
