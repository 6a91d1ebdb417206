// -----------------------------------------------------------------------------
// environment.sv  Assumptions shared by the proofs
// -----------------------------------------------------------------------------
// Functional mode: scan_en and test_mode are held low, as the sign-off
// configuration holds them ([[inserted]]).
//
// Units that a proof reads as black boxes give any value at their outputs.
// The reciprocal's requester codes of the Kalman engine and the
// discriminator are constants in the RTL (cpf_kalman: recip_req_tag =
// {2'b00, ...}; cpf_discriminator: REQUESTER = 2'd1), and only these two
// bits of each tag are assumed, so that a black box does not answer in the
// estimator's name.

module formal_environment (
  input logic       scan_en,
  input logic       test_mode,
  input logic [7:0] kal_recip_tag,
  input logic [7:0] disc_recip_tag
);

  always_comb assume (!scan_en);
  always_comb assume (!test_mode);
  always_comb assume (kal_recip_tag[7:6] == 2'd0);
  always_comb assume (disc_recip_tag[7:6] == 2'd1);

endmodule

bind risley_cpf formal_environment u_formal_environment (
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .kal_recip_tag  (kal_recip_tag),
  .disc_recip_tag (disc_recip_tag)
);
