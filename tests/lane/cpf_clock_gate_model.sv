// -----------------------------------------------------------------------------
// cpf_clock_gate_model.sv  Clock gate stand-in for lane proofs
// -----------------------------------------------------------------------------

// The gate is an AND rather than a latch so that the gated clock stays a net
// of its own, which tells the gated flops from those on clk. The proof cuts
// every flop, so the timing of the gate does not enter it.
module cpf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk & (enable | test_enable);

endmodule
