`timescale 1ns / 1ps

module reset_x_tb;

  localparam real clk_period = 6.666;
  localparam real ring_period = 40.0;
  localparam real ring_offset = 2.9;
  localparam int idle_cycles = 500;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;

  wire chip_ready;
  wire tent_valid;
  wire [7:0] tent_data;
  wire dec_valid;
  wire [7:0] dec_data;
  wire dec_last;
  wire ring_dout;
  wire [16:0] scan_out;

  cck_rsse dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out),
    .chip_valid(1'b0),
    .chip_ready(chip_ready),
    .chip_i(10'd0),
    .chip_q(10'd0),
    .chip_tap(1'b0),
    .chip_last(1'b0),
    .tent_valid(tent_valid),
    .tent_data(tent_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .ring_din(1'b0),
    .ring_shift(1'b0),
    .ring_upd(1'b0),
    .ring_dout(ring_dout)
  );

  // asynchronous clocks
  always #(clk_period / 2) clk = !clk;
  initial begin
    #(ring_offset);
    forever #(ring_period / 2) clk_ring = !clk_ring;
  end

  // reset lengths in cycles of each clock, 0 for a reset that is never asserted
  int core_reset_cycles = 2;
  int ring_reset_cycles = 2;
  bit armed = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown = 0;
  int ready_cycle = -1;

  task automatic report(string name, string value, string clock, int cycle);
    if (unknown < 10) $display("x-check: %s is %s at %0t, %s cycle %0d from the reset", name, value, $realtime, clock, cycle);
    unknown++;
  endtask

  // core outputs, read in the middle of every clk cycle from the reset on
  always @(negedge clk) if (armed) begin
    core_cycles++;
    if ($isunknown(chip_ready)) report("chip_ready", $sformatf("%b", chip_ready), "clk", core_cycles);
    if ($isunknown(tent_valid)) report("tent_valid", $sformatf("%b", tent_valid), "clk", core_cycles);
    if ($isunknown(dec_valid)) report("dec_valid", $sformatf("%b", dec_valid), "clk", core_cycles);
    if ($isunknown(dec_last)) report("dec_last", $sformatf("%b", dec_last), "clk", core_cycles);
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out), "clk", core_cycles);
    if (chip_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycles;
  end

  // ring output, read in the middle of every clk_ring cycle from the reset on
  always @(negedge clk_ring) if (armed) begin
    ring_cycles++;
    if ($isunknown(ring_dout)) report("ring_dout", $sformatf("%b", ring_dout), "clk_ring", ring_cycles);
  end

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    $timeformat(-9, 3, " ns", 0);

    // The design's assertions have no reset term, so they are held off until the core reset is released.
    $assertoff(0, dut);

    // clocks run from an unknown state before the resets
    repeat (4) @(posedge clk_ring);

    // both resets asserted together for their minimum length, each released 1 ns after an edge of its clock
    @(posedge clk);
    #1;
    if (core_reset_cycles > 0) rst_n = 1'b0;
    if (ring_reset_cycles > 0) rst_ring_n = 1'b0;
    armed = 1'b1;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #1;
        rst_n = 1'b1;
        $asserton(0, dut);
      end
      begin
        repeat (ring_reset_cycles) @(posedge clk_ring);
        #1;
        rst_ring_n = 1'b1;
      end
    join

    // idle cycles after the releases
    repeat (idle_cycles) @(posedge clk);
    wait (ring_cycles > 0);

    if (unknown > 0 || core_cycles == 0 || ring_cycles == 0) begin
      $fatal(1, "x-check FAIL: %0d unknown control outputs in %0d clk and %0d clk_ring cycles from the reset", unknown,
             core_cycles, ring_cycles);
    end
    $display("x-check PASS: control outputs known in all %0d clk and %0d clk_ring cycles from the reset, the last %0d clk cycles after both releases, chip_ready high from clk cycle %0d",
             core_cycles, ring_cycles, idle_cycles, ready_cycle);
    $finish;
  end

endmodule
