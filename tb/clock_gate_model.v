// The cell's Liberty gives its latch as a state table, which cell models made from Liberty leave out.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
