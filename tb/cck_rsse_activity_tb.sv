`timescale 1ns/1ps

module cck_rsse_activity_tb;

  cck_rsse_tb bench ();

  string file_name = "";
  string window = "";

  // The dump starts where the window opens and the run ends where it closes, so that the file holds the
  // window alone and the timer takes its duration from the first and last time in the file.
  initial begin : activity
    if (!$value$plusargs("activity=%s", file_name) || !$value$plusargs("window=%s", window)) begin
      $display("ACTIVITY FAIL: +activity=FILE and +window=NAME are needed");
      $finish;
    end
    $dumpfile(file_name);

    wait (bench.power_window == window);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY window %s open at %0.3f ns", window, $realtime);
    wait (bench.power_window != window);
    $display("ACTIVITY window %s closed at %0.3f ns", window, $realtime);
    $finish;
  end

endmodule
