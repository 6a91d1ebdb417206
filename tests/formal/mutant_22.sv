// -----------------------------------------------------------------------------
// mutant_22.sv  Shadow of u_kalman.s_q with mutant 22 applied
// -----------------------------------------------------------------------------
// Mutant 22 inverts 'cur_off == 3'd3' in the load of s_q, so that s_q loads
// at every other offset of an M pass of sub-row 0. s_q has one reader,
// result_var = f_short(s_q), which cpf_output takes only under result_valid.
// The checker keeps a second s_q, loaded as the mutant loads it from the
// same s_next, and asserts that the two are equal whenever result_valid is
// high, in every state reached from zeros.

module mutant_22_check
  import cpf_pkg::*;
(
  input logic       gclk,
  input logic       load_m0,
  input logic [2:0] cur_off,
  input cpf_float_t s_next,
  input cpf_float_t s_q,
  input logic       result_valid
);

  cpf_float_t mutant_s_q;

  // FORMAL_BAD: a load at offset 2 instead, which the proof must reject
  always_ff @(posedge gclk)
`ifdef FORMAL_BAD
    if (load_m0 && cur_off == 3'd2)
`else
    if (load_m0 && !(cur_off == 3'd3))
`endif
      mutant_s_q <= s_next;

  always_comb
    if (result_valid)
      assert (s_q == mutant_s_q);

endmodule

bind cpf_kalman mutant_22_check u_mutant_22 (
  .gclk         (gclk),
  .load_m0      (cur_m && cur_sub == 1'b0),
  .cur_off      (cur_off),
  .s_next       (s_next),
  .s_q          (s_q),
  .result_valid (result_valid)
);
