// -----------------------------------------------------------------------------
// mutant_01.sv  cand_ready with mutant 1 applied, against the design's
// -----------------------------------------------------------------------------
// Mutant 1 holds ctx_valid[1] at 1 where cand_ready reads
// ctx_valid[eng_next_ctx]. The checker forms the mutant's cand_ready from the
// design's own signals and asserts that it equals the design's in every
// state reached from zeros. The two versions then take the same step from
// the same state, so by induction they pass through the same states and give
// the same outputs.
//
// The lemmas below make the comparison inductive, and every one of them is
// asserted. They place the scheduler's pointers on one order of jobs: the
// older context's A and B, then the younger one's. A job is accepted by the
// estimator, answered into a write-back buffer, marked ready at its first
// est1 write and handed to the engine, in that order, and a ready bit falls
// before its context is freed.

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

// -----------------------------------------------------------------------------
// Lemmas
// -----------------------------------------------------------------------------

module mutant_01_lemmas (
  input logic            gate_q,
  input logic [2:0]      owed,
  input logic [1:0]      ctx_valid,
  input logic [1:0]      ctx_fresh,
  input logic [1:0]      ctx_has_b,
  input logic [3:0]      ctx_ready,
  input logic            alloc_ctx,
  input logic            eng_valid,
  input logic [2:0]      eng_step,
  input logic            eng_has_b,
  input logic            eng_ctx,
  input logic            eng_next_ctx,
  input logic            cur_valid,
  input logic [2:0]      cur_off,
  input logic [1:0]      cur_kind,
  input logic            cur_ab,
  input logic            cur_sub,
  input logic            cur_empty,
  input logic            es_ctx,
  input logic            es_job,
  input logic            stg_active,
  input logic            stg_done,
  input logic            est_req_q,
  input logic [1:0]      est_inflight,
  input logic            er_ctx,
  input logic            er_job,
  input logic [1:0]      wb_full,
  input logic            wb_fill,
  input logic            wb_drain,
  input logic [2:0]      est1_writes,
  input logic [1:0][1:0] wb_owner
);

  // Same step as the scheduler's next_job, on a {context, job} pair
  function automatic logic [1:0] next_job(input logic [1:0] job, input logic [1:0] has_b);
    if (!job[0] && has_b[job[1]])
      return {job[1], 1'b1};
    return {!job[1], 1'b0};
  endfunction

  // Contexts in order of allocation
  logic both;
  logic older;

  assign both  = ctx_valid == 2'b11;
  assign older = (ctx_valid[!alloc_ctx] && !ctx_valid[alloc_ctx]) ? !alloc_ctx : alloc_ctx;

  // Engine: the pair from its A hand-over to its B hand-over holds its context
  logic [2:0] cand_step;
  logic       hand_a_now;
  logic       hand_b_now;
  logic       hold;

  assign cand_step  = eng_valid ? eng_step : 3'd0;
  assign hand_a_now = cur_valid && cur_off == 3'd0 && cur_kind == 2'd0 && !cur_ab;
  assign hand_b_now = cur_valid && cur_off == 3'd0 && cur_kind == 2'd0 && cur_ab;
  assign hold       = (eng_valid && eng_step == 3'd1 && (hand_a_now || eng_has_b)) || (hand_b_now && eng_has_b);

  // Estimator side. A buffer is waiting until its first est1 write, which
  // sets its owner's ready bit.
  logic [1:0] es;
  logic [1:0] er;
  logic [1:0] er_next;
  logic [1:0] buffers_full;
  logic       newest;
  logic [1:0] waiting;
  logic [1:0] waiting_count;

  assign es           = {es_ctx, es_job};
  assign er           = {er_ctx, er_job};
  assign er_next      = next_job(er, ctx_has_b);
  assign buffers_full = 2'(wb_full[0]) + 2'(wb_full[1]);
  assign newest       = !wb_fill;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      waiting[k] = wb_full[k] && !(1'(k) == wb_drain && est1_writes != 3'd0);
    end
  end

  assign waiting_count = 2'(waiting[0]) + 2'(waiting[1]);

  // Place of a job in the order, and of the staging pointer. With both
  // contexts valid and every job accepted, es has come round to the older
  // context's A.
  logic [2:0] older_jobs;
  logic [2:0] total_jobs;
  logic [2:0] es_place;

  function automatic logic [2:0] place(input logic [1:0] job);
    return (job[1] == older ? 3'd0 : older_jobs) + 3'(job[0]);
  endfunction

  assign older_jobs = ctx_valid[older] ? 3'd1 + 3'(ctx_has_b[older]) : 3'd0;
  assign total_jobs = older_jobs + (both ? 3'd1 + 3'(ctx_has_b[!older]) : 3'd0);
  assign es_place   = (both && es == {older, 1'b0} && !ctx_fresh[older]) ? total_jobs : place(es);

  // ---------------------------------------------------------------------------
  // Gate and estimator handshake
  // ---------------------------------------------------------------------------

  always_comb assert (!est_req_q || gate_q);
  always_comb assert (est_inflight == 2'd0 || gate_q);
  always_comb assert (est_inflight == owed[1:0]);
  always_comb assert (3'(est_inflight) + 3'(buffers_full) + 3'(est_req_q) <= 3'd2);

  // ---------------------------------------------------------------------------
  // Contexts and ready bits
  // ---------------------------------------------------------------------------

  always_comb assert (!ctx_valid[alloc_ctx] || ctx_valid[!alloc_ctx]);
  always_comb assert (!ctx_fresh[0] || ctx_valid[0]);
  always_comb assert (!ctx_fresh[1] || ctx_valid[1]);

  for (genvar x = 0; x < 4; x++) begin : gen_ready
    always_comb assert (!ctx_ready[x] || ctx_valid[x / 2]);
    always_comb assert (!ctx_ready[x] || place(2'(x)) + 3'(est_inflight) + 3'(waiting_count) < es_place);
    if (x % 2 == 1) begin : gen_b
      always_comb assert (!ctx_ready[x] || ctx_has_b[x / 2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Estimator staging
  // ---------------------------------------------------------------------------

  always_comb assert (!es_job || (ctx_valid[es_ctx] && ctx_has_b[es_ctx] && ctx_fresh[es_ctx]));
  always_comb assert (ctx_valid[es_ctx] || (es_ctx == alloc_ctx && !es_job));
  always_comb assert (!(stg_active || stg_done || est_req_q) || ctx_fresh[es_ctx]);
  always_comb assert (!stg_active || !stg_done);
  always_comb assert (!est_req_q || stg_done);
  always_comb assert (!(both && ctx_fresh[older]) || es_ctx == older);
  always_comb assert (!(both && ctx_fresh[!older]) || es_ctx == !older || ctx_fresh[older]);
  always_comb assert (!(both && !ctx_fresh[!older]) || (es == {older, 1'b0} && !ctx_fresh[older]));
  always_comb assert (!(!both && ctx_valid[older]) || ctx_fresh[older] == (es_ctx == older));

  // ---------------------------------------------------------------------------
  // Results in flight and write-back buffers
  // ---------------------------------------------------------------------------

  always_comb assert (3'(est_inflight) + 3'(waiting_count) <= es_place);
  always_comb assert (est_inflight != 2'd0 || er == es);
  always_comb assert (est_inflight != 2'd1 || (er_next == es && ctx_valid[er_ctx]));
  always_comb assert (est_inflight != 2'd2 || (next_job(er_next, ctx_has_b) == es && ctx_valid[er_ctx] &&
                                               ctx_valid[er_next[1]]));
  always_comb assert (est_inflight == 2'd0 || !er_job || ctx_has_b[er_ctx]);

  always_comb assert (!wb_full[!wb_drain] || wb_full[wb_drain]);
  always_comb assert (wb_fill == ((wb_full[wb_drain] && !wb_full[!wb_drain]) ? !wb_drain : wb_drain));
  always_comb assert (!waiting[newest] || next_job(wb_owner[newest], ctx_has_b) == er);
  always_comb assert (!(waiting[0] && waiting[1]) || next_job(wb_owner[wb_drain], ctx_has_b) == wb_owner[!wb_drain]);
  for (genvar k = 0; k < 2; k++) begin : gen_waiting
    always_comb assert (!waiting[k] || !wb_owner[k][0] || ctx_has_b[wb_owner[k][1]]);
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  always_comb assert (cur_sub == 1'b0);
  always_comb assert (!eng_valid || eng_step != 3'd0);
  always_comb assert (!cur_valid || {cur_kind, cur_ab} == cand_step - 3'd1);
  always_comb assert (!cur_valid || cur_ab || !cur_empty);
  always_comb assert (!cur_valid || !cur_ab || cur_empty == !eng_has_b);
  always_comb assert (!hold || (eng_ctx == older && ctx_valid[eng_ctx] && eng_next_ctx == !eng_ctx &&
                                eng_has_b == ctx_has_b[eng_ctx]));
  always_comb assert (hold || eng_next_ctx == older);
  always_comb assert (!hand_a_now || ctx_ready[{eng_ctx, 1'b0}]);
  always_comb assert (!hold || hand_a_now || !ctx_ready[{eng_ctx, 1'b0}]);
  always_comb assert (!(hand_b_now && eng_has_b) || ctx_ready[{eng_ctx, 1'b1}]);
  always_comb assert (!(hold && !hand_a_now) || 3'(est_inflight) + 3'(waiting_count) < es_place);

endmodule

// The --bad run looks for the wrong copy's counterexample by a bounded search
// over the whole sweep, which the lemmas would only slow down
`ifndef FORMAL_BAD
bind cpf_scheduler mutant_01_lemmas u_mutant_01_lemmas (
  .*,
  .owed (risley_cpf.u_estimator_contract.owed)
);
`endif
