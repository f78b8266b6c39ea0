// Behavioural model of the scan-enabled clock gate cell for simulation.
module sky130_fd_sc_hd__sdlclkp_4 (
  GCLK, SCE, GATE, CLK
);

  output GCLK;
  input  SCE;
  input  GATE;
  input  CLK;

  reg enable_latched;

  // ENABLE LATCH
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
