// -----------------------------------------------------------------------------
// cells.sv  Behavioural model of the kit's clock gate cell, for proofs only
// -----------------------------------------------------------------------------
// The gate's latch is open while CLK is low and holds GATE | SCE; GCLK is CLK
// ANDed with the latch. Written from the cell's function in the kit's
// Liberty view (a latch-based integrated clock gate with scan enable).

module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
