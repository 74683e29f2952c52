module tmu_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  late_event,
  input  logic [7:0]  overflow_event,
  input  logic [7:0]  error_event,
  input  logic [7:0]  late_clear,
  input  logic [7:0]  overflow_clear,
  input  logic [7:0]  error_clear,
  input  logic [7:0]  started,
  input  logic        lead_write,
  input  logic [15:0] lead_data,
  output logic [15:0] restart_lead,
  output logic [7:0]  status_late,
  output logic [7:0]  status_overflow,
  output logic [7:0]  status_error,
  output logic [7:0]  status_active
);

  localparam logic [15:0] RESTART_LEAD_RESET = 16'd12;

  // events and clears arrive registered one cycle after their own cycle, so the
  // output registers hold the flags themselves and a set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_late <= '0;
      status_overflow <= '0;
      status_error <= '0;
      status_active <= '0;
      restart_lead <= RESTART_LEAD_RESET;
    end else begin
      status_late <= late_event | (status_late & ~late_clear);
      status_overflow <= overflow_event | (status_overflow & ~overflow_clear);
      status_error <= error_event | (status_error & ~error_clear);
      status_active <= started;
      if (lead_write) begin
        restart_lead <= lead_data;
      end
    end
  end

endmodule
