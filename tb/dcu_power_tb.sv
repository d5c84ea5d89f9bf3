`timescale 1ns/1ps

module dcu_power_tb;

  dcu_tb bench ();

  // The workload runs unchanged, and the run ends at the close of the window whose activity the
  // simulator records.
  initial begin
    real stop_ns;

    if (!$value$plusargs("stop_ns=%f", stop_ns))
      $fatal(1, "POWER WINDOW FAIL: no +stop_ns given");
    #(stop_ns);
    $display("POWER WINDOW CLOSED at %0.3f ns", $realtime);
    $finish;
  end

endmodule
