module tmu_head_window #(
  parameter int HEAD_DEPTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic [47:0]                now_next,
  input  logic                       arrival_valid,
  input  logic [60:0]                arrival_marker,
  output logic [2:0]                 fill,
  output logic [HEAD_DEPTH-1:0]      release_valid,
  output logic [HEAD_DEPTH-1:0][7:0] release_fraction,
  output logic [HEAD_DEPTH-1:0][4:0] release_type,
  output logic                       late_event
);

  localparam int BUFFER_DEPTH = HEAD_DEPTH + 2;

  logic [47:0]                   now_copy;
  logic [BUFFER_DEPTH-1:0]       head;
  logic [BUFFER_DEPTH-1:0]       tail;
  logic [BUFFER_DEPTH-1:0][60:0] entry;
  logic [HEAD_DEPTH-1:0][60:0]   window;
  logic [HEAD_DEPTH-1:0]         due;
  logic [HEAD_DEPTH-1:0]         late;
  logic [HEAD_DEPTH-1:0]         popped;
  logic [HEAD_DEPTH:0]           shift_select;
  logic [2:0]                    pop_count;
  logic [BUFFER_DEPTH-1:0]       head_next;
  logic [BUFFER_DEPTH-1:0]       tail_next;
  logic [2:0]                    fill_next;

  // buffer entries, each loaded once on arrival
  for (genvar position = 0; position < BUFFER_DEPTH; position++) begin : g_entry
    logic [60:0] marker;
    logic        load_clk;

    tmu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrival_valid && tail[position]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        marker <= '0;
      end else begin
        marker <= arrival_marker;
      end
    end

    assign entry[position] = marker;
  end

  // window slots from the oldest entry on
  always_comb begin
    for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
      window[slot] = '0;
      for (int position = 0; position < BUFFER_DEPTH; position++) begin
        window[slot] = window[slot] | ({61{head[(position + BUFFER_DEPTH - slot) % BUFFER_DEPTH]}} & entry[position]);
      end
    end
  end

  // compare the window with now
  always_comb begin
    for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [47:0] distance;
      /* verilator lint_on UNUSEDSIGNAL */
      logic        present;
      present = 3'(slot) < fill;
      distance = window[slot][60:13] - now_copy;
      due[slot] = present && window[slot][60:13] == now_copy;
      late[slot] = present && distance[47];
    end
  end

  // run of due or late markers from the oldest
  always_comb begin
    logic run;
    run = 1'b1;
    pop_count = 3'd0;
    for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
      run = run && (due[slot] || late[slot]);
      popped[slot] = run;
      pop_count = pop_count + 3'(run);
    end
    shift_select[0] = !popped[0];
    for (int shift = 1; shift < HEAD_DEPTH; shift++) begin
      shift_select[shift] = popped[shift-1] && !popped[shift];
    end
    shift_select[HEAD_DEPTH] = popped[HEAD_DEPTH-1];
  end

  // advance the head past the popped entries and the tail past an arrival
  always_comb begin
    for (int position = 0; position < BUFFER_DEPTH; position++) begin
      head_next[position] = 1'b0;
      for (int shift = 0; shift <= HEAD_DEPTH; shift++) begin
        head_next[position] = head_next[position] | (shift_select[shift] && head[(position + BUFFER_DEPTH - shift) % BUFFER_DEPTH]);
      end
    end
  end

  assign tail_next = arrival_valid ? {tail[BUFFER_DEPTH-2:0], tail[BUFFER_DEPTH-1]} : tail;
  assign fill_next = fill - pop_count + 3'(arrival_valid);

  // a flushed window releases nothing and reports nothing late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_copy <= '0;
      head <= BUFFER_DEPTH'(1);
      tail <= BUFFER_DEPTH'(1);
      fill <= '0;
      release_valid <= '0;
      release_fraction <= '0;
      release_type <= '0;
      late_event <= 1'b0;
    end else begin
      now_copy <= now_next;
      if (flush) begin
        head <= BUFFER_DEPTH'(1);
        tail <= BUFFER_DEPTH'(1);
        fill <= '0;
      end else begin
        head <= head_next;
        tail <= tail_next;
        fill <= fill_next;
      end
      release_valid <= popped & due & {HEAD_DEPTH{!flush}};
      for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
        release_fraction[slot] <= window[slot][12:5];
        release_type[slot] <= window[slot][4:0];
      end
      late_event <= |(popped & late) && !flush;
    end
  end

endmodule
