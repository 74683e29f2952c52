module tmu_queue #(
  parameter int HEAD_DEPTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        first_write,
  input  logic [60:0] first_marker,
  input  logic        second_write,
  input  logic [60:0] second_marker,
  input  logic [1:0]  vector_release,
  input  logic [2:0]  head_fill,
  output logic [1:0]  release_count,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [60:0] write_marker,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic [63:0] capture,
  output logic        arrival_valid,
  output logic        domain_idle
);

  localparam int BUFFER_DEPTH = HEAD_DEPTH + 2;

  logic        pending_write;
  logic [60:0] pending_marker;
  logic [8:0]  unread;
  logic        read_data_valid;
  logic [3:0]  committed;
  logic        read_decision;
  logic        write_load;
  logic [8:0]  unread_next;
  logic        write_clk;
  logic        pending_clk;

  // read decision
  // reads in flight count against the head buffer, so a read never finds it full
  assign committed = 4'(head_fill) + 4'(read_enable) + 4'(read_data_valid) + 4'(arrival_valid);
  assign read_decision = unread != 9'd0 && committed < 4'(BUFFER_DEPTH) && !flush;

  assign write_load = pending_write || first_write;
  assign unread_next = flush ? 9'd0 : unread + 9'(write_enable) - 9'(read_decision);

  // write register and second marker
  tmu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  tmu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (second_write),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_marker <= '0;
    end else begin
      write_marker <= pending_write ? pending_marker : first_marker;
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_marker <= '0;
    end else begin
      pending_marker <= second_marker;
    end
  end

  // pointers and read pipeline
  // both addresses restart at 255, so the first marker after a flush goes to word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 8'hff;
      pending_write <= 1'b0;
      read_enable <= 1'b0;
      read_address <= 8'hff;
      read_data_valid <= 1'b0;
      arrival_valid <= 1'b0;
      unread <= '0;
      release_count <= '0;
      domain_idle <= 1'b1;
    end else begin
      if (flush) begin
        write_enable <= 1'b0;
        write_address <= 8'hff;
        pending_write <= 1'b0;
        read_address <= 8'hff;
        read_data_valid <= 1'b0;
        arrival_valid <= 1'b0;
      end else begin
        write_enable <= write_load;
        if (write_load) begin
          write_address <= write_address + 8'd1;
        end
        pending_write <= second_write;
        if (read_decision) begin
          read_address <= read_address + 8'd1;
        end
        read_data_valid <= read_enable;
        arrival_valid <= read_data_valid;
      end
      read_enable <= read_decision;
      unread <= unread_next;
      release_count <= vector_release + 2'(read_decision);
      domain_idle <= flush || (!write_load && !second_write && !read_decision && unread_next == 9'd0);
    end
  end

  // capture registers sit at the macro pins and load at every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

endmodule
