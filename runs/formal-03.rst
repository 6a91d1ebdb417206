.. ---------------------------------------------------------------------------
.. formal-03.rst  Wrong copy of mutant 4 found by a bounded search
.. ---------------------------------------------------------------------------

=====================================================
Run formal-03: wrong copy of mutant 4 by bounded search
=====================================================

1 Cause
=======

The CI run of commit 875c18d failed in the step ``proofs-bad`` alone. PDR
did not end on the wrong copy of mutant 4 within the run's limit::

    formal: estimator_contract: FAIL (expected FAIL), 2 s -> pass
    formal: mutant_01: FAIL (expected FAIL), 246 s -> pass
    formal: mutant_04: TIME-OUT (expected FAIL), over 1800 s -> FAIL
    formal: mutant_22: FAIL (expected FAIL), 36 s -> pass
    formal: 3 of 4 as expected
    ci: 9 passed, 1 failed

On this machine the same job, from the same files, ended in 25 s with
``engine_0 (abc pdr) returned FAIL``. The two hosts' tool builds were not
compared, and why PDR took another course on the CI host was not traced.
The wrong copy of mutant 22 also took 36 s there and 92 s here, under a
flow run's load.

2 Fix
=====

A wrongly loaded copy asks for a counterexample, not for a proof, so
``tests/formal/run --bad`` now searches for that of mutant 4 frame by
frame (``abc bmc3 -c``, depth 80), as it already did for mutant 1. The
search found the assertion failing in frame 59 of the model in 22 s. The
proof of mutant 4 itself stays PDR. Mutant 22's wrong copy was tried the
same way and had no counterexample within 372 frames after 130 s, so it
stays with PDR, which found one in 36 s on the CI host.

3 Result
========

``tests/formal/run --bad`` on this machine, with the sample's tree stage
running beside it::

    formal: estimator_contract: FAIL (expected FAIL), 2 s -> pass
    formal: mutant_01: FAIL (expected FAIL), 241 s -> pass
    formal: mutant_04: FAIL (expected FAIL), 22 s -> pass
    formal: mutant_22: FAIL (expected FAIL), 92 s -> pass
    formal: 4 of 4 as expected

4 Not done
==========

- The PDR runs that remain (the four proofs and mutant 22's wrong copy)
  can take another course on another host in the same way. Their times in
  CI are the only guard.
