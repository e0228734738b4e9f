// Functional models of the kit's latch clock gates, which the Liberty reader leaves out.
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable;

  // Transparent while the clock is low
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  reg enable;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
