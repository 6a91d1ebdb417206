.. ---------------------------------------------------------------------------
.. clean-03.rst  make signoff to its end, and a release run of the sample
.. ---------------------------------------------------------------------------

===================================================================
Run clean-03: ``make signoff`` to its end, and a release run
===================================================================

1 Run
=====

``make -j2 signoff FLOW_BUILD=build/clean THREADS=12 PRODUCTION_THREADS=12``
was resumed on commit 756fae7 (at low priority, ``nice -n 10``) in the build
folder of runs clean-01 and clean-02. That folder was started empty in run
clean-01. Make had then built the sample from synthesis to GDS and
production rounds 1 to 6; between its runs the production ECO script
changed (clean-02, section 1) and make redid the rounds whose inputs had
changed. Once the times of the sample's stage databases were set back by
hand, after an own check with another thread count had rebuilt them with
equal DEFs (clean-02, section 3). Before the run's records were written,
the hash recipe of each of the 22 stages (sample and production) was run
again on the committed files at twelve threads, and none of the hashes
changed, so every kept stage is that of today's files.

This run built production round 7, the patch, its extraction and GDS,
then ran the project's own checks, idle power on both revisions, and both
sign-offs with ``--record``. It took 92 minutes, from the start of round 7
at 02:19 to the last verdict at 03:51 (UTC).

=========================  ==========  ========================================
Step                       Time        Result
=========================  ==========  ========================================
production round 7         1,325 s     setup +0.075 ns, hold +0.030 ns, 0 slew
                                       and 0 capacitance pins over, one open
                                       net routed again (section 3)
patch, check, extraction   161 s       20 met4 pin stubs swapped
GDS                        9 s         --
own checks, sample         not timed   section 2 (idle power alone 459 s)
idle power, production     420 s       17.63 %, miss
sign-off, sample           ended 03:20 SIGNOFF PASS, 29 passed (longest
                                       check: drc, 1,285 s)
sign-off, production       ended 03:51 SIGNOFF PASS, 30 passed (longest
                                       check: 1,373 s)
=========================  ==========  ========================================

Round 7's DEF and both extractions, and the patched production DEF and
extractions, equal those of the rounds run by hand at nine threads in run
clean-02 (md5 without date lines). The two production GDS files have
the same size and the same 12,625,623 records; only the library's and the
337 structures' date records differ.

2 Results
=========

The sign-off lines of the two runs::

    figures: ... cell_area_um2=6.981e+05 wire_length_um=3.8551e+06 ... setup_slack_ns=0.052832 hold_slack_ns=0.050166 ...
    SIGNOFF PASS risley_cpf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7.1256e+05 wire_length_um=3.9548e+06 ... setup_slack_ns=0.075181 hold_slack_ns=0.030006 ...
    SIGNOFF PASS risley_cpf_prod: 30 passed; not applicable: rebuilt, levels, faults, record

Both recorded the figures of the runs before them (eco-02 and clean-02),
so runs/signoff.csv did not change.

The project's own checks gave the figures recorded before, with the same
three misses, which stay listed in ``signoff/pending``.

===============================  ===========  ========  ======
Check                            Figure       Limit     Result
===============================  ===========  ========  ======
clk_core insertion at ss         4.407 ns     3.5 ns    miss
clk_core skew at ss / ff         0.484 /      0.7 ns    pass
                                 0.201 ns
clk_nav insertion / skew at ss   1.648 /      --        pass
                                 0.255 ns
flops behind a clock gate        96.6 %       90 %      pass
scan shift, nine chains          2,050        --        pass
                                 cycles, no
                                 word changed
hold buffers                     0.28 %       8 %       pass
idle power, sample               17.86 %      15 %      miss
idle power, production           17.63 %      15 %      miss
east section after the tree      63.3 %       62 %      miss
east section after routing       65.6 %       62 %      miss
===============================  ===========  ========  ======

Where the idle power goes is set out in run power-01.

3 The open clock trunk, traced further
======================================

Run clean-02 wrote that from round 5 on each diode round put a diode on
``clk_core_trunk17020``. That was wrong. The round DEFs show the one diode
of that net, ``ANTENNA_7540``, from round 2 on, where the global route of
the diode round also logged ``[WARNING GRT-0273] Disabled NDR (to reduce
congestion) for net: clk_core_trunk17020``. In round 7 no net broke an
antenna rule and no diode was added, yet the first detailed route again
left the trunk open at its three pins (the root's X, the tap's A and the
diode)::

    production: 0 nets break an antenna rule ahead of diode round 1
    production: 1 open nets after the route: clk_core_trunk17020

The open-net route mended it, as in rounds 5 and 6. Why the router leaves
this net open once it carries the diode was not traced further; the
round's figures do not change with it.

4 Release run of the sample
===========================

``signoff run signoff/risley_cpf.toml -D flow=build/clean --release -j 3``
was run beside the make run on the same sample. Every check passed except
the mutant check::

    FAIL  mutants      1 of 2 items passed, 1844 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    SIGNOFF FAIL risley_cpf (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release the extra gating bench does not count, so mutant 14 (the
test enable of lane 0's clock gate stuck at 1) and control mutant 90
(``pkt_pending`` stuck at 1 in the gating enable ``active``) survive
beside 1, 4, 22 and 34. Control mutants still pass (19 of 20, 95 %).

Before that, ``patience = 10`` was tried in a scratch copy of the
configuration (``--only mutants``) to see whether the tool's own
equivalence proof would decide the survivors with more time. It did not
change the result: the proof of each survivor (``dprove`` in
``yosys-abc``) stops at its limit of eight time frames in about 0.01 s,
not at a time-out::

    No output failed in 7 frames.  Time =     0.01 sec
    Reached limit on the number of timeframes (8).

The project's own proofs show that mutants 1, 4 and 22 change no output
(runs formal-01 and formal-02), and the reciprocal's unit bench that
mutant 34 changes no result over every mantissa (run bench-03). Mutants 14
and 90 change only when a clock gate opens. No port shows that, so no test
of the design's own bench can catch them without a new port, and the
design is not changed to remove a mutant. The release bar is therefore not
met with this draw; the item is listed in ``signoff/pending``.

5 Open items
============

- The own targets above stay missed: clock insertion, idle power and the
  east band section.
- The release run fails on mutants, as set out in section 4.
- The trunk's open route after its diode (section 3) was not traced to its
  cause.
- ``make signoff`` has now run to its end, but over four invocations in
  one build folder on two days, not from an empty folder in one go: the sample to GDS takes about three hours and the seven
  production rounds about four (the folder's ``runtimes.txt``).
