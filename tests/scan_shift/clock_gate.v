// Liberty gives these cells as a state table, which the model reader skips.
// The enable latch is open while CLK is low, and SCE forces it.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule
