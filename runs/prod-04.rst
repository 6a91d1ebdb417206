.. ---------------------------------------------------------------------------
.. prod-04.rst  Production revision on clean-06: route of changed nets, gate slews
.. ---------------------------------------------------------------------------

=========================================================================
Run prod-04: production revision on clean-06, global route and gate nets
=========================================================================

1 Start
=======

The production revision of run clean-06 did not converge in its first two
rounds (runs/clean-06.rst, section 6): each round's estimate before its
route read +0.053 ns at ss, and after the route -1.674 and then -1.026 ns,
with 744 and then 531 pins over the 1.0 ns limit, because the routes of
changed nets ran far beyond their pins. This run read the cause on the
databases of that revision (``build/flow/production``: ``start``, round 1
and round 2, built at commit 388b013), tried one mend in round 1, and read
why the revision cannot meet its transition limit on clean-06's clock tree.
The commands were OpenROAD sessions of the run's own scratch scripts (not
committed), on the databases and maximum RC extractions named below.

2 Global route of changed nets
==============================

On round 2's database, net ``_033721_`` (an ``xor2_4`` into one buffer,
102 um between its pins) has guides over x 490 to 1,049 um and y 952 to
1,525 um, with its pins at y 996 to 1,008 um; ``net13575`` and
``_033717_`` are alike. The guides themselves make the detour.

Round 2's log gives the cause: the global route of its 570 changed nets
(with the wires that stay as blockages and no layer adjustment) ran its
50 iterations against overflow and ended with 289,931 um of route for
these nets and 19 overflow left. To measure it, the wires of 1,908 nets
that touch the rounds' buffers were taken out of round 2's database and
the nets routed globally again (margins blocked as in the rounds, three
threads):

=====================================  ==========  ========  =================  =====================
Global route                           Route       Overflow  Two-pin nets       Nets with guides more
                                       (um)                  detoured (of        than 10 um inside
                                                             1,172)              a bank
=====================================  ==========  ========  =================  =====================
as in the rounds (50 iterations)       735,408     157       118                0
``-congestion_iterations 10``          572,396     356       64                 --
``-congestion_iterations 3``           496,786     1,028     37                 0
``-congestion_iterations 0``           404,105     4,098     1                  3
``-infinite_cap``                      352,900     0         0                  --
=====================================  ==========  ========  =================  =====================

The nets' pins span 267,075 um (half-perimeter). A two-pin net counts as
detoured where its guides span over 1.5 times its pins plus 30 um. With
``-infinite_cap`` nearly all of the route lies on met1 and met2 (30,096
and 11,280 of 41,956 in demand), so it was not taken. The router's first
pass alone (``-congestion_iterations 0``) leaves overflow where its model
reads the cells full, which the detailed router mends on the real tracks.

3 Round 1 with the first pass alone
===================================

Commit f4247a9 enters the production rounds through
``eco/production_round.tcl``, which adds ``-congestion_iterations 0`` to
their global routes. ``make production THREADS=11 ROUTE_THREADS=15
PRODUCTION_THREADS=14`` then ran round 1 again from ``start``. Its edits
were those of the round before the mend (805 cells added, 282 resized,
192 moved, 2,341 nets routed again); their global route took 472,015 um.
The detailed route started at 25,461 markers and ended its 16 iterations
at 440, with 4,152,416 um of wire in all (4,153,437 um at the start; after
round 2 before the mend, 4,362,451 um). The routed database
(``round1_drt.odb``, ahead of the diode rounds) was read with the maximum
RC extraction and the production constraints:

=================================  ======================  ======================
Round 1                            Before the mend         With the first pass
                                   (whole round)           (after its route)
=================================  ======================  ======================
setup WNS at ss                    -1.674 ns               -0.075 ns
setup TNS at ss                    -5.6 ns                 -0.1 ns
pins over 1.0 ns                   744                     224 (152 on clock nets)
capacitance violations             30                      0
=================================  ======================  ======================

Of the 440 markers, 265 name an SRAM (180 ``u_bank_cov0``), most on the
nets into the covariance banks' ``din0`` pins (six such nets have 31 to
42 markers each, on ``din0[7]`` to ``din0[23]`` of ``u_bank_cov0`` to
``cov2``), and 28 and 25 name VSS and VDD; 342 of the 440 are shorts, 96
spacing and 2 minimum-hole markers. The round was stopped
there, in its first diode round, to read whether the guides crossed the
banks (3 of the 1,908 nets of section 2 have guides
more than 10 um inside one), and then run again; that second run was stopped
in its detailed route when section 4 showed that no round can meet the
limit on this clock tree. The mend has therefore not been run through a
whole round, its diode rounds and extraction.

4 Clock gate nets
=================

On ``start`` (clean-06's second ECO round) with its maximum RC extraction
and the production constraints, 152 pins of clock nets are over 1.0 ns at
ss (worst 1.44 ns), and 152 after round 1's route (worst 1.45 ns). All are loads
of eight ``sdlclkp_4`` gates, the largest size, each driving its leaves
over a box of up to 236 by 239 um:

======================  =====  ===============  =========  ===========
Gate output net         Loads  Box (um)         Net (fF)   Slew at ss
======================  =====  ===============  =========  ===========
``_029000_``            18     236 x 239        321.5      1.439 ns
``_029000__clone1``     18     173 x 232        276.1      1.241 ns
``_052118_``            23     168 x 207        263.5      1.184 ns
``_029002_``            15     220 x 201        251.4      1.129 ns
``_059816_``            23     233 x 163        249.1      1.119 ns
``_029001__clone2``     14     183 x 188        236.3      1.067 ns
``_029004__clone2``     16     187 x 176        232.0      1.043 ns
``_028999_``            17     176 x 196        230.3      1.038 ns
======================  =====  ===============  =========  ===========

The wire is most of each net (pins 32 to 96 fF). The requirements freeze the
clock tree in the production revision, so no round may mend these pins; the
sample's tree has to meet the production limit on its own.

5 Clock stage trial
===================

A scratch copy of ``flow/clock_tree.tcl`` put one ``clkbuf_16`` at the
centre of a gate's loads where they are more than four, and the clock
stage (``flow/cts.tcl``) ran on clean-06's placement at one thread. Figures
at ss with the placement estimate; the gate outputs and the latency under
the production constraints:

=============================  ===========  =============  ===============
Clock stage                    clean-06     Leaf gates     Every gate
                                            only
=============================  ===========  =============  ===============
tree buffers                   1,934        2,068          2,106
clk_core balancing target      5.271 ns     4.795 ns       4.613 ns
clkbuf_2 pads                  6,276        3,057          2,279
worst gate output slew         1.286 ns     0.936 ns       0.550 ns
clk_core latency (min to max)  4.45-5.49    4.04-4.95      3.87-4.74 ns
setup WNS after the stage      -0.172 ns    -0.021 ns      -0.084 ns
hold buffers                   187          131            120
cell area (um2)                682,397      667,966        664,646
=============================  ===========  =============  ===============

The last column is committed (f0d7c33), and the sample is laid out again
from the clock stage on (run clean-07).
