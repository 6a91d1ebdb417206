// -----------------------------------------------------------------------------
// cpf_clock_gate_model.sv  Transparent clock gate for lane proofs
// -----------------------------------------------------------------------------

// The enable is left as a named net so that the proof can compare it.
module cpf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
