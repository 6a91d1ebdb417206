.. ---------------------------------------------------------------------------
.. route-02.rst  Detailed route at the new derating
.. ---------------------------------------------------------------------------

=============================================
Run route-02: detailed route at met1 of 0.50
=============================================

1 Run
=====

The global route of run cts-04 at the derating of commit 94911f6 (met1
0.50, met2 0.30, met3 0.10, met4 0.08, no repair) was routed in detail with
the route stage of commit abe9595 at 8 threads. The router's counts are
given in the following table.

=========  ==========  ========
Iteration  Violations  Elapsed
=========  ==========  ========
0          64,736      12.3 min
1          38,857      11.1 min
2          36,398      10.4 min
3          11,956      11.0 min
4          4,110       4.7 min
5          2,142       2.8 min
6          1,505       2.9 min
7          1,250       2.6 min
8          1,119       3.5 min
9          951         3.7 min
10         887         6.8 min
11         872         7.6 min
12         792         8.1 min
=========  ==========  ========

Against run route-01 (met1 at 0.35), the first iteration left 15% fewer
violations and the met1 shorts fell from 40,747 to 26,339. From the fourth
iteration on, the count fell by an order of magnitude, so the derating of
met1 was the cause of route-01's stall. After the twelfth iteration it fell
by 1% to 10% an iteration while each took about 8 minutes, so the run was
stopped there. The types of the eleventh::

    Viol/Layer        met1   met2   via2   met3   met4
    Cut Spacing          0      0      1      0      0
    Metal Spacing       56     21      0    131    265
    Short              263     47      0     12     75

2 Run to iteration 8 with reports
=================================

The same route was repeated with ``-droute_end_iter 8 -drc_report_iter_step
1``, so that it ended with a database and a marker report for each
iteration. It ended with 1,119 violations and 194 nets over an antenna
ratio. The markers after the last iteration, by place (a bank's box grown by
12 um, the band, or the die's edges)::

    369 met1 Short          band
    131 met1 Metal Spacing  band
     72 met4 Metal Spacing  at u_bank_config
     71 met2 Short          band
     60 met4 Metal Spacing  at u_bank_est0
     51 met3 Metal Spacing  at u_bank_state
     49 met4 Metal Spacing  at u_bank_est1
    ...

About 500 of them sit at the pins of the four turned banks (config, state,
est0, est1), against one at the upright banks, and nearly all the rest in the
band. At the turned banks the pins are met4 stubs turned across the layer's
direction, and the markers lie within 0.6 um of the bank's edge, between the
access wires and the bank's own shapes, for example::

    Metal Spacing met4 422.0000 1171.1500 422.1300 1171.3000 inst:u_bank_config.u_macro net:u_bank_config.dout0[1]

That needs a change of the floorplan or of pin access, which was not made.

3 Sign-off of the trial route
=============================

The database of section 2 was streamed by ``flow/gds.py`` (334 cells, 12 via
cells) and signed off in full with a copy of the configuration pointing at
it. Seven checks could not read the layout's netlist::

    ERROR: Cannot add cell `\clkclass_1769_0' because a signal with the same name was already created

The tree gave each buffer and its output net one name, which a Verilog reader
cannot hold, and the SPEF reader took such a net's nodes for the instance's
pins. ``flow/route.tcl`` now renames every such net (494 here) before
routing. For the recorded run of section 4, the same renaming was applied to
this database by a short script, and nothing else was changed.

The first sign-off also showed that ``placement``, ``macros``, ``grid`` and
``corners`` pass on a routed layout, so their pending rows were removed.
Antenna repair after the detailed route is now part of the route stage.

4 Recorded sign-off
===================

``signoff run signoff/risley_cpf.toml --record`` (commit 074aaab sources,
8 jobs, about 30 minutes) read the renamed database of section 2 and its
GDS. Its verdict::

    SIGNOFF FAIL risley_cpf (not signed off): 14 passed; failed: gatesim, equiv,
    structure, power, ir, parasitics, record; open: rtl, crossings, routing,
    antenna, drc, lvs, slack, clocks, electrical

The seven failed checks failed only because their pending rows had nothing
left to cover: the gate-level runs on the final netlist, the equivalence of
the final netlist with the synthesized one, structure, power (105.6 mW),
IR drop, parasitics and the record pass, and their rows are removed. The
open checks and their figures stand in ``signoff/pending``. Setup is -7.11
ns in ``func`` at ss, hold -1.09 ns at ss; this layout had no repair after
the global route, and its clocks were routed on met3 and met4.
