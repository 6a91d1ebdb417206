.. ---------------------------------------------------------------------------
.. formal-02.rst  Proof of the surviving mutant 1
.. ---------------------------------------------------------------------------

==========================================
Run formal-02: proof of surviving mutant 1
==========================================

1 Cause
=======

Mutant 1 holds ``ctx_valid[1]`` at 1 where the scheduler's ``cand_ready``
reads ``ctx_valid[eng_next_ctx]``. Its proof in run formal-01 kept the
scheduler alone, with the estimator's proved contract assumed, and PDR did
not end in 1,500 s nor in 3,900 s. In that model the ingest was a black
box, so ``issue_pair`` could rise at any time, also into a context still
in use. A bounded run of that model reached such a state (a pair issued
into context 0 while both contexts were valid and the engine was starting
context 0). A second issue changes ``ctx_has_b`` in flight, and the
estimator's pointers then fall out of step, so the property is most likely
false in that model. That would explain why PDR did not end. No full
trace of the property's failure was found, since such a trace would run
past 600 steps.

2 Fix
=====

The proof now keeps ``cpf_ingest`` in the design. The unit raises
``issue_pair`` only with ``pair_ready``, so keeping it removes behaviour
that the design never has and assumes nothing. The property and the wrong
copy of ``tests/formal/mutant_01.sv`` are unchanged. A second module,
bound into ``cpf_scheduler``, asserts the invariants that make the
property inductive, and SymbiYosys proves all of them together with the
property by k-induction (``smtbmc yices``, depth 2). None of the
invariants is assumed. The only assumptions are the estimator's contract,
which the proof ``estimator_contract`` proves, and the environment's test
inputs held low. The invariants are grouped as follows.

==================  ==========================================================
Group               Invariants
==================  ==========================================================
gate and estimator  the unit's clock gate is open while a request is held or
                    a job is in flight; ``est_inflight`` equals the
                    contract's owed count; jobs in flight, full write-back
                    buffers and a held request are at most two
contexts            a valid context at ``alloc_ctx`` means both are valid; a
                    fresh context is valid; a ready bit implies its context,
                    a B ready bit also its B job; a ready job lies in job
                    order before every job in flight, every waiting buffer
                    and the staging pointer
staging             where the staging pointer may point, and that its
                    context is fresh while staging runs or requests;
                    ``stg_active`` and ``stg_done`` never both set; a held
                    request implies ``stg_done``
results             the result pointer is zero, one or two job steps behind
                    the staging pointer, by the jobs in flight; buffers fill
                    and drain in order; each waiting buffer's owner is the
                    job ahead of the next one
engine              ``cur_sub`` is 0; the current pass's kind matches the step;
                    from its A hand-over to its B hand-over the engine holds
                    the older context, whose A job has been answered and
                    written back; otherwise ``eng_next_ctx`` is the older
                    context
==================  ==========================================================

The wrong copy (context 0 starting without its ready bit) can fail only
after the initialization sweep, since no context is allocated before. Its
``--bad`` run is therefore a bounded search to 560 steps (``abc bmc3 -c``),
without the invariants, which only slow that search. The runner
``tests/formal/run`` names this engine for mutant 1 only. The other proofs
keep ``abc pdr``, and their generated SymbiYosys files are unchanged. A
failed induction step is never read as a counterexample.

3 Results
=========

The runs were made on the build machine beside the production rounds of
run clean-02, at low priority, on the RTL of e5b4941 (unchanged since).

::

    $ tests/formal/run --out build/formal_m1
    formal: estimator_contract: PASS (expected PASS), 8 s -> pass
    formal: mutant_01: PASS (expected PASS), 1 s -> pass
    formal: mutant_04: PASS (expected PASS), 13 s -> pass
    formal: mutant_22: PASS (expected PASS), 25 s -> pass
    formal: 4 of 4 as expected

    $ tests/formal/run --out build/formal_m1 --bad
    formal: estimator_contract: FAIL (expected FAIL), 1 s -> pass
    formal: mutant_01: FAIL (expected FAIL), 218 s -> pass
    formal: mutant_04: FAIL (expected FAIL), 18 s -> pass
    formal: mutant_22: FAIL (expected FAIL), 25 s -> pass
    formal: 4 of 4 as expected

The wrong copy of mutant 1 failed at frame 521 of the bounded search. Its
line names no step, because ``bmc3`` writes no trace while traces are off.
The proof of mutant 1 and its wrong copy were run once more in another
folder with the same results (0 s and 220 s). To see that the induction
is not empty, a false invariant (``ctx_valid[0]`` never set, which the
first allocation after the sweep breaks) was added to a copy of the
checker, and the induction step failed at once::

    formal: mutant_01: UNKNOWN (expected PASS), 1 s; failed assertion
        ... at mutant_01.sv:226.15-226.38 -> FAIL

With every proof deciding, ``make proofs`` and ``make proofs-bad`` now
run all four proofs, in CI too. The wrong copy of mutant 1 adds about
four minutes to CI.

4 Open items
============

- The mutant check of ``signoff`` still counts mutants 1, 4 and 22 as
  survivors, since its own proof is undecided after about a minute. The
  main bench alone still catches 83.3 %, under the release bar of 85 %.
- Mutant 14 (the test enable of lane 0's clock gate stuck at 1) is caught
  only by the extra gating bench. A copy of the main bench with the
  gating bench's probe bound to the gate cell was tried, and the design
  check refused it (``fail bench/inside: 1 places where the bench reaches
  inside the design``), so the main bench keeps to the ports and the
  change was not kept.
- The proofs start from zeros with ``scan_en`` and ``test_mode`` low and
  say nothing of scan mode.
- The invariants hold for this RTL and must be revised with any change of
  the scheduler.
