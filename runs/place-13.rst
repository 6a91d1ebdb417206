.. ---------------------------------------------------------------------------
.. place-13.rst  Fitted wire model and single-load buffers
.. ---------------------------------------------------------------------------

================================================================
Run place-13: a wire model fitted to the extraction, and buffers
================================================================

1 Cause
=======

Every earlier run met setup at placement within a few tenths of a
nanosecond and missed it by about 2 ns once routed (place-12 -0.084 ns,
route-05 -2.150 ns with its extraction). The routed netlist of route-05 was
timed both ways in one session, so that only the parasitics differ. The
platform's wire model (every signal wire as met1, 0.172 fF/um) read
-1.199 ns where the extraction read -2.150 ns. Over 4,280 sampled nets the
extracted wire capacitance was 1.28 times the estimate, and 1.34 times on
nets above 20 fF. Fitted on that netlist, the model gives the following
figures.

==========================  ============  ============
Signal wire model           WNS (ns)      TNS (ns)
==========================  ============  ============
Extraction (reference)      -2.150        -443
0.893 ohm/um, 0.172 fF/um   -1.199        -128
0.893 ohm/um, 0.224 fF/um   -2.131        -593
0.400 ohm/um, 0.224 fF/um   -2.130        -596
0.893 ohm/um, 0.260 fF/um   -3.423        -1,179
==========================  ============  ============

Resistance moves the figure by a few picoseconds, so only the capacitance
was changed (``flow/wire_rc.tcl``, commit 384f321). At 0.224 fF/um each of
3,215 endpoints read 0.10 ns worse than the extraction on average, with a
standard deviation of 0.23 ns, and 651 of the extraction's 656 setup
misses were found.

2 Run
=====

The netlist of commit 66179be was placed and treed by the flow of commit
86819d4 (runs place-13 and cts-09) and routed globally, with eight
threads. The figures are given in the following table against those of
route-05, whose stages used the platform's model (times in ns).

======================================  ==============  ==============
Figure                                  route-05 run    place-13 run
======================================  ==============  ==============
Setup WNS / TNS after placement         -0.084 / -0.7   -1.813 / -415
Setup WNS / TNS after the tree          -0.428 / -60    -1.690 / -550
First global route                      -7.697          -7.638
Fresh global route after repair         -2.186 / -890   -2.426 / -737
Hold WNS at ff, fresh global route      -0.002          -0.066
Overflow / antenna nets                 0 / 16          0 / 21
======================================  ==============  ==============

The fitted model moved the figures ahead of global routing close to the
routed ones, but it did not improve the routed result: the placement's
repair stopped at -1.81 ns (``RSZ-0062``) after resizing 1,627 cells. The
run was stopped after global routing, because setup there was not nearly
met.

The lanes' endpoints read 0.54 to 0.72 ns worse with global-route
parasitics than with the fitted model on the same tree netlist (143
endpoints a lane). A few scheduler and clock gate enable nets read 5 to
8 ns worse: the first global route gave one nand2_1 a single load 0.52 pF
away (``u_scheduler.sp_din0[7]_reg/D``), which the stage's slew repair
then buffers.

3 Single-load buffers
=====================

Route-05's worst path passed 14 buffers that took 3.7 ns of its 13.2 ns,
and six of them drove a single load::

     1    0.01    0.19    0.35    8.02 ^ place16449/X (sky130_fd_sc_hd__buf_1)
     1    0.01    0.12    0.24    9.96 v rebuffer25701/X (sky130_fd_sc_hd__buf_1)
     1    0.01    0.09    0.31   10.27 v place14555/X (sky130_fd_sc_hd__buf_2)
     1    0.02    0.18    0.28   13.47 v place12338/X (sky130_fd_sc_hd__buf_1)

Such a buffer was inserted while its net was not critical, mostly by the
placer's own timing-driven repair (``place*``). On the place-13 database,
the 322 buffers with a single load on the worst paths of all violating
endpoints were removed, and sizing without buffering followed.

===============================  ============  ============
Step                             WNS (ns)      TNS (ns)
===============================  ============  ============
place-13 database                -1.813        -415
322 buffers removed              -2.153        -428
Sized without buffering          -1.118        -246
===============================  ============  ============

The step was added to ``flow/place.tcl`` ahead of its last sizing (commit
b004ac1). It was measured on the legal placement and without the
legalisation that follows in the stage; run place-14 gives the stage's own
figure.

4 Clock derating
================

The lanes' paths from the issue registers to the stage registers lose
0.5 to 0.6 ns to the clocks. The clock arrivals themselves are balanced
(lane registers 4.00 to 4.29 ns, issue registers 4.01 to 4.27 ns at ss on
cts-09). The loss is the 5% derating on the two clock paths below their
last common point, which is the trunk's tap at 1.1 ns, since the issue
registers' gates and the lanes' gates hang on different arms. Sharing the
arm or leaf would credit 0.1 to 0.15 ns more. This was not tried.

5 Run place-14
==============

The same netlist was placed, treed and routed globally by the flow of
commit b004ac1, which removes the single-load buffers in the placement
stage (runs place-14 and cts-10, eight threads). The stage removed 368
such buffers. The figures are given in the following table against
place-13.

======================================  ==============  ==============
Figure                                  place-13 run    place-14 run
======================================  ==============  ==============
Setup WNS / TNS after placement         -1.813 / -415   -1.486 / -371
Setup WNS / TNS after the tree          -1.690 / -550   -1.803 / -462
First global route                      -7.638          -6.921
After slew repair                       -3.751          -2.921
After setup repair                      -2.810          -2.186
Fresh global route after repair         -2.426 / -737   -2.272 / -762
Hold WNS at ff, fresh global route      -0.066          -0.027
Overflow / antenna nets                 0 / 21          0 / 17
======================================  ==============  ==============

The placement gained 0.33 ns, less than the 0.69 ns of the trial, because
the stage legalises after the sizing. The tree's repair lost it again, and
the fresh global route is 0.15 ns better than place-13's and 0.09 ns worse
than route-05's. The run was stopped as its detailed route began, since
setup at global route was not nearly met.

6 Trial place-15: the placer's own buffers reverted
===================================================

Most single-load buffers come from the repair that the timing-driven
placer runs inside its iterations, whose buffers it keeps. In trial
place-15 (six threads, scratch folder) the placer was told to revert them
(``-keep_resize_below_overflow 0``), so that only the stage's repair
buffers the final placement. The figures are given in the following table.

======================================  ==============  ==============
Figure                                  place-14 run    trial place-15
======================================  ==============  ==============
Setup WNS / TNS after placement         -1.486 / -371   -1.125 / -243
Legalised half-perimeter wire length    2,796,185 um    3,134,440 um
Placer's final weighted congestion      1.137           1.201
Setup WNS / TNS after the tree          -1.803 / -462   -1.657 / -434
First global route, overflow            5               7,847
======================================  ==============  ==============

The placer's routability stage did not reach its target and reverted to its
least congested iteration, with 12% more wire, and the first global route
overflowed by 7,847. The trial was stopped there and the setting, committed
as 7ba2c7c, was taken back (commit 7f4f723).

7 Outcome
=========

With wires modelled as they are extracted, the lanes' first stage misses
12.219 ns by about 1.5 ns after placement, and neither the placer's repair,
the tree's repair nor the global route's repair recovers it. On the
synthesized netlist without wires and with ideal clocks, the worst lane
path (``issue_op_flags[3]`` to ``sum_distance[2]``) arrives at 9.49 ns
through about 50 cells, with 2.09 ns of slack against a plain flop's setup.
Scan flops (0.24 ns more setup), buffering of the operand and select nets,
wires and the clocks' derating take that slack and about 2 ns more. Closing
the base revision at 81.84 MHz therefore needs a shorter lane stage, not
more repair. The change is in the RTL and the engine's schedule, and it was
not made in this run.

Both lane stages miss. On the repaired global-route netlist of run
place-14 the worst endpoint of each stage reads as follows (ns at ss,
stage 1 at the ``sum_*`` registers, stage 2 at ``out_r``).

=====  ===================  ===================  ===================  ===================
Lane   Stage 1, fitted      Stage 2, fitted      Stage 1, glob. rte   Stage 2, glob. rte
=====  ===================  ===================  ===================  ===================
0      -1.86                -0.33                -2.13                -1.40
1      -1.26                -0.67                -1.80                -1.21
2      -1.71                -0.43                -1.94                -1.91
3      -1.28                -0.89                -1.67                -1.55
=====  ===================  ===================  ===================  ===================

With global-route parasitics the two stages together miss by 3.0 to 3.9 ns,
so a single register relieves only the stage it splits, and the lane has
to be cut into three stages of about equal depth.

The engine's schedule (``rtl/cpf_kalman.sv``, ``rtl/cpf_scheduler.sv``)
was read for a lane of three cycles, without simulation or synthesis. The
lane slot stays eight cycles, so the update interval stays at 32 cycles,
but almost every use of a lane result has no cycle to spare: the gain for
the KSUB op, the slot loads, ``k_q``, ``fm_gain`` and the write-back, which
takes ``lane_r`` straight to the bank pins. A plain extra register makes
the M pass's column ops collide with a following T pass, and the 14-cycle
covariance loop of the specification would grow to 16. The loop stays at
14 if 1/S reaches the lanes' issue registers one cycle earlier (an early
output of ``cpf_reciprocal``) and the lane loads its gain register from the
product select at the end of its second stage, so that every column op
takes its gain from the lane. The lane then has to be cut into three
stages of about two thirds of a present one each. This changes the
micro-architecture, so it needs a design review first, and the lane's
equality with its present form has to be proved again by the method of
``tests/lane``. With the lane kept at two cycles, Booth recoding of the
early operand and the exponent work can move into the decode cycle for
every op but KSUB, which shortens the first stage only.

The tree after cts-10 leaves the east section at 67.9% (cts-08: 65.8%)
against 62%; after placement the sections are 50.2, 50.7 and 61.6%
(``checks/floorplan_check.tcl`` on place-14), and utilization 45.0%.
