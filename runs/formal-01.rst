.. ---------------------------------------------------------------------------
.. formal-01.rst  Proofs of the surviving mutants 1, 4 and 22
.. ---------------------------------------------------------------------------

=======================================================
Run formal-01: proofs of the surviving mutants 1, 4, 22
=======================================================

1 Purpose
=========

The mutant check leaves four survivors on RTL e5b4941 (run bench-03).
Mutant 34 was shown to change no result over every mantissa by the unit
bench of the reciprocal. For mutants 1, 4 and 22 only arguments from reading
the RTL stood. This run replaces those arguments by proofs where the
prover decides them: ``tests/formal/run`` (``make proofs``).

2 Method
========

Each proof binds a checker into the RTL (``tests/formal/mutant_NN.sv``).

- Mutants 4 and 22 change the load of a register that feeds one reader and
  nothing else. The checker keeps a second copy of the register, loaded as
  the mutant loads it from the design's own signals, and asserts that the
  reader sees the same value from both: ``product_exp`` against its copy in
  every cycle (mutant 4, ``u_estimator.operand_exp[5]`` cleared at every
  accept), and ``s_q`` against its copy whenever ``result_valid`` is high
  (mutant 22, ``cur_off == 3'd3`` inverted in the load of ``u_kalman.s_q``).
  For mutant 22 the last link is read from the RTL: ``cpf_output`` takes
  ``result_var`` only inside ``if (result_valid)``.
- Mutant 1 changes ``cand_ready``, which steers the scheduler. The checker
  forms the mutant's ``cand_ready`` from the design's signals
  (``ctx_valid[1]`` held at 1) and asserts that it equals the design's in
  every reachable state. Both versions then take the same step from the same
  state, so they pass through the same states.

The proofs run on the top ``risley_cpf`` from a start of all zeros, as the
mutant check's own proofs do. The units that a property does not need are
read as black boxes whose outputs are cut points that take any value in
every cycle; the SRAM macro is a black box too. That only adds behaviour,
so a proof holds for the design. The environment (``environment.sv``)
holds ``scan_en`` and ``test_mode`` low, as the sign-off configuration does
in the functional modes, and fixes the two requester bits of the
reciprocal's tag from the black-boxed Kalman engine and discriminator to
their constants in the RTL, so that a black box does not answer in the
estimator's name. The kit's clock gate is modelled from its function (a
latch open while the clock is low, ANDed with the clock;
``tests/formal/cells.sv``), and SymbiYosys runs PDR (``abc pdr``) with both
clocks free (``multiclock on``). The RTL's concurrent assertions, which the
front end does not read, are removed from a copy of the RTL with the line
numbers kept (``tests/formal/strip_assertions.py``).

==========  ====================================  ===============================
Proof       Units kept (others black boxes)        Wires cut as well
==========  ====================================  ===============================
01 (first)  scheduler, estimator, reciprocal       ``recip_out_y``, ``recip_early_y``
01          scheduler (estimator's contract        --
            assumed)
04          estimator, reciprocal                  ``recip_out_y``, ``recip_early_y``
22          scheduler, Kalman engine (lanes        --
            boxed)
contract    estimator, reciprocal                  ``recip_out_y``, ``recip_early_y``
==========  ====================================  ===============================

``--bad`` reads every checker with ``FORMAL_BAD``, which loads the copy
wrongly (mutant 4: bit 4 cleared at ratio loads; mutant 22: a load at offset
2 in place of the others; mutant 1: context 0 starting without its ready
bit). Each proof must then fail. Any result other than the expected one
fails the run, a time-out and an error included. A counterexample found by
PDR counts as FAIL even where SymbiYosys's conversion of its trace stops
afterwards (``yosys-witness`` stops with an assertion on these models).

3 Results
=========

The runs were made on commit e5b4941's RTL with the runner of this record,
on the build machine while the flow ran at twelve threads beside them.

::

    $ tests/formal/run mutant_04 mutant_22 estimator_contract
    formal: mutant_04: PASS (expected PASS), 12 s -> pass
    formal: mutant_22: PASS (expected PASS), 26 s -> pass
    formal: estimator_contract: PASS (expected PASS), 11 s -> pass
    formal: 3 of 3 as expected

    $ tests/formal/run --bad
    formal: estimator_contract: FAIL (expected FAIL), 1 s -> pass
    formal: mutant_01: FAIL (expected FAIL), 0 s -> pass
    formal: mutant_04: FAIL (expected FAIL), 26 s -> pass
    formal: mutant_22: FAIL (expected FAIL), 36 s -> pass
    formal: 4 of 4 as expected

The proof of mutant 1 in the last block is the split one (section 3, last
paragraphs), whose wrong copy is the same as that of the first model, where
it failed in 3 s.

The first form of the proof of mutant 4 failed: with the reciprocal's
black-boxed requesters free, PDR found a trace in which an answer under
the estimator's code arrived while no window waited for it, the gate was
closed at the ratio load and open at the next accept, so ``product_exp``
took the stale ``operand_exp``. The Kalman engine's and the
discriminator's tags were then fixed to their constant requester codes
(section 2), and the proof passed. The trace was read from a bounded run of
the same model (``smtbmc``, 40 steps).

In an earlier ``--bad`` run, before traces were turned off, the wrong copy
of mutant 22 was rejected at step 533 (``failed assertion ... step 533``),
about 266 clock cycles, most of them the scheduler's sweep after reset: the
record is thus seen to be read with the wrong copy in place. In that run
the wrong copy of mutant 1 was a different one (context 1 without
``pair_room``) and was not rejected within 1,800 s, so it was replaced by
the one above.

The proof of mutant 1 did not end within its 1,800 s limit, nor within
three hours in a second run (``tests/formal/run --timeout 10800
mutant_01``)::

    formal: mutant_01: TIME-OUT (expected PASS), over 10800 s -> FAIL

PDR had passed frame 100 in the first hour and was still at frame 104 when
the limit ended it. A k-induction of the same model (``smtbmc``, depth 12)
was tried beside it, by hand, to find the lemmas that the property needs.
Its first counterexample to induction was a state with both contexts free
and two ready bits set; with the lemma that a ready bit implies its
context, the next was a write-back entry owned by a free context; with a
lemma for that and one for the estimator's next result, the next was an
estimator result with no job in flight, which needs an invariant over the
estimator's own stages. That invariant was not written, and the lemmas
were not kept, since they would have to be proved as well.

The proof was then split. The proof ``estimator_contract``
(``estimator_contract.sv``) keeps a count at the top, on the core clock and
cleared by the core reset, of the jobs that the estimator has accepted and
not answered, and asserts that the estimator answers only a job that it
owes and owes at most two. It runs with the estimator and the reciprocal
in the design and the scheduler a black box, so that the estimator's
inputs take any value, and it passed in 6 s in its first run (its wrong
form, an answer only with two jobs owed, failed in 2 s). The proof of mutant 1 now keeps
the scheduler alone and assumes the same contract over the same top-level
nets (``CONTRACT_ASSUME``); the estimator is a black box. That proof did
not end either: a run with a limit of 1,500 s timed out past frame 450, and
a second one with a limit of 4,500 s was stopped by hand after 3,900 s,
when the build machine's session ended, with PDR restarted and at frame
86. Mutant 1 therefore still rests on the argument of run
bench-02 (section 2.1 there).

4 Open items
============

- Mutant 1: undecided, after three hours of PDR on the first model and
  1,500 s and 3,900 s on the split one; ``make proofs`` with every proof fails on it
  (time-out at 1,800 s), and CI runs only the proofs of mutants 4 and 22
  and of the estimator's contract. Its argument is not proved.
- Mutant 22's proof stops at ``s_q``; that ``cpf_output`` reads
  ``result_var`` only under ``result_valid`` rests on reading the RTL.
- The proofs hold the test inputs low and start from all zeros; they say
  nothing of scan mode.
- The mutant check itself still counts 1, 4 and 22 as survivors, since its
  own proof is undecided after about a minute; the release bar of the main
  bench alone (85%, 83.3% reached) is unchanged by this run.
