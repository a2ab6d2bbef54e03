// Behavioural model of the kit's latch-based clock gate, for Verilator runs only

/* verilator lint_off LATCH */
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  // The kit's cell library uses unnamed primitive instances that Verilator
  // rejects, so the cell's function is repeated here. The enable is latched
  // while CLK is low.
  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
