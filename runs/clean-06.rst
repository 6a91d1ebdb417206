.. ---------------------------------------------------------------------------
.. clean-06.rst  Sample rebuilt from an empty folder with the fourth ECO round
.. ---------------------------------------------------------------------------

==========================================================
Run clean-06: sample rebuilt with the closing rounds' pins
==========================================================

1 Cause
=======

Run clean-05 ended with two misses that need an ECO round: the SRAM
address and mask pins over their bounds (worst ``u_bank_cov0.u_macro/addr1[4]``
at 0.664 ns at ss, behind a ``buf_8`` that the third round had put 400 um
from the pin) and ``u_bank_config.u_macro/din0[10]`` at 1.579 ns against
1.5 ns, after the third round's diodes. Commit fb38bef gave the closing
rounds a ``buf_12`` at each such pin over 0.07 ns and the sample a fourth
round. A trial session of that pin pass on clean-05's second round buffered
21 pins and took the worst from 0.252 to 0.067 ns at ss on the second
round's extraction, with the wires of the new buffers not yet routed.

The build folder of run clean-05 did not survive the machine, so make
built the sample again from an empty folder.

2 Run
=====

``make final THREADS=11`` built synthesis to the global route at eleven
threads, the thread count of run clean-05, and every stage's result up to
there equals clean-05's: the same cell area at the floorplan, setup
+0.017 ns and hold +0.014 ns at placement, the same tree target (5.271 ns)
and 187 hold buffers, setup -0.852 ns after the global-route stage's
repair. The detailed route had run for one minute when make was stopped
and started again with ``make final THREADS=11 ROUTE_THREADS=15``, so
that the route and the four ECO rounds take every core. The route at
fifteen threads read the same figures as clean-05's at eleven (42
violations after the detailed route, 104 markers, setup -0.722 ns, TNS
-7.371 ns, hold -0.040 ns). This machine is slower than that of
clean-05: the global route's second session took 308 against 220 s at
the same thread count, and the route 8,070 s at fifteen threads against
5,961 s at eleven. The placement and the tree (2,071 and 871 s) ran
while the test command's rehearsal ran on the other four cores. The
stages are given in the following table.

==============  ========  =============================================
Stage           Time      Result
==============  ========  =============================================
synth           108 s     A = 551,548 um2 with scan flops (floorplan)
floorplan, pdn  14 s      core 2,129.80 x 1,517.76 um, aspect 1.403
place           2,071 s   setup +0.017 ns, hold +0.014 ns
cts             871 s     target 5.271 ns, 187 hold buffers
grt             982 s     100 SRAM pins buffered; setup -0.852 ns after
                          repair, overflow 10 after the incremental route
grt_route       308 s     setup -1.191 ns, TNS -45.4 ns, overflow 0
route           8,070 s   setup -0.722 ns, TNS -7.4 ns, hold -0.040 ns,
                          104 markers, 34 antenna nets left
eco             2,769 s   before -0.861 ns; sized +0.056 ns; after the
                          route -2.068 ns, TNS -126.6 ns, hold +0.050 ns
                          (as clean-05), 217 markers
eco2            2,993 s   before -2.068 ns; sized +0.057 ns; after the
                          route +0.023 ns, hold +0.050 ns, 63 markers
                          (as clean-05)
eco3            --        not ended when this record was written: 21
                          SRAM pins over 0.07 ns buffered (worst 0.252 ns
                          at ss on the second round's extraction), 8 slew
                          and 2 capacitance violations before
==============  ========  =============================================

The test command's rehearsal ran in an empty clone of commit 1ba6927 with
an empty HOME and an empty environment (``env -i``), held to four cores
while the sample's placement ran on the others. Its steps before the flow
passed: the model's unit tests, the function checks of sign-off (bench 16
of 16 items, coverage 3 of 3, mutants 2 of 2, with 83.3% and 95.0% by the
design's own bench), the production configuration's lock and design
checks, the unit benches, the proofs, the wrong-copy proofs, the
assertion bench and the four-state reset check. It was stopped in its
flow step, the placement at eight threads on four cores, to give those
cores to the sample's flow, so it has no ``ci:`` line. The RTL and
testbench of commit 1ba6927 are those of commit 2ced040, whose full
rehearsal ended ``ci: 10 passed, 0 failed``.

``checks/scan_enable.tcl`` on the routed database::

    check: scan enable scan_en   worst slack +1.962 ns at _129673__clone6/SCE, 3 groups
    check: scan enable test_mode worst slack +5.782 ns at nav_valid, 3 groups
    check: scan enable pass (slack asked: 0.000 ns)

With ``CHECK_SCAN_MARGIN=3.0`` the same database reads ``FAIL``, and with a
margin that is not a number the check stops with an error; on the power
grid stage's database, which has no wires, the extraction gives nothing
and the check stops with exit 1.

3 Not done
==========

- The run did not reach the final database: the third round had not
  ended when this record was written, so the
  third and fourth ECO rounds, the patch, the GDS, the sign-off and the own
  checks of the committed flow's sample are not run, and the closing
  rounds' SRAM pin buffers are not measured on a routed result.
- The production revision was not built.
