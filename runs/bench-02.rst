.. ---------------------------------------------------------------------------
.. bench-02.rst  Surviving mutants of commit 8b5d6d4
.. ---------------------------------------------------------------------------

=========================================
Run bench-02: surviving mutants analysed
=========================================

1 Run
=====

The mutant check was run on commit 8b5d6d4, whose lane normalizes a near
sum by a leading-sign count anticipated from its carry-save rows, with the
ten testbench runs of design.json (``signoff run signoff/risley_cpf.toml
--only mutants``). The draw differs from that of commit 9900d94, which this
record covered first. The figures are given in the following table.

====================================  ==========  ==========  ==================
Figure                                9900d94     8b5d6d4     8b5d6d4, eleven
                                                              runs
====================================  ==========  ==========  ==================
mutants caught, all                   24 of 30    24 of 30    25 of 30
mutants caught, control               18 of 20    18 of 20    18 of 20
line coverage                         --          --          99.76 %
branch coverage                       --          --          99.27 %
====================================  ==========  ==========  ==================

The first two columns were taken with no testbench or case file changed.
The cancellation run of section 2.6 was then added to the testbench, and
the check was repeated on the same commit with eleven runs (``signoff run
signoff/risley_cpf.toml --only bench,mutants,coverage``). Every run passes,
mutant 18 is caught by the new run, and the other survivors are those of the
first check. Coverage was not taken with ten runs on 8b5d6d4. The bar of 26
is still missed by one. The two
control survivors, 90 (``u_scheduler.pkt_pending`` stuck at 1 in
``active``) and 102 (``next_cur_op`` stuck at 1 in lane 1's
``next_valid``), leave the control figure at the bar of 18 of 20 and were
not analysed. Five of the six survivors of the full draw change no output
under any port sequence, as set out in section 2. The sixth, mutant 18, is
not equivalent inside the lane and is now caught by the cancellation run.

2 Survivors
===========

The arguments of mutants 1, 8, 14 and 32 (31 in the draw of 9900d94) rest
on ``cpf_scheduler``, the ``s_q`` logic of ``cpf_kalman``, ``f_toq14`` and
``cpf_clock_gate``. None of these changed from 9900d94 to 8b5d6d4, except
that ``cpf_kalman`` now keeps a one-hot copy of each lane's op in a register
loaded with ``issue_op``. The discriminator around ``f_toq14`` had its
selects registered, with the same conversions and special results, so the
argument of mutant 32 was checked again against them. The estimator changed
in commit 2abd398, and the argument of mutant 4 (5 in the earlier draw) was
checked against it.

For the earlier draw each survivor was also made by hand in a copy of the
RTL, and the ports of the copy (``cor_ready``, the sideband and
``nav_valid`` with ``nav_data``) were compared with those of the unchanged
RTL at every rising edge of their clock, over the ten runs and twenty more
seeds of the random run. No survivor changed any port in any cycle. That
comparison was not repeated for 8b5d6d4. The verdicts below rest on the
arguments, not on that comparison.

The verdicts are given in the following table.

=======  =============================================  ===========================
Mutant   Change                                         Verdict
=======  =============================================  ===========================
1        ``u_scheduler.ctx_valid[1]`` stuck at 1 in     no output changes
         ``cand_ready``
4        ``u_estimator.operand_exp[5]`` cleared on      no output changes
         accept
8        load of ``u_kalman.s_q`` at every offset but   no output changes
         3 of an M pass
14       test enable of the Kalman unit gate stuck      no output changes
         at 1                                           (clock power only)
18       lane 3 ``row_generate[11]`` inverted in the    caught by the cancellation
         mark of bit 11 when bit 12 does not transfer   run
32       bit 0 of the positive saturation of            no output changes
         ``f_toq14`` in the discriminator
=======  =============================================  ===========================

2.1 Mutant 1
------------

With the engine idle, a pair starts when its context is valid, its A job is
ready and the FIFO has room. The mutant drops the first term for context 1.
The term is redundant, because ``ctx_ready[{c, 0}]`` is high only while
``ctx_valid[c]`` is high. Both are cleared by the core reset in the same
cycle. The ready bit is set only at the first ``est1`` write-back of a
write-back entry filled for job ``{c, 0}``, and the estimator takes that job
only after ``issue_pair`` has allocated context c. Each entry sets the bit
once, because ``grant_est1_wb`` needs ``wb_full`` and ``est1_writes``
returns to zero only when the entry drains. The bit is cleared by
``hand_a``, which needs the bit set beforehand and comes no later than the
``hand_a`` or ``hand_b`` that frees the context. So ``cand_ready`` is the
same in both versions in every cycle.

2.2 Mutant 4
------------

``operand_exp`` is written by a ratio load and read exactly once, in the
next cycle, when ``ratio_operands`` copies it into ``product_exp``. A ratio
load never coincides with an accept, because it needs ``moment_load`` low.
A ratio load takes the reciprocal straight from the response or, when
the response came during a moment load, from the held copy a cycle or more
later. Either way ``moment_load`` is low. The mutant clears bit 5 at
accepts only. An accept in the reading cycle
changes the register at the edge that reads the old value, and an earlier
one is overwritten, all 12 bits, by the ratio load before the read. The unit
gate is open in both cycles, because ``window_busy`` is high from the
hand-off that asks for the reciprocal until the last R word is written.

2.3 Mutant 8
------------

``s_q`` reaches the ports only through ``result_var``, which ``cpf_output``
takes only when ``result_valid`` is high, in the cycle after offset 7 of the
same M pass. ``s_next`` depends only on ``s_sum_q``, ``s_base_q``,
``s_floor_q`` and ``s_r_q``, which load only at offset 2 of an M pass. The
mutant loads ``s_q`` at offsets 0 to 2 and 4 to 7 in place of offset 3. Its
last load before the read is at offset 7 of the same pass, from the same
four registers as the load at offset 3, so the value read is the same. Loads
at offsets 0 to 2 are overwritten before the read of their own pass. The
Kalman gate is open from offset 1 of every pass, and with ``LANES = 4``
``cur_sub`` is always 0. A core reset between offsets 2 and 3 leaves the
four registers ahead of ``s_q``, which only the loads at offsets 0 to 2 of
the next pass pick up, and which offset 7 overwrites.

2.4 Mutant 14
-------------

The stuck-at sits on the ``SCE`` pin of ``u_kalman.u_gate.u_gate``, the
Kalman unit's own gate. Its net carries the name of lane 0's test enable
because both are ``scan_en``, and the lane gates are clocked from
``clk_core`` and keep their enables. The mutant therefore lets the Kalman
unit's clock run freely. The unit gate is closed only in a cycle after one
with no pass (``eng_valid``, ``cur_valid`` and ``prev_valid`` low) and an
empty x + K r pipeline. In such a cycle every conditional register of
``cpf_kalman`` has its load condition false, including offset 0 of the
first pass after idle, at which nothing loads. This holds for the lanes'
one-hot op copies as well, which load under ``next_valid`` with
``issue_op``. ``next_prev_live``,
``next_cur_t``, every ``issue_valid``, ``tx_add`` and ``fm_valid`` load 0
in both versions. The registers that load without a condition
(``next_prev_off``, ``next_prev_kind``, ``next_prev_ab``,
``next_prev_sub``, and ``pick_bank`` and ``pick_initial`` at
``cur_off`` = 1) are read only under ``next_prev_live`` or at offset 2 of a
pass, and are loaded again in an open cycle before that read. Only the clock
power changes.

2.5 Mutant 32
-------------

The positive saturation of ``f_toq14`` is selected only for a value of 2.0
or more. The discriminator passes a value through ``f_toq14`` only for a
quotient, and every quotient is at most 1.0. For z0 the numerator is never
above the denominator, because ``itof`` rounds monotonically toward minus
infinity, the reciprocal is never above 1/x and ``fmul`` rounds down. z1 is
at most 0.5, and z2 is a quotient only when the magnitude of cross is below
dot. The special results (zero and plus or minus 16384) bypass
``f_toq14``.

2.6 Mutant 18
-------------

The mutant changes the leading-sign mark of bit 11 of the near sum in the
case where bit 12 of the carry-save rows does not transfer. There the mark
becomes (kill(11) and not kill(10)) or (not generate(11) and not
generate(10)) in place of (kill(11) and not kill(10)) or (generate(11) and
not generate(10)). A mark that the anticipation should not set makes the
count short by more than the one bit that the correction after the shift
covers, and a mark that it drops makes the count long.

The mutant was made in a copy of the lane and compared with the unchanged
lane by the SAT method of the lane equivalence check (both lanes cut open
at their flops, one-step miter, Yosys ``sat -prove``). Three questions were
asked, and every one fails with a model:

* One step from any state. The model is an unreachable state (a
  three-operand sum with the negate bit set).
* One issue and the next cycle, from any state and any inputs. The stage
  register is then loaded by stage 1, and the multiplier is kept in the
  proof. The model has an unnormalized c operand.
* The same with every operand and the gain register normalized or zero,
  and then also with the op limited to multiply-subtract (a ``KSUB`` has
  a = 0, as the Kalman engine issues it).

The last two models were replayed in simulation on both lanes, as given in
the following table. A normalized operand enters the 22-bit near sum at
2^18 or more, so the two sums cancel about seven and nine bits. The wrong
result leaves on ``out_r``, and a multiply would carry it into the gain
register.

======  ==========  ==========  ==========  =====  =======  ===========  ==========  ==========
Op      a           b           c           Shift  Near     Count,       Result,     Result,
                                                   sum      unchanged    unchanged   mutant
                                                            (mutant)
======  ==========  ==========  ==========  =====  =======  ===========  ==========  ==========
ADD3    ``ce022c``  ``be025b``  ``d10b06``  0      -3909    9 (12)       ``b61760``  ``a57600``
MSUB    ``b5805a``  ``c2577a``  ``fac211``  3      772      10 (9)       ``d58200``  ``d8c100``
======  ==========  ==========  ==========  =====  =======  ===========  ==========  ==========

Lane 3 takes the row of state 3 in each measurement update, forming
P(3,k) - K(3) P(i,k) for the measured state i. For k = i the result is
P(3,i) R(i) / (P(i,i) + R(i)), so about log2(P(i,i)/R(i)) bits cancel.
Its three-operand sums have no coupling term outside the own row of the
time update. A channel whose P(i,i) stands about 2^7 or more above R(i), with
P(3,i) nonzero, should therefore reach the wrong count for some operands. The
case of the limits run with strongly correlated covariance does not show
it.

The cancellation run was added for it. Its sixteen channels have P(i,i) far
above R(i) and short couplings, so that a changed lane 3 result reaches
``res2`` through x(3) and x(2). The configurations were drawn at random in
that region, and those kept are the ones whose records changed under the
mutant in five draws of the correlator noise. The expected records come
from the reference model, as for every other run. The mutant was made again
in a copy of the RTL, confined to lane 3 by a parameter of the copy, and
the testbench was run on it with ``checks/bench_assert``. The following
table compares the limits run with the new run. The model counts lane 3
multiply-subtracts with both terms nonzero, and those whose result lies
seven or more bits below the larger term. The mutant copy counts lane 3 near sums, other than zero, whose
anticipated count the mutant changes.

===============================================  ==========  ============
Figure                                           limits      cancellation
===============================================  ==========  ============
lane 3 multiply-subtracts, model                 2401        3497
cancelling seven bits or more, model             192         868
changed counts in lane 3, mutant copy            36          104
records differing on the mutant copy             0           20, then stop
===============================================  ==========  ============

In the mutant copy 101 of the 104 changed counts are short by two or
more, which leaves the lane result unnormalized, and 3 are short by one,
which the correction covers. No count came out long. The first wrong record
is the fourth epoch of channel 0, whose ``res2`` is one step off, and 12 of
the 16 channels differ before the testbench stops at 20 errors.

::

    BENCH FAIL 26177.4 ns, core cycle 2142: record 48 (segment 0) differs
        got      ch 0 lock 0 cn0 204 res 01b6 03e7 0b23 | seq 3 end 1 first 0 var 4008 3c7f 5c03
        expected ch 0 lock 0 cn0 204 res 01b6 03e7 0b22 | seq 3 end 1 first 0 var 4008 3c7f 5c03

On the unchanged RTL all eleven runs pass under ``checks/bench_assert``,
and together they take about 3 s of simulation. The new run adds 464 words
and 384 records and takes 0.2 s.

3 Open items
============

The mutant bar stays open in the pending list, at 25 of 30 against 26.
The equivalence of the other five survivors of the full draw is argued,
not proved, and the port comparison was made on 9900d94 only. The lane
proofs of mutant 18 assume normalized operands and cover one issue, and
they were run on a copy of the lane outside the repository's checks. The
cancellation run was checked only against that one mutant, and its
channels were chosen on the commit 8b5d6d4, so a later change of the lane
or the Kalman schedule can leave it without a near-cancelling sum.
