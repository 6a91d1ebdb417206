// -----------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_2.v  Behavioural clock gate for Verilator runs
// -----------------------------------------------------------------------------
// The kit's own model is built from primitives that Verilator does not take,
// so the assertion build uses this latch-and-AND equivalent of the cell.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
