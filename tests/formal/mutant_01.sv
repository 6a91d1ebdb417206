// -----------------------------------------------------------------------------
// mutant_01.sv  cand_ready with mutant 1 applied, against the design's
// -----------------------------------------------------------------------------
// Mutant 1 holds ctx_valid[1] at 1 where cand_ready reads
// ctx_valid[eng_next_ctx]. The checker forms the mutant's cand_ready from the
// design's own signals and asserts that it equals the design's in every
// state reached from zeros. The two versions then take the same step from
// the same state, so by induction they pass through the same states and give
// the same outputs.

module mutant_01_check (
  input logic       eng_valid,
  input logic       eng_next_ctx,
  input logic [1:0] ctx_valid,
  input logic [3:0] ctx_ready,
  input logic       pair_room,
  input logic       cand_ready_else,
  input logic       cand_ready
);

  logic [1:0] mutant_ctx_valid;
  logic       mutant_cand_ready;

  // FORMAL_BAD: context 0 starts without its ready bit, which the proof must
  // reject
  always_comb begin
    mutant_ctx_valid = {1'b1, ctx_valid[0]};
    if (!eng_valid)
`ifdef FORMAL_BAD
      mutant_cand_ready = mutant_ctx_valid[eng_next_ctx] && (ctx_ready[{eng_next_ctx, 1'b0}] || !eng_next_ctx) &&
                          pair_room;
`else
      mutant_cand_ready = mutant_ctx_valid[eng_next_ctx] && ctx_ready[{eng_next_ctx, 1'b0}] && pair_room;
`endif
    else
      mutant_cand_ready = cand_ready_else;
  end

  always_comb assert (cand_ready == mutant_cand_ready);

endmodule

bind cpf_scheduler mutant_01_check u_mutant_01 (
  .eng_valid       (eng_valid),
  .eng_next_ctx    (eng_next_ctx),
  .ctx_valid       (ctx_valid),
  .ctx_ready       (ctx_ready),
  .pair_room       (pair_room),
  .cand_ready_else (cand_kind == 2'd0 && cand_ab && cand_sub == 1'b0 && eng_has_b ?
                    ctx_ready[{eng_ctx, 1'b1}] : 1'b1),
  .cand_ready      (cand_ready)
);
