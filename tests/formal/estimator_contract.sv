// -----------------------------------------------------------------------------
// estimator_contract.sv  Results owed by the estimator
// -----------------------------------------------------------------------------
// A count of the jobs that the estimator has accepted and not yet answered,
// kept at the top on the core clock and cleared by the core reset. The
// estimator answers only a job that it owes, and owes at most two.
//
// The proof 'estimator_contract' asserts this with the estimator and the
// reciprocal in the design and the scheduler a black box, so that the
// estimator's inputs take any value. A proof that reads the estimator as a
// black box may then assume it (CONTRACT_ASSUME), since the count is formed
// from top-level nets alike in both.

module estimator_contract (
  input logic clk_core,
  input logic core_rst_n,
  input logic est_in_valid,
  input logic est_in_ready,
  input logic est_out_valid
);

  logic [2:0] owed;

  always_ff @(posedge clk_core)
    if (!core_rst_n)
      owed <= '0;
    else
      owed <= owed + 3'(est_in_valid && est_in_ready) - 3'(est_out_valid);

`ifdef CONTRACT_ASSUME
  always_comb assume (!est_out_valid || owed != 3'd0);
  always_comb assume (owed <= 3'd2);
`elsif FORMAL_BAD
  // a wrong contract, which the proof must reject: an answer only with two
  // jobs owed
  always_comb assert (!est_out_valid || owed >= 3'd2);
`else
  always_comb assert (!est_out_valid || owed != 3'd0);
  always_comb assert (owed <= 3'd2);
`endif

endmodule

bind risley_cpf estimator_contract u_estimator_contract (
  .clk_core      (clk_core),
  .core_rst_n    (core_rst_n),
  .est_in_valid  (est_in_valid),
  .est_in_ready  (est_in_ready),
  .est_out_valid (est_out_valid)
);
