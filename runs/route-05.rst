.. ---------------------------------------------------------------------------
.. route-05.rst  Turned banks on the met4 tracks, the cts-07 tree routed
.. ---------------------------------------------------------------------------

==================================================================
Run route-05: turned banks on the met4 tracks, the new tree routed
==================================================================

1 Run
=====

The netlist of commit 66179be was taken from synthesis through the whole
flow of commit e042c7a on a new machine, with eight threads up to global
routing and twelve for the route and ECO stages. The route stage ran with
one antenna round, the route script of commit 6430923 (three before). It is the first routed
layout of the clock tree of commit 99cd41a (cts-07 tree), and of the
turned banks' move in x of commit e042c7a. The runs are named place-12,
cts-08 and route-05 below.

The cause of the move is given in run route-04: turned, a bank's met4 pins
lie across the met4 tracks, and the router can reach each one only by a via
from a met3 wire on its centre line. The macro's met3 ring runs 0.62 to
0.76 um inside that edge, so the via's met3 pad keeps its 0.3 um spacing
only within about 0.16 um of the edge. In route-04 the one met4 track across
each stub lay 0.80 um inside the edge. ``flow/floorplan.tcl`` now moves
each turned bank in x by less than one track pitch, so that a met4 track
crosses the stubs of its port 0 edge 0.12 um inside that edge::

    floorplan: u_bank_state.u_macro moved 0.240 um in x, a met4 track 0.12 um inside its east edge (73 stubs)
    floorplan: u_bank_est1.u_macro moved -0.240 um in x, a met4 track 0.12 um inside its west edge (73 stubs)

2 Placement and tree
====================

The figures of the stages are given in the following table.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Setup WNS / TNS after placement, ss    -0.084 / -0.7 ns (place-12)
Hold WNS after placement, ff           +0.012 ns
Utilization over usable area           44.9%
West, centre, east after placement     51.3, 49.1, 58.9%
Setup WNS / TNS after the tree, ss     -0.428 / -59.9 ns (cts-08)
Hold buffers after the tree            174 (0.27% of cell area)
Gate clones / tree buffers / pads      703 / 1,710 / 1,715
clk_core insertion / skew at ss        4.275 / 0.525 ns
clk_core insertion / skew at ff        1.639 / 0.212 ns
West, centre, east after the tree      55.0, 53.3, 65.8%
=====================================  ==============================

The clock figures are those of ``checks/clock_check.tcl`` and the
densities those of ``checks/floorplan_check.tcl`` on the stage databases.
The east section is 3 points lower than with the tree of cts-06 (68.7 to
69.0%) and still over its 62%; insertion is still over 3.5 ns.

3 Global route
==============

The repair session (``flow/grt.tcl``) read -7.697 ns at ss on its first
route (overflow 3), -4.238 ns after slew repair (overflow 89 after the
incremental route) and -3.488 ns after setup repair (overflow 250). The
fresh route of ``flow/grt_route.tcl`` then read::

    setup_wns_ss_ns  -2.186
    setup_tns_ss_ns  -890.326
    hold_wns_ff_ns   -0.002
    overflow         0
    antenna_nets     16

The guides of the fresh route were compared with each net's pin box: over
all nets the guides are 1.13 times the half-perimeter, and of the 21,226
nets with a half-perimeter over 30 um only 5 are routed over three times
it (the worst 6.8 times, on a 120 um net of fanout 49). The detours of
route-04's repair session (10 to 15 times) do not appear in this route, so
the setup loss from the tree to the global route is not from detours; it
was not analysed further in this run.

4 Detailed route
================

The router's count by iteration was 71,201, 41,209, 38,828, 13,887, 4,472,
2,317, 1,399, 811, 751, 607, 294, 212, 178, 157, 155, 155 and 155 after
iteration 16 (route-04: 490). The 155 markers were:

=====================================================  ======
Markers                                                Count
=====================================================  ======
met1 shorts and spacing, met2, in the band             103
  of which near x 1,550 to 1,650 um, y 800 to 850 um   98
met1 spacing at the east die edge                      16
met4 spacing at the turned banks                       36
=====================================================  ======

At the turned banks 36 markers remain (state 11, config 9, est0 9, est1 7),
against 380 in route-04. The 16 at the east edge stand between the met1 pins
of cells in the last sites and the margin obstructions of
``flow/margins.tcl``, which reach the core's edge. The 98 in the band lie in
one spot east of the centre. The 50 x 50 um square at x 1,580 to 1,630 um,
y 800 to 850 um holds 292 cells of 2,002 um2 (80% of its area, against 69%
for the east section): 76 ``nand2_1``, 32 ``xor2_1``, 22 ``nand3_1`` and
other small cells with many pins, and 9 gate clones with 27 clock buffers.
Density there is the likely cause; a local density limit or cell padding
for that area is the change to try, and it was not made in this run.

5 Antennas
==========

The antenna round, which now removes the decap and fill cells by master,
placed its diodes::

    antennas: 194 nets break a rule before round 0
    antennas: 83722 decap and fill cells removed
    [INFO GRT-0015] Inserted 912 diodes.
    [INFO ANT-0002] Found 45 net violations.

Its detailed route started from 10,255 markers and ended after 8 iterations
at 340 (10,255, 2,930, 2,294, 930, 543, 504, 457, 394, 340), more than
before the round. The stage's own figures, with the platform's extraction
rules, were::

    drc_violations   340
    antenna_nets     45
    setup_wns_ss_ns  -2.150
    setup_tns_ss_ns  -443.430
    hold_wns_ff_ns   0.006

The stage took 4,986 s at twelve threads.

6 ECO
=====

The first ECO run on this database repaired setup from -2.150 to -0.622 ns
at ss with the platform's extraction (1,904 cells resized, 23 cloned, 810
pin swaps, one buffer) and hold with 38 buffers, and then stopped at the
placement check::

    [WARNING DPL-0011] Padding check failed (28).
    [ERROR DPL-0033] detailed placement checks failed.

The 28 cells were tie cells of the banks and their neighbours, which the
route stage's antenna round had legalised without the tie cells' padding;
the ECO locks them. Commit 6430923 makes that check without the padding
and leaves npc.2 beside them to sign-off's DRC, removes the margin
obstructions before the ECO's route, and routes the nets at the route
stage's last markers again.

The second ECO run repaired alike and then legalised::

    [INFO RSZ-0051] Resized 1904 instances: 1904 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 38 hold buffers.
    total displacement      22194.1 u
    max displacement          122.0 u
    eco: 114 more nets at the route stage's markers to route again
    eco: 1690 cells added, resized or moved; 4006 nets to route again

Its detailed route did not converge: 28,952, 13,911, 11,522, 8,498, 7,591,
6,870, 6,529 and 6,292 markers after the eighth iteration, most of them
met1 and met2 shorts (3,148 and 1,773 after the seventh). The first route
of the same layout stood at 811 after as many iterations. With an antenna
round and its route still to come, the run was stopped in its ninth
iteration, and no ECO database was written. The -0.622 ns of the repair is
not a reliable figure either: the log warns ``EST-0027 no estimated
parasitics. Using wire load models.``, so the resized and new cells' nets
were timed with wire-load models while the others kept their extracted
parasitics.

Two changes follow for the next run, and neither is made yet. Setup is to
be repaired on the fresh global route, before detailed routing, where a
resized cell costs no detailed wire; route-05 handed 2.15 ns of setup to
the ECO. The ECO itself is to time its changed nets by estimate, not by
wire-load models, and to size in place so that fewer cells move.

7 Sign-off of the route stage
=============================

The route stage's database (``route``) was streamed to GDS by
``flow/gds.py`` and signed off in full with ``--record`` (runs/signoff.csv,
three jobs, 31 minutes) while the ECO stage ran. It ended::

    SIGNOFF FAIL risley_cpf (not signed off): 22 passed; failed: clocks; open: routing,
    antenna, drc, lvs, slack, electrical

The clocks check failed only because its pending row had nothing left to
cover: all its items passed, and the row was removed. The main figures are
given in the following table, with those of route-04.

==================================  ==================  ==================
Figure                              route-04            route-05
==================================  ==================  ==================
Setup WNS, func, ss                 -1.67 ns            -2.38 ns
Setup endpoints missed, func, ss    660                 731
Hold WNS, ff                        -0.015 ns           pass (+0.002 ns)
Setup, shift                        -14.71 ns           pass
Clock-pin slew at tt                188 ps (616 over)   128 ps (0 over)
Port skew, clk_core, ss             --                  0.445 ns (0.5)
Router markers in sign-off          490                 146
  of which at the turned banks      380                 36
Antenna nets                        155                 45
DRC                                 nwell.2a 613,       m1.2 15, m2.2 5,
                                    nwell.1, hvtp.1,    m1.7 1
                                    hvtp.2 12 each,
                                    m4.2 20, m1.2 11,
                                    m2.2 11
LVS                                 9 shorts, VDD open  15 shorts
Pins over the slew limit, ss        75                  89
Pins over capacitance, ss / tt      18                  11 / 1
Power, workload, tt                 104.1 mW            97.5 mW
Static IR drop, VDD                 passes              0.036%
Line / branch coverage              99.76 / 99.27%      99.76 / 99.27%
Mutants, all / control              26 of 30 / 20       26 of 30 / 20
==================================  ==================  ==================

The nwell and hvtp markers of route-04 and its VDD open at the tie cells of
``u_bank_config`` do not appear here; in route-04 the antenna round was
taken back after its legaliser had failed, which is the one step this run
does not repeat. Shift mode passes since commit e042c7a holds both resets
released in that mode. The DRC and LVS markers stand at the router's
unfinished markers in the band.

The project's idle-power check on this database with its extracted
parasitics (``checks/idle_power build/flow/route.odb --spef
build/flow/route.spef``) read::

    idle     standard cells 7.901 mW (sequential 0.898, combinational 0.247, clock 6.758)
    workload standard cells 41.985 mW (sequential 7.298, combinational 18.905, clock 15.782)
    idle_power_ratio_pct   18.82
    IDLE POWER FAIL: idle power is 18.82% of the workload's, above 15%

against 25.8% estimated on the global route of cts-04.

8 Own checks and hand-off views on the route stage
==================================================

The project's own checks were run on the route stage's database
(``build/flow/route.odb``), with these results:

=========================================  ==============================
Check                                      Result
=========================================  ==============================
Clock insertion, clk_core, ss              4.308 ns, FAIL (3.5 ns)
Clock skew, clk_core, ss / ff              0.518 / 0.217 ns, pass
Flops behind clock gates                   96.1%, pass
Hold buffers                               174, 0.26% of cell area, pass
Scan shift, nine chains                    pass, 7,007 flops, no SRAM
                                           write
West, centre, east after routing           58.8, 58.4, 69.1%; east FAIL
Idle power / full load                     18.8%, FAIL (15%)
=========================================  ==============================

The clock figures of ``checks/clock_check.tcl`` are estimated from
placement, not read from the extraction. The floorplan check's count of
signal nets above met4 read 5,074 on this database, because it compared
routing levels with 4 while li1 is the first level and met4 the fifth; the
check now takes met4's own level, reads 0 here, and reads 1 (FAIL) on a
copy with one net's wire moved onto met5.

The hand-off views were built from the same database and its SPEF
(``make views VIEWS_DB=build/flow/route.odb VIEWS_SPEF=build/flow/route.spef``),
one OpenROAD session for the abstract and netlists and one for each corner's
timing model; ``checks/views_check`` passed all seven views (212 port bits).

9 Trial: sizing at the global route
===================================

To judge the first of those changes before another detailed route, the
global-route database of this run (``grt``) was routed afresh in a scratch
session, sized for setup without buffering on its parasitics
(``repair_timing -setup -setup_margin 0.3 -skip_buffering``), legalised,
and routed again, first incrementally and then afresh. The figures at ss
were:

==============================================  ===========  ===========
Step                                            WNS (ns)     TNS (ns)
==============================================  ===========  ===========
Fresh route of the stage's netlist              -2.274       -896
After sizing, same parasitics, estimated        -1.466       -447
Incremental route after legalisation            -18.281      -1,855
Fresh route after legalisation                  -6.772       -825
==============================================  ===========  ===========

The incremental route overflowed (1,742) as in the repair session of the
stage (250 there), and even the fresh route of the sized, legalised netlist
is worse at its worst path than before sizing, with some congestion left.
Read with the ``func`` constraints, the fresh route after legalisation
has the same worst path, lane 2's ``issue_op_flags[3]`` to
``sum_term[10]``, where one ``nand2_1`` now drives a single load over
0.19 pF (2.39 ns at ss). Legalisation moved no cell more than 69.1 um
(35,074 um in all), the same with the legaliser's default reach as with
600 um, so that load is not a moved end alone; the fresh route still
reported congestion, and a detour of that net is the likely cause, not
traced in this run. Without the sizing, the same fresh route reads
-2.274 ns in ``func``. Sizing at the global route therefore gains its TNS
(-896 to -824 ns) but not yet its WNS; the cause of that worst net is to
be found before sizing at the global route enters the flow.

10 ECO by sizing rounds
=======================

The ECO stage of commit 86819d4 was run on this run's route stage in a
scratch folder with six threads. Its first form (commit 636059d) timed the
repair with the fitted wire model of run place-13 instead of the
extraction. It stopped in the first setup pass::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Without the incremental global route the same repair crashed in the
global router's callback (``grt::GRouteDbCbk::instItermsDirty``), and
after a plain ``global_route`` in the session, which took 3 s on the
routed database, it stopped with ``RSZ-0074`` (no global route to a pin).
The routed database has no global route to time new nets by, so the
stage went back to the extraction. Since every net that a repair touches
is then timed by the wire-load model, which gives it almost no wire
(``EST-0027``), the setup repair is made by sizing alone in four rounds,
and the extraction is read again before each, so that each round sees the
resized paths with their wires. The figures at ss were:

======================================  ===========  ===========  =========  ========
Step                                    WNS (ns)     TNS (ns)     Resized    Swapped
======================================  ===========  ===========  =========  ========
Extraction of the route stage           -2.150       -443         --         --
After round 1, extraction read again    -0.912       -117         3,136      1,231
After round 2, extraction read again    -0.852       -76          1,147      882
After round 3, extraction read again    -0.954       -78          343        593
After round 4, extraction read again    -0.853       -70          305        511
======================================  ===========  ===========  =========  ========

Hold repair then added 38 buffers (hold at ff +0.030 ns). The last two
rounds gained nothing, since each pass still judges its own changes
without wire. These figures leave out the legalisation that followed:
4,196 cells were added, resized or moved, by 36,061 um in all and at most
149.9 um, and the half-perimeter wire length grew by 2% (3,284,711 to
3,336,356 um). 9,233 nets lost their wires. The router's count by
iteration was 41,947, 19,644, 16,279, 11,235, 9,477, 8,751 and 8,629
(4,214 met1 and 2,251 met2 shorts), at 11 to 12 minutes an iteration, so
the stage was stopped in its eighth iteration and wrote no database.

Sizing against the extraction thus reads 1.3 ns of gain on this layout,
but the change is far too large for a routed database. The sizing has to
be made before detailed routing.
