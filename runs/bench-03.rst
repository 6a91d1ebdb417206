.. ---------------------------------------------------------------------------
.. bench-03.rst  Surviving mutants of commit e5b4941
.. ---------------------------------------------------------------------------

=========================================
Run bench-03: surviving mutants analysed
=========================================

1 Run
=====

The function checks were run on commit e5b4941 (three-stage MAC lane, 1/S
taken from the reciprocal's last stage) with the eleven testbench runs of
design.json (``signoff run signoff/risley_cpf.toml --only
lock,design,bench,coverage,mutants``). Every check passed. The figures are
given in the following table, with the tool's own lines.

====================================  =============  =====================
Figure                                e5b4941        by the design's own
                                                     bench alone
====================================  =============  =====================
testbench runs passed                 11 of 11       --
line coverage                         99.759 %       99.8 %
branch coverage                       99.272 %       99.3 %
mutants caught, all                   26 of 30       83.3 %
mutants caught, control               20 of 20       95.0 %
====================================  =============  =====================

::

    all      pass  86.667 % (at least 85), 26 of 30 caught (4 others proved
                   equivalent, 1 set aside)
    control  pass  100 % (at least 70), 20 of 20 caught (2 others proved
                   equivalent)
    note all: 83.3% by the design's own bench alone, which is what binds at a release

The second column counts only design.json's bench, without the extra
gating bench. At a release that figure binds, and 83.3 % lies under the bar
of 85 %. That is an open item, listed in section 3.

2 Survivors
===========

The four survivors of the full draw are given in the following table.

=======  =============================================  ==============================
Mutant   Change                                         Verdict
=======  =============================================  ==============================
1        ``u_scheduler.ctx_valid[1]`` stuck at 1 in     no output changes (argument of
         ``cand_ready``                                 run bench-02, mutant 1)
4        ``u_estimator.operand_exp[5]`` stuck at 0 on   no output changes (argument of
         accept                                         run bench-02, mutant 4)
22       ``cur_off == 3'd3`` inverted in the load of    no output changes (argument of
         ``u_kalman.s_q``                               run bench-02, mutant 8)
34       ``u_reciprocal.newton_q[17]`` inverted in an   no output changes, shown over
         OR of the leading-zero count of ``early_y``    every mantissa (section 2.2)
=======  =============================================  ==============================

2.1 Mutants 1, 4 and 22
-----------------------

These are the survivors 1, 4 and 8 of run bench-02, whose arguments were
made on commit 8b5d6d4. The changes from 8b5d6d4 to e5b4941 were read
against them (``git diff 8b5d6d4 e5b4941 -- rtl``). In ``cpf_scheduler`` the
changes move the T reads and make the last-pass marks constants; the context
logic behind ``cand_ready`` is unchanged. In ``cpf_estimator`` only the scale
floor register changed; ``operand_exp`` and the ratio load are unchanged.
In ``cpf_kalman`` the loads of ``s_sum_q``, ``s_base_q``, ``s_floor_q`` and
``s_r_q`` (offset 2), of ``s_q`` (offset 3) and the read of
``result_var`` (``prev_off`` 0) are unchanged; the reciprocal request
still leaves at offset 3 and its result is now taken at offset 6. The
arguments therefore stand as written. They remain arguments: none of the
three was proved or compared port by port on e5b4941.

2.2 Mutant 34
-------------

``early_y`` is the normalization ``f_norm`` of the 18-bit Newton quotient
``newton_q`` and its exponent. Its leading-zero count ``f_lzc64`` is a
binary tree of (valid, count) pairs over the 64-bit word
``{newton_q padded to 47 bits, 17 ones}``, so that ``newton_q[17]`` is word
bit 34, ``newton_q[16]`` bit 33 and ``newton_q[15]`` bit 32. Bit 34 enters two
ORs of the tree: at level 0 in node 17 (with word bit 35, which is zero), and,
since that OR reduces to ``newton_q[17]`` itself, at level 1 in node 8, with
node 16, whose valid bit is ``newton_q[16] | newton_q[15]``. At level 1 the
count of node 8 is selected by the unmutated bit, and only the valid bit
of the node takes the inverted one.

The unit bench ``tests/unit/run_reciprocal_range`` (``make unit``) drives
the reciprocal with all 65,536 normalized positive mantissas and with zero,
and checks at each result that ``newton_q`` lies in [2^15, 2^17), that
``early_y`` is the normalization of ``newton_q`` and that ``out_y`` equals
``early_y`` a cycle later. It also normalizes every quotient with two
copies of the count, each with one of the two inversions, and counts the
results that differ. It printed::

    reciprocal range: 65536 quotients, newton_q 0000ffff to 0001fff8, bit 16 clear in 1
    reciprocal range: results changed by the level-0 inversion 65536, by the level-1 inversion 0
    UNIT PASS

Newton's step approaches 1/m from below, so ``newton_q`` stays under
2^17, and only the largest mantissa gives a quotient under 2^16
(``ffff``). The inversion at level 1 therefore changes no result for any
input, while the one at level 0 changes every result, which the testbench
would see in every gain. The surviving mutant is taken to be the level-1
inversion, since the level-0 one cannot survive the testbench; the mutant
check's line names the expression but not the level. ``early_y`` is read
only while ``early_valid`` is high, and ``out_y`` loads only then.

The unit bench was seen to fail on a copy of the reciprocal that keeps
``newton_y1[35:18]`` in place of ``newton_y1[34:17]`` (``ERROR newton_q
07fff out of [2^15, 2^17)``, ``UNIT FAIL``), and when the cell library is
missing (``UNIT FAIL: ... primitives.v not found``). Its first form sampled
the gated-clock registers in the same time step as the free-running
valid bits, and Verilator updated the two in different orders, so it read
the quotient of the cycle before; the inputs now change on the falling edge.

3 Open items
============

- Mutants by the design's own bench alone: 83.3 %, under the release bar of
  85 %. All four survivors are argued or shown to change no output, so no
  port test can catch them. The one mutant that only the extra gating bench
  catches, 14 (the test enable of lane 0's clock gate stuck at 1), changes
  clock power and no port either. The release bar is not met with this
  draw.
- The arguments for mutants 1, 4 and 22 rest on reading the diff, not on a
  proof or a port comparison on e5b4941.
- The identity of mutant 34 with the level-1 inversion is inferred from its
  survival, as set out in section 2.2, not read from the mutated netlist.
