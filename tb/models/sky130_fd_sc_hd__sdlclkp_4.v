// Behavioral simulation model of the scan-enabled clock gate cell.
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
