.. ---------------------------------------------------------------------------
.. clean-02.rst  make signoff again, with the production ECO mended
.. ---------------------------------------------------------------------------

===================================================================
Run clean-02: ``make signoff`` again, with the production ECO mended
===================================================================

1 Changes to the production ECO
===============================

Run clean-01 stopped in production round 3. Reading its databases showed
the cause: ``repair_antennas`` had stopped on the ``dont_touch`` clock
trunk in round 2 (ODB-0373) and left every cell of the database FIRM. The
detailed placer of round 3 took the resized FIRM cells as fixed and left
them overlapping their neighbours (DPL-0033, 11 cells, all resized ones).
The same failed repair also left the placer unable to place fill, and
round 2's database had none. The table gives the changes to
``eco/production.tcl`` made for this run.

=======  ==========================================================  ===========
Commit   Change                                                      Found in
=======  ==========================================================  ===========
36a0417  clock nets released for the antenna repair alone, so that   clean-01
         a diode may join a clock net that the router took up again
36a0417  FIRM standard cells set PLACED at the start and after each  clean-01
         diode round
36a0417  a second legalization within 400 um by 200 um if the first  clean-01
         leaves cells unplaced
36a0417  the fill counted after placement, and a round with none     clean-01
         stops
958d9c7  an open net routed again with the fill in place             clean-02
958d9c7  that route with the same way out of DRT-0206 as the first   clean-02
958d9c7  the second legalization's check run without the tie cells'  clean-02
         padding
=======  ==========================================================  ===========

The sample's third ECO round runs the same script. Under both commits it
gave the same DEF as before, and the sample's final DEF and both
extractions are the same as those of the signed-off build (md5 without
date lines).

A diode on a clock net was first tried on the signed-off production
database: one ``diode_2`` was joined to ``clk_core_trunk17020`` in a copy,
and ``signoff run signoff/risley_cpf_prod.toml --only frozen`` passed it
(6 of 6 items), so the frozen clock tree does not count such a diode.

2 First make run (commit 36a0417)
=================================

``make -j2 signoff FLOW_BUILD=build/clean THREADS=12 PRODUCTION_THREADS=12``
ran the sample's third round beside production round 1. Rounds 1 and 2
gave the figures of run clean-01, and the diode round of round 2 now
passed, with no open net. Round 2 still read -0.679 ns of setup. That path
runs through ``_136665_``, a ``nand3_1`` that drives a long net with 1.81
ns of slew, and round 3 resizes it. Run clean-01 had put the figure down
to the trunk's new route, which was wrong.

Round 3 found the net ``_000164_`` open after its route. The script
removed the fill, routed the net again and placed fill, and the placer
placed none::

    production: 1 open nets after the route: _000164_
    antennas: 92854 decap and fill cells removed
    Error: production.tcl, 790 production: no decap or fill cell placed

The new fill count stopped the round, where clean-01 had gone on with a
database without fill. In a separate session on one database the placer
placed the fill again after each removal, so the fault needs some earlier
step of the round's session, which was not traced further. The open net is now routed with the fill
in place (958d9c7).

The first legalization check also failed in every round of this run,
sample included, on 27 tie cells that were locked beside their
neighbours. That check ran while the tie cells' placement padding was
still set. The second legalization then moved nothing (0.0 um), and the
script's own check after it passed, so no result changed.

3 Own checks of the sample, by hand
===================================

The sample's own checks were run by hand on ``build/clean/final.odb``
while the rounds ran, at two threads. The first command stopped at the
clock check's known miss, since a sub-make ends at its first failing
target. The same holds inside ``make signoff``, whose recipe ran the checks
without ``-k`` and would have left the others unrun. The recipe now passes
``-k`` (a439869). The figures equal the recorded ones.

===============================  ===========  ========  ======
Check                            Figure       Limit     Result
===============================  ===========  ========  ======
clk_core insertion at ss         4.407 ns     3.5 ns    miss
clk_core skew at ss              0.484 ns     0.7 ns    pass
flops behind a clock gate        96.6 %       90 %      pass
scan shift, nine chains          2,050 cycles --        pass
hold buffers                     0.28 %       8 %       pass
idle power                       17.86 %      15 %      miss
east section after the tree      63.3 %       62 %      miss
east section after routing       65.6 %       62 %      miss
===============================  ===========  ========  ======

The clock check depends on the tree's database, and the hand run gave
``THREADS=2``. The stage hashes hold the thread count, so make rebuilt the
floorplan, power grid, placement and tree at two threads. The next
``make signoff`` at twelve threads then rewrote those hashes and started
the floorplan and placement again, and was stopped by hand. The rebuilt
floorplan, grid, placement and tree DEFs equal those of the signed-off
build (md5 without date lines). The times of the stage databases from the
floorplan to ``eco2`` were therefore set again in stage order (``touch``),
so that make did not route the same sample again. The sample's third
round, whose script had changed, ran again.

4 Second make run and the production rounds (commit 958d9c7)
=============================================================

``make -j2 signoff`` was started again with the same settings, at low
priority (``nice -n 10``). It ran the sample's third round, patch and GDS,
then production rounds 1 and 2. Round 2 gave the same DEF and extraction
as in the first run.

To reach sign-off within the session, rounds 3 to 7, the patch and the GDS
were also run by hand beside it, at nine threads, in their own folder
(``build/preview/production``) from the first run's round 2. The commands
are those of ``eco/production.mk`` with the same environment. The rounds'
own figures are given in the following table (setup at ss and hold at ff
under the production constraints, slew and capacitance pins at the
SDC's limits, distinct router markers).

=======  =========  =========  =====  ===  =============  ====  =======
Round    Setup ns   Hold ns    Slew   Cap  Added/resized  Open  Time s
=======  =========  =========  =====  ===  =============  ====  =======
1        -0.250     +0.026     134    7    695/303        0     3,850
2        -0.679     +0.028     59     6    99/21          0     1,793
3        +0.066     +0.030     17     0    28/9           1     2,265
4        +0.066     +0.030     11     1    1/9            0     1,353
5        +0.066     +0.030     11     1    1/4            1     2,199
6        +0.075     +0.030     33     0    1/3            1     2,225
7        +0.075     +0.030     0      0    0/2            1     1,661
=======  =========  =========  =====  ===  =============  ====  =======

Rounds 1 and 2 are timed in the second make run, at low priority beside
the sample's third round. The router's report of each round held the 24
markers at the turned banks' pin stubs, which the patch clears, and round
3's also 36 more, from the route of its open net; round 4 left only the
24 again.

In round 5 the router left ``clk_core_trunk17020`` open. (This record
first said that round 5's diode round had put a diode on the trunk; run
clean-03 found the trunk's one diode in the DEFs from round 2 on, and the
trunk open again in round 7, where no diode was added.) The trunk was routed again, and the round
ended at the same slack. The slew pins of rounds 4 and 5 lie on one chain
of small drivers (``_089742_`` to ``_089744_``): each round resizes the
last driver, and the larger input then loads the driver before it. In
rounds 6 and 7 the same happened to the trunk again. Round 6 resized a
load of ``production_slew_buffer_1_121343``, a round-1 ``buf_8`` that drives
the enables of the clock gate ``_138377_`` and its five clones with 29
antenna diodes. The net was routed again longer and 33 of its pins read up
to 1.21 ns. Round 7 routed that net again, as the closing rounds do behind
an earlier round's buffer, and ended with no slew or capacitance pin over
the limit.

The make run's own round 3 (at twelve threads, beside the rounds by hand)
gave the same DEF and both extractions as round 3 by hand at nine threads
(md5 without date lines), so the rounds by hand are the rounds of make.
The patch then swapped the legs at 20 met4 pin stubs of the four turned
banks, as in the sample. Rounds 3 to 7 by hand took 9,703 s, and the patch
with its extraction 157 s.

5 Sign-off of the rebuilt production revision
=============================================

The production revision of rounds 1 to 7 and the patch was signed off
with the command of ``make signoff``, on the folder of the rounds by hand
and with the sample of ``build/clean`` as its start, at twelve threads
(``signoff run signoff/risley_cpf_prod.toml -D flow=build/preview/production
-D base=build/clean -j 12 --record``)::

    figures: ... cell_area_um2=7.1256e+05 ... setup_slack_ns=0.075181 hold_slack_ns=0.030006 ...
    SIGNOFF PASS risley_cpf_prod: 30 passed; not applicable: rebuilt, levels, faults, record

The run took about 27 minutes. The table compares it with the signed-off
revision of run prod-03, which older forms of the script had built.

==========================  ===========  ===========
Figure                      prod-03      clean-02
==========================  ===========  ===========
setup at ss (ns)            +0.072       +0.075
hold at ff (ns)             +0.031       +0.030
cell area (um2)             712,585      712,557
wire length (um)            --           3,954,750
checks passed               30           30
idle power / full load      17.62 %      17.63 %
==========================  ===========  ===========

Idle power was measured on the new database by hand
(``checks/idle_power build/preview/production/final.odb``): 8.304 of
47.089 mW, so the own target of 15 % is still missed, as listed.

6 Open items
============

- ``make signoff`` has still not run to its end in one go. The second
  make run had finished production rounds 1 to 6, each with the same DEF
  and extractions as the rounds by hand, and was in round 7 when the
  session had to land, and it was stopped there (no round-7 database was
  written, so a later make runs round 7 again). The sample's own checks
  and the production sign-off of its recipe were run by hand, on
  databases equal to those of make (the sample's sign-off of run
  clean-01 stands for the sample). The production revision signed off
  here is thus the one that today's scripts build, shown for rounds 1 to
  6 by equal files, and for round 7 and the patch by the same script at
  another thread count.
- From round 5 on, the router leaves ``clk_core_trunk17020`` open, and
  the trunk is routed again from nothing (corrected in run clean-03: its
  diode dates from round 2, and no new diode is needed for the open). Each time costs about ten minutes and
  moves the clock's arrival slightly. Why the router leaves the trunk
  open after its diode was not traced.
- The second legalization within 400 um was never needed in this run.
- The stage hashes hold the thread count, so an own check run by hand with
  another ``THREADS`` rebuilds the sample from the floorplan on.
