.. ---------------------------------------------------------------------------
.. bench-01.rst  Testbench, coverage and mutant runs on the first RTL
.. ---------------------------------------------------------------------------

==============================================
Run bench-01: testbench, coverage and mutants
==============================================

1 Testbench
===========

The ten runs of ``tb/risley_cpf_tb.sv`` were run by ``signoff run
signoff/risley_cpf.toml --only lock,design,bench``. On the first integrated
RTL the workload run failed::

    fail run/test=workload: BENCH FAIL 152951.6 ns, core cycle 12517:
    update_cycles 32.90 above 32, after: FIGURE update_cycles 32.90

Every epoch of the workload has a 4-epoch estimator window, so in rounds where
every window ends the pairs were accepted 85 to 89 cycles apart instead of
64. The output unit reserved FIFO space when a pair issued, which held the
next pair's front end until the records of the pair before had left. The
reservation was moved to the engine's entry (specification, section 10), and
the front end was given two pair contexts. At commit 47d1d71 all ten runs
pass, with ``bench_update_cycles=32``.

The ``reset_both`` run starts from a random state
(``+verilator+rand+reset+2``). Assertions of the discriminator, estimator,
FIFO and SRAM wrapper fired before the first reset had acted, on state that
no reset had cleared. They now start after the first reset, as the
scheduler's and the Kalman engine's did.

The sign-off command builds the bench without Verilator's ``--assert``, so
the RTL's own assertions (the 14-cycle loop, one issue per lane, no
same-address read and write, the pass prediction of the Kalman engine) are
checked by ``checks/bench_assert``, which runs the same ten runs with them
compiled in. All ten pass at commit 13cbab8 and after the timing fix. With
the loop bound lowered to 13 cycles in a copy of the RTL, nine runs stopped
on the assertion (``Assertion failed in
risley_cpf_tb.dut.u_scheduler.gen_loop_check``); the idle run has no pass.

2 Coverage and mutants
======================

The results are given in the following table (``--only coverage,mutants``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 47d1d71
     - Commit 13cbab8
   * - lines covered
     - --
     - 99.27%
   * - branches covered
     - --
     - 98.72%
   * - mutants caught, all
     - 22 of 30
     - 24 of 30 (bar 26)
   * - mutants caught, control
     - 19 of 20
     - 19 of 20 (bar 14)

Two tests were added for the survivors that a port sequence can reach: a
segment of ``reset_core`` in test mode, where the reset acts without its
synchronizer (mutant 3, ``cpf_reset_sync``), and a ``limits`` channel whose
powers and products keep only 5 to 6 significant bits (mutant 26, the
leading-zero count of the integer-to-float conversion).

3 Survivors
===========

The six survivors of commit 13cbab8 are listed in the following table with
the reasoning that was worked through for each. No test has been found for
any of them, and the mutant bar is missed, which stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 1
     - ``u_scheduler.ctx_valid[1]`` stuck at 1 in ``cand_ready``
     - the context-ready bit of a job is set only by its write-back, after its context was allocated, and cleared before the context is freed
   * - 5
     - ``u_estimator.operand_exp[5]`` stuck at 0 on accept
     - the register is read only in the cycle after a ratio load, which writes all 12 bits and never coincides with an accept
   * - 14
     - lane 0 clock gate ``test_enable`` stuck at 1
     - the lane's registers have enables equal to the gate's enable, so only power changes
   * - 24
     - lane 0 ``case_live[0]`` stuck at 1
     - shows only when a multiply-subtract has both mantissas at exactly -2^17 with an exponent sum below 30; no port sequence was found
   * - 30
     - bit 0 of the positive saturation of f_toq14 in the discriminator
     - every discriminator quotient is at most 1.0, so the saturation at 2.0 is never reached
   * - 33
     - ``u_scheduler.es_job`` stuck at 0 in ``stg_start``
     - the estimator stage reaches job B of a context only when the context has one, and leaves it at its accept

After the timing changes of commit 56ac835 the draw moved with the edited
expressions. The run gave 24 of 30 again, with survivors 1, 5, 14, 25 (was
24), 31 (was 30) and a new one, 8: ``cur_off == 3'd3`` inverted in the load
of ``u_kalman.s_q``, the register that holds S for the reciprocal request.
Mutant 8 has not been analysed yet. In control logic 18 of 20 were caught
(bar 14), with survivors 90 and 103, two clock-gate enables.

The gate-level runs (``--only size,gatesim``) passed all ten runs on the
synthesized netlist of commit 47d1d71; the final netlist does not exist yet.
