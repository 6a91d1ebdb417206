// -----------------------------------------------------------------------------
// mutant_04.sv  Shadow of u_estimator.operand_exp with mutant 4 applied
// -----------------------------------------------------------------------------
// Mutant 4 clears bit 5 of operand_exp at every accept, where the design
// holds it. operand_exp has one reader, the load of product_exp under
// ratio_operands, and nothing else reads it, so the mutant changes an output
// of the estimator only if product_exp changes. The checker keeps a second
// copy of both registers, loaded as the mutant loads them, and asserts that
// product_exp equals its copy in every state reached from zeros.

module mutant_04_check
  import cpf_pkg::*;
(
  input logic               gclk,
  input logic               accept,
  input logic               moment_sum,
  input logic               ratio_load,
  input logic               ratio_operands,
  input logic signed [11:0] operand_exp,
  input logic signed [11:0] product_exp,
  input cpf_float_t         window_numerator,
  input cpf_float_t         reciprocal
);

  logic signed [11:0] mutant_operand_exp;
  logic signed [11:0] mutant_product_exp;

  // The load of operand_exp as written in cpf_estimator, with the mutant's
  // hold path under accept (FORMAL_BAD: bit 4 also cleared at ratio loads,
  // which the proof must reject)
  always_ff @(posedge gclk)
    if (accept)
      mutant_operand_exp[5] <= 1'b0;
    else if (moment_sum) begin
    end else if (ratio_load)
`ifdef FORMAL_BAD
      mutant_operand_exp <= (12'(window_numerator[23:18]) + 12'(reciprocal[23:18]) - 12'sd31) & ~12'h010;
`else
      mutant_operand_exp <= 12'(window_numerator[23:18]) + 12'(reciprocal[23:18]) - 12'sd31;
`endif

  always_ff @(posedge gclk)
    if (ratio_operands)
      mutant_product_exp <= mutant_operand_exp;

  always_comb assert (product_exp == mutant_product_exp);

endmodule

bind cpf_estimator mutant_04_check u_mutant_04 (
  .gclk             (gclk),
  .accept           (accept),
  .moment_sum       (moment_state == MOMENT_SUM),
  .ratio_load       (ratio_load),
  .ratio_operands   (ratio_operands),
  .operand_exp      (operand_exp),
  .product_exp      (product_exp),
  .window_numerator (window_numerator),
  .reciprocal       (reciprocal)
);

