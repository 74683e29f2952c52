module tmu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        trst_n,
  input  logic        request,
  output logic        done,
  output logic [15:0] pass,
  output logic        flush,
  output logic        busy,
  input  logic [7:0]  domain_idle,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_write_address,
  output logic [7:0]  bist_read_address,
  output logic        bist_write_value,
  output logic        bist_expect_value,
  output logic        bist_clear,
  input  logic [15:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_IDLE,
    QUIET,
    MARCH,
    DRAIN,
    REPORT
  } mbist_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_DISABLE = 3'd1;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  mbist_state_t state;
  logic         tap_release_n;
  logic         tap_ready;
  logic         tap_in_reset;
  logic         request_sync;
  logic         withdrawn;
  logic [2:0]   wait_count;
  logic [2:0]   element;
  logic [7:0]   count;
  logic         write_phase;
  logic [7:0]   address;
  logic [7:0]   operation_address;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic operation_read;
  logic operation_write;
  logic address_done;
  logic element_done;

  // trst_n never reaches a clk flop in test mode, so the chains shift with the TAP in reset
  assign tap_release_n = trst_n | test_mode;

  tmu_reset_sync u_tap_reset (
    .clk        (clk),
    .rst_n      (tap_release_n),
    .test_mode  (test_mode),
    .rst_n_sync (tap_ready)
  );

  assign tap_in_reset = ~tap_ready;

  tmu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign operation_read = element_reads && !write_phase;
  assign operation_write = element_writes && (write_phase || !element_reads);
  assign address = element_down ? ~count : count;
  assign address_done = write_phase || !(element_reads && element_writes);
  assign element_done = address_done && (count == 8'hFF);

  // one operation a cycle, so a read never meets a write of its address
  assign bist_write_address = operation_address;
  assign bist_read_address = operation_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      wait_count <= '0;
      element <= '0;
      count <= '0;
      write_phase <= 1'b0;
      done <= 1'b0;
      pass <= '0;
      flush <= 1'b0;
      busy <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      operation_address <= '0;
      bist_write_value <= 1'b0;
      bist_expect_value <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      flush <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;

      // a withdrawn request still lets the test run to its end, but nothing is reported
      if (busy && (!request_sync || tap_in_reset)) begin
        withdrawn <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_sync && !tap_in_reset) begin
            state <= SETTLE;
            withdrawn <= 1'b0;
            wait_count <= '0;
            pass <= '0;
            flush <= 1'b1;
            busy <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        // domain_idle may still show the state from before the flush
        SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SETTLE_CYCLES - 3'd1) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (&domain_idle) begin
            state <= QUIET;
          end
        end

        QUIET: begin
          state <= MARCH;
          element <= '0;
          count <= '0;
          write_phase <= 1'b0;
          bist_enable <= 1'b1;
        end

        MARCH: begin
          bist_write <= operation_write;
          bist_read <= operation_read;
          operation_address <= address;
          bist_write_value <= (element == 3'd1) || (element == 3'd3);
          bist_expect_value <= (element == 3'd2) || (element == 3'd4);
          write_phase <= !address_done;
          if (address_done) begin
            count <= count + 8'd1;
          end
          if (element_done) begin
            element <= element + 3'd1;
          end
          if (element_done && (element == LAST_ELEMENT)) begin
            state <= DRAIN;
            wait_count <= '0;
          end
        end

        // the last compare lands in the fail flags four cycles after the last read leaves the sequencer
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          // BIST_EN falls with an idle cycle on each side at the macro pins
          if (wait_count == DRAIN_DISABLE) begin
            bist_enable <= 1'b0;
          end
          if (wait_count == DRAIN_CYCLES) begin
            busy <= 1'b0;
            if (withdrawn || !request_sync || tap_in_reset) begin
              state <= IDLE;
            end else begin
              state <= REPORT;
              pass <= ~fail;
              done <= 1'b1;
            end
          end
        end

        REPORT: begin
          if (!request_sync || tap_in_reset) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
