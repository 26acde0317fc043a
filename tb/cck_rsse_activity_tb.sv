`timescale 1ns/1ps

module cck_rsse_activity_tb;

  cck_rsse_tb bench ();

  string file_name = "";
  string window = "";
  string stop = "";

  // The simulator's activity file counts from time 0 and ignores $dumpoff, so a run ends where its window
  // opens or where it closes, and the window's activity is the difference between the two files.
  initial begin : activity
    if (!$value$plusargs("activity=%s", file_name) || !$value$plusargs("window=%s", window)
        || !$value$plusargs("stop=%s", stop) || !(stop == "open" || stop == "close")) begin
      $display("ACTIVITY FAIL: +activity=FILE, +window=NAME and +stop=open or +stop=close are needed");
      $finish;
    end
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);

    wait (bench.power_window == window);
    $display("ACTIVITY window %s open at %0.3f ns", window, $realtime);
    if (stop == "close") begin
      wait (bench.power_window != window);
      $display("ACTIVITY window %s closed at %0.3f ns", window, $realtime);
    end
    $finish;
  end

endmodule
