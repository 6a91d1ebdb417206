.. ---------------------------------------------------------------------------
.. prod-02.rst  Production ECO with the changed nets freed before routing
.. ---------------------------------------------------------------------------

=========================================================
Run prod-02: production revision with freed global routes
=========================================================

1 Cause
=======

The nets that run prod-01 routed again came out far longer than before
(runs/prod-01.rst, section 4). Trials on the start database traced the
cause to the global router. A global route on a routed database takes
every wire in it as a blockage and routes only the nets that have no wire.
Its grid then offered 452,815 tracks in all, against 1,047,533 on the empty
core at the route stage. ``global_route -start_incremental`` reads that
grid once, and in prod-01 the wires of the changed nets were destroyed only
ahead of ``-end_incremental``, so each net was probably routed round its own
old wire. ``net11972`` (517 um between its pins) got a guide of 7,183 um
across the die there, and 0.97 pF.

In a trial on the start database, three of the worst nets of prod-01 were
freed (wire and guides destroyed) ahead of a plain ``global_route``. It
routed the three nets alone, for 4,112 um with the flow's adjustments of
0.5 and 0.3 on met1 and met2, and for 3,284 um with none, against 1,367 um
between their pins. The trial also showed that a guide destroyed later is
not routed again: a net whose wire alone is destroyed keeps its old guide.

2 Fix
=====

``eco/production.tcl`` was changed in four places.

* The round makes its edits with no global route open, destroys the wires
  and guides of every net that its edits touch, and routes them with a
  plain global route against the wires that stay, with no layer
  adjustment and the die margin's blockages in place.
* A driver is resized only when none of its input nets spans more than
  50 um. Otherwise its net is buffered, because a resized cell's input nets
  are routed again too (``net11972`` was routed again in prod-01 only
  because one of its loads had been resized).
* Up to three diode rounds run while any net breaks the antenna rule.
* After extraction, every net whose driver reaches only part of its loads
  (``report_parasitic_annotation``) loses its wire and is routed again,
  once. On the prod-01 database this reads the open clock trunk::

      Found 1 partially unannotated drivers.
       clk_core_trunk_root17027/X
        clk_core_trunk_tap17028/A

3 Round 1
=========

The round was run by ``make production`` at twelve threads on
``build/flow`` (here ``build/run08``), from the same start as prod-01. It
logged::

    production: pass 1, 984 nets over the limits: 289 drivers resized, 695 buffered, 0 left
    production: 695 cells added, 298 resized, 182 moved (0.16% of 116237), 0 removed; 2115 nets to route again
    [INFO GRT-0018] Total wirelength: 674447 um
    [INFO GRT-0014] Routed nets: 2115
    production: 56 nets break an antenna rule ahead of diode round 1
    production: 5 nets break an antenna rule ahead of diode round 2
    production: 2 nets break an antenna rule ahead of diode round 3
    production: 0 open nets after the route:
    production: after        setup WNS -0.086 ns, TNS -0.1 ns at ss; hold WNS 0.028 ns at ff; 111 slew and 4 capacitance violations

The global route ended with an overflow of 23 (GRT-0115, allowed). The
round's figures are given in the following table with those of prod-01,
on the kit's maximum and minimum RC extraction. The router's count of
markers grows with every detailed route of the session (24, 48, 72 and
96 over the four routes), because its report keeps the markers of the
earlier routes. The report holds the same 24 met4 markers four times.

=================================  ==========  ===========  ===========
Figure                             Start       prod-01      prod-02
=================================  ==========  ===========  ===========
setup WNS, func, ss                +0.052 ns   -1.347 ns    -0.086 ns
setup TNS, func, ss                0.0 ns      -3.1 ns      -0.1 ns
hold WNS, ff (0.06 ns unc.)        +0.030 ns   +0.028 ns    +0.028 ns
pins over 1.0 ns, ss               1,667       917          111
capacitance violations, ss         0           17           4
cells added / resized              --          232 / 705    695 / 298
cells moved                        --          443          182
nets routed again                  --          2,235        2,115
nets grown over 1.5 times          --          135          27
  and by over 20 fF
total net capacitance, max RC      811.7 pF    858.8 pF     835.5 pF
antenna nets                       0           7            1
open nets                          0           1            0
=================================  ==========  ===========  ===========

The net counts come from the maximum RC extractions of the start and of
each round, compared net by net.

4 Sign-off of round 1
=====================

The round's database was streamed to GDS and signed off in full
(``signoff run signoff/risley_cpf_prod.toml -D flow=FOLDER -D base=FOLDER
-j 8 --record``, 30 minutes)::

    SIGNOFF FAIL risley_cpf_prod (not signed off): 24 passed; failed: lvs,
    parasitics; open: routing, antenna, slack, electrical; not applicable:
    rebuilt, levels, faults, record

LVS and parasitics failed only because their pending rows of prod-01 found
nothing to cover ("nothing fails under the pending row ... remove the
row"): the clock trunk is whole. The other figures are given in the
following table.

=====================================  ===========================================
Item                                   prod-02, round 1
=====================================  ===========================================
setup, func and idle, ss               -0.094 ns, 1 of 16,898 endpoints
                                       (``u_reciprocal.newton_q[11]_reg`` to
                                       ``u_kalman.gen_lane[2].issue_b[15]_reg/D``)
hold, every mode                       +0.029 ns
slew over 1.0 ns                       111 pins at ss, 32 at tt, 4 at ff; worst
                                       ``production_slew_buffer_1_62221140/A``
                                       4.39 ns at ss
capacitance                            4 pins at ss, worst ``_092453_/Y`` 82.5 fF
                                       against 26.6 fF
antenna                                1 net (``net13690`` on met3 at
                                       ``u_bank_est0.u_macro/addr0[6]``)
routing                                the sample's 24 met4 markers at the
                                       turned banks
LVS, parasitics, frozen, equiv, DRC,   pass
IR, clocks, sdc, goals
wire length                            3.96 m (prod-01 4.08 m, sample 3.85 m)
=====================================  ===========================================

The worst slew sits on a buffer that the round put halfway along a net
whose driver (``_092453_``, a size-1 cell) was not resized because one of
its input nets spans more than 50 um. The driver still carries half the
wire.

5 Rounds 2 and 3
================

Round 2 ran on round 1's result and round 3 on round 2's, with the same
script, by ``make production`` at six threads (round 1 was built at
twelve). Each round mends only what the last one left. Their figures are
given in the following table, from each round's own report on the kit's
maximum and minimum RC extraction.

==============================  ===========  ===========  ===========
Figure                          Round 1      Round 2      Round 3
==============================  ===========  ===========  ===========
nets mended                     984          122          36
drivers resized / buffered      289 / 695    26 / 96      9 / 27
cells added                     695          98           27
cells moved                     182          17           3
nets routed again               2,115        252          61
global route, overflow          23           29           4
nets over the antenna rule      56, 5, 2     4, 3, 1      1, 0
  ahead of each diode round
open nets after the route       0            0            0
setup WNS, func, ss             -0.086 ns    -0.003 ns    +0.073 ns
hold WNS, ff (0.06 ns unc.)     +0.028 ns    +0.030 ns    +0.030 ns
pins over 1.0 ns, ss            111          51           28
capacitance violations, ss      4            1            1
run time                        62 min       65 min       40 min
==============================  ===========  ===========  ===========

Round 2's database was signed off as well (30 minutes)::

    SIGNOFF FAIL risley_cpf_prod (not signed off): 24 passed; failed:
    antenna, lvs, parasitics; open: routing, slack, electrical

Antenna, LVS and parasitics failed only on their pending rows, which found
nothing to cover. Setup read -0.012 ns at one endpoint
(``u_fifo.u_sync_read_reset.q_reg`` to ``u_scheduler.sp_din0[18]_reg/D``),
52 pins were over 1.0 ns at ss (worst ``u_kalman.k_q[2][13]_reg/D`` at
2.46 ns) and one pin over its capacitance limit (``_136770_/Y``, 39.1 fF
against 26.6 fF). The final database is round 3's (``PRODUCTION_LAST``).

Some nets do not converge. ``_136770_`` is a size-1 cell with a long input
net, so it is buffered in every round, and each buffer halves its wire
again: round 3 still reads 2.21 ns at the input of the buffer that it put
there.

6 Sign-off of round 3
=====================

Round 3's database is the revision's (``build/flow/production/final.odb``,
picture in prod-02.png). It was streamed to GDS and signed off in full,
after the pending rows of LVS, parasitics, antenna and slack had been
removed::

    SIGNOFF OPEN risley_cpf_prod (not signed off): 28 passed; open:
    routing, electrical; not applicable: rebuilt, levels, faults, record

Its figures are given in the following table with those of prod-01.

=====================================  ==================  ====================
Item                                   prod-01             prod-02, round 3
=====================================  ==================  ====================
setup, every mode, ss                  -1.366 ns           +0.072 ns
hold, every mode (0.06 ns unc.)        +0.028 ns           +0.030 ns
slew over 1.0 ns, ss / tt / ff         920 / 351 / 166     30 / 13 / 0
capacitance, ss                        17 pins             1 pin (``_136770_/Y``
                                                           42.7 fF, 26.6 fF)
antenna                                7 nets              pass
LVS, parasitics                        trunk open          pass
routing                                trunk open, 24      24 met4 markers
                                       met4 markers        (the sample's)
frozen, equiv, DRC, IR, clocks, sdc    pass                pass
cells moved (at most 1,566)            443                 196
cell area                              705,712 um2         712,300 um2
wire length                            4.08 m              3.96 m
idle power / full load                 17.64%              17.62%
=====================================  ==================  ====================

Idle power was measured by ``checks/idle_power`` on each final database
with its extraction (8.296 of 47.076 mW for round 3).

7 Open
======

The revision is not closed. Two sign-off checks stay open and are listed in
``signoff/pending``. The routing markers are the sample's, at the turned
banks. Of the 30 pins over 1.0 ns, the worst sit behind ``_136770_`` and
on nets that carry the diodes of three antenna rounds (``place13809/A``,
1.63 ns with ten diodes). A fourth round of the same script was run as a
trial on round 3's result, at six threads, and is not part of the revision
(``round4.odb``, not signed off). It mended 19 nets (7 resized, 12
buffered) and read::

    production: after        setup WNS -0.026 ns, TNS -0.0 ns at ss; hold WNS 0.031 ns at ff; 24 slew and 0 capacitance violations

So more rounds of the same kind trade setup for a few pins and do not
converge. Resizing such a driver in spite of its long input net, or
buffering next to the driver rather than halfway, would probably end them,
but neither was tried.

The sample's ECO stage (``flow/eco.tcl``) routes its changed nets with the
same incremental pattern that prod-01 used. Its detours (45 to 88 fF at an
SRAM output) probably share the cause, but the stage was not run again,
because a new sample database would call for every production round and
both sign-offs anew. Not run here: a rehearsal of ``make signoff`` end to
end, and a clean rebuild of the three rounds at one thread count (round 1
was built at twelve threads, rounds 2 and 3 at six).
