module tmu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        core_rst_n,
  output logic        request,
  input  logic        done,
  input  logic [15:0] pass
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [31:0] IDCODE_VALUE = 32'h1C7A5001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_START = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_STATUS = 4'b1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tap_rst_n;
  logic        core_rst_n_tck;
  logic        core_in_reset;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [19:0] status;
  logic        done_tck;
  logic        busy;
  logic        start_update;
  logic        accept;
  logic        refuse;
  logic        returning;
  logic        result_done;
  logic [15:0] result_pass;
  logic        refused;

  // resets
  tmu_reset_sync u_tap_reset (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_n_sync (tap_rst_n)
  );

  tmu_reset_sync u_core_reset (
    .clk        (tck),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_tck)
  );

  assign core_in_reset = ~core_rst_n_tck;

  // controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      instruction_shift <= IR_CAPTURE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
        CAPTURE_IR:       instruction_shift <= IR_CAPTURE;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift register, entered at the top bit of the selected length
  assign status = {refused, core_in_reset, busy, result_done, result_pass & {16{result_done}}};

  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      INSTRUCTION_IDCODE:       data_shifted[31] = tdi;
      INSTRUCTION_MBIST_STATUS: data_shifted[19] = tdi;
      default:                  data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= IDCODE_VALUE;
        INSTRUCTION_MBIST_STATUS: data_shift <= {12'd0, status};
        default:                  data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // memory test request and results
  tmu_sync u_done_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (done),
    .q     (done_tck)
  );

  // done and the pass bits show only after done has returned to 0, so done and busy never read 1 together
  assign busy = request || returning || done_tck;
  assign start_update = (state == UPDATE_DR) && (instruction == INSTRUCTION_MBIST_START) && data_shift[0];
  assign accept = start_update && !busy && !core_in_reset;
  assign refuse = start_update && (busy || core_in_reset);

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      request <= 1'b0;
      returning <= 1'b0;
      result_done <= 1'b0;
      result_pass <= '0;
      refused <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
        result_done <= 1'b0;
        result_pass <= '0;
        refused <= 1'b0;
      end else if (core_in_reset && (request || returning)) begin
        request <= 1'b0;
        returning <= 1'b0;
        result_pass <= '0;
      end else if (request && done_tck) begin
        request <= 1'b0;
        returning <= 1'b1;
        result_pass <= pass;
      end else if (returning && !done_tck) begin
        returning <= 1'b0;
        result_done <= 1'b1;
      end
      if (refuse) begin
        refused <= 1'b1;
      end
    end
  end

endmodule
