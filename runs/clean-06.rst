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
that the route and the first two ECO rounds take every core. The route at
fifteen threads read the same figures as clean-05's at eleven (42
violations after the detailed route, 104 markers, setup -0.722 ns, TNS
-7.371 ns, hold -0.040 ns). This machine is slower than that of
clean-05: the global route's second session took 308 against 220 s at
the same thread count, and the route 8,070 s at fifteen threads against
5,961 s at eleven. The placement and the tree (2,071 and 871 s) ran
while the test command's rehearsal ran on the other four cores. The
session ended in the third round's route. The build folder survived it,
and the next session ran ``make final THREADS=11 ROUTE_THREADS=15
ECO3_THREADS=7``, which found every stage through the second round up to
date and ran the third and fourth rounds, the patch and the GDS at seven
threads, while the production revision's rounds ran at eight threads on
the other cores. The stages are given in the following table.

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
eco3            5,313 s   21 SRAM pins over 0.07 ns buffered (worst
                          0.252 ns at ss on the second round's
                          extraction); before +0.023 ns, 8 slew and 2
                          capacitance violations; after the route
                          +0.054 ns, hold +0.050 ns, 9 slew violations
                          (``din0[10]`` at 1.58 ns, eight SRAM pins at
                          0.10 to 0.11 ns), 123 markers
eco4            6,144 s   20 SRAM pins over 0.07 ns buffered (worst
                          0.110 ns), one net buffered; after the route
                          +0.054 ns, hold +0.050 ns, 9 slew violations
                          (SRAM pins at 0.10 to 0.11 ns), 123 markers
patch, gds      392 s     33 markers at the turned banks on 29 nets
                          patched; 0 left, 0 new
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

3 Closing rounds and patch
==========================

The third round's pin pass buffered 21 SRAM address and mask pins, and the
fourth round's 20 more behind them, since after each route the pins read
0.10 to 0.11 ns again on that round's extraction. The fourth round's
general pass mended the net of ``u_bank_config.u_macro/din0[10]`` (1.58 ns
after the third round's diodes) with one buffer. Each round ran three
diode rounds on two to five nets. The router's count of 123 markers after
each round holds the markers of every detailed route of the session; the
patch found 33 markers at the turned banks on 29 nets, patched all 29
nets, and left no marker and no new one.

4 Sign-off
==========

``signoff run signoff/risley_cpf.toml -D flow=build/flow -j 6 --out
build/signoff/full --record`` on the final database (2,270 s, beside the
own checks and the production rounds)::

    SIGNOFF PASS risley_cpf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.055 ns in ``func`` at ss, hold
+0.050 ns, cell area 722,811 um2, wire 4.154 m, 102.3 mW, 0 routing markers,
and the DRC and LVS checks pass.

5 Own checks
============

The own checks of ``make signoff`` were run on the final database with
the targets of ``make signoff`` (``make -k clock-check gating-check
scan-check hold-check power-check sram-pin-check scan-enable-check
section-check`` with ``CHECK_DATABASE=build/flow/final.odb``), not by
``make signoff`` itself, which would have waited for the production
revision:

==========================  =========================  ==========================
Check                       Target                     Result
==========================  =========================  ==========================
clock insertion, clk_core   3.5 ns at ss               5.364 ns, FAIL
clock skew, clk_core        0.7 ns                     0.660 ns ss, 0.244 ns ff
clk_nav                     3.5 ns, 0.7 ns             1.806 ns, 0.232 ns
flops behind clock gates    90%                        96.6%
scan shift                  all chains                 9 of 9, 8,024 flops
hold buffers                under 8% of cell area      264, 0.37%
idle power                  15% of full load           14.10% (6.754 of
                                                       47.899 mW)
SRAM address and mask pins  0.10 ns at ss              9 of 100 over, worst
                                                       0.109 ns
                                                       (``u_bank_cov2`` addr1[5]),
                                                       FAIL
                            0.04 ns at ff              18 of 100 over, worst
                                                       0.048 ns
                                                       (``u_bank_cov2`` addr0[0]),
                                                       FAIL
test controls, flow mode    slack 0 on 24 ns           +1.943 ns at
                                                       ``_129673__clone6/SCE``
                                                       (``test_mode`` +5.326 ns)
band sections, tree         62%                        56.5 / 51.7 / 66.5%, FAIL
band sections, route        62%                        59.0 / 55.4 / 69.1%, FAIL
outline aspect              1.3 to 1.5                 1.397
==========================  =========================  ==========================

The closing rounds' pin buffers took the worst SRAM pin from 0.664 to
0.109 ns at ss and from 0.284 to 0.048 ns at ff against clean-05's final
database, but left 9 and 18 pins over their bounds. A session on the
final database read the driver of each of the 9 pins over 0.10 ns at ss:
each is a round's ``buf_12`` with the pin as its only load, 87 to 152 um
from the pin (Manhattan, cell origin to pin) where the pass asks for 4 um,
so that the next round counts it as far and buffers the pin again. For
example ``u_bank_cov2.u_macro/addr1[5]`` at (951.1, 41.0) um is driven
from (1044.2, 46.2) um, in the gap east of the bank. The same session read
the placement blockages: a hard one over ``u_bank_cov2`` from x = 527.6 to
1,027.4 um and from the core's edge (y = 10.88 um) to 448.4 um, which
covers the bank's write channel in front of these pins, and soft ones
over the gaps (x = 1,017.4 to 1,132.4 um east of it), where the legaliser
puts the buffers. The clock and band
section figures equal clean-05's, since the tree and the placement are
the same.

``make views THREADS=11 ROUTE_THREADS=15 ECO3_THREADS=7`` built the
sample's hand-off views from the final database, and
``checks/views_check`` passed 7 of 7 views over 212 port bits.

6 Not done
==========

- ``make signoff`` was not run to its end, since the production revision
  had not been built; its own checks and the sample's sign-off were run
  with its commands.
- The production revision (section 7 of the physical design document) was
  started from this run's second round by ``make production THREADS=11
  ROUTE_THREADS=15 PRODUCTION_THREADS=8`` beside the third and fourth
  rounds. Its first two rounds do not converge on this sample; each
  round's estimate before its route (setup WNS and pins over the limit,
  with the wires of changed nets estimated) reads well, and its route
  then undoes it:

  =========  ========  ======================  =====================  ==============
  Round      Time      Before its route        After its route        Pins over 1.0 ns
                                                                      (worst)
  =========  ========  ======================  =====================  ==============
  start      --        --                      +0.023 ns              1,810 (1.44 ns)
  1          9,319 s   +0.053 ns, 382 over     -1.674 ns, TNS -5.6    744 (4.18 ns)
  2          8,561 s   +0.053 ns, 337 over     -1.026 ns, TNS -51.5   531 (5.17 ns)
  =========  ========  ======================  =====================  ==============

  Hold stays at +0.028 to +0.030 ns with the revision's 0.06 ns
  uncertainty, and the capacitance violations went from 2 to 30 and then
  10. The worst pins after round 2 are inputs of round 1's own buffers
  (``production_slew_buffer_1_9227853/A`` at 5.17 ns), 45 of the 541 report
  lines are at such buffers or their nets. A session on round 2's
  database and maximum RC extraction read the nets behind the worst pins:
  ``_033721_`` (an ``xor2_4`` into that buffer alone, 102 um between its
  pins) carries 470 fF against 49 fF at the start, ``net13575`` (a
  ``buf_2`` into one buffer, 123 um) 473 against 117 fF and ``_033717_``
  (two loads, 163 um) 377 against 40 fF, so that the rounds' routes of
  these changed nets run far beyond their pins' span, as in run prod-03's
  round 3. In each round the clock trunk
  net ``clk_core_trunk18815`` came out of the detailed route open and was
  routed again, after which no net was open. Make started the third round
  at eight threads; it was stopped in its first minutes, ahead of the
  session's end, and left no database. The revision is not signed off on this
  sample.
