`timescale 1ns / 1ps

module power_window_tb;

  tmu_tb bench ();

  // the simulator writes activity from the start of the window, so the run ends with it
  initial begin
    longint window_to_ps;
    if (!$value$plusargs("window_to_ps=%d", window_to_ps)) begin
      $display("WINDOW no end given");
      $finish;
    end
    #(real'(window_to_ps) / 1000.0);
    $display("WINDOW end %0.3f ns cycle %0d mismatches %0d checks %0d", $realtime, bench.cycle, bench.mismatches,
             bench.checks);
    $finish;
  end

endmodule
