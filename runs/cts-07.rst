.. ---------------------------------------------------------------------------
.. cts-07.rst  Clock tree with fewer clones and sector arms
.. ---------------------------------------------------------------------------

=================================================
Run cts-07: fewer gate clones and sector arms
=================================================

1 Cause
=======

The routed layout of run route-02 (tree of cts-04) failed sign-off's clock
checks: clock-pin slew up to 259 ps at tt against 150 ps, and 1.42 ns of
skew at the port registers (the banks' read-data registers, for example
``u_bank_cov2.rdata1[13]_reg`` at 6.17 ns against a mean of 4.74 ns). Idle
power was 25.8% of full load, most of it in the tree ahead of the gates.
The causes found in the tree of cts-05:

* A leaf buffer for an SRAM clock pin was placed at the macro's centre, not
  at its pin. The upright banks' ``clk0`` sits in the write channel at the
  core's edge, so after legalisation the leaf stood far from it (371 ps of
  slew at tt at ``u_bank_cov2.u_macro/clk0``).
* One class buffer beside the trunk's tap drove nodes spread over 1.0 to
  1.4 mm of the band.
* Gates drove up to 16 registers directly (1,418 register pins over 120 ps
  at tt, worst 194 ps).
* Cloning each gate down to 16 sinks in 60 um gave 1,770 clones, each a
  clock pin that toggles while the block is idle.

2 Fix
=====

``flow/clock_gates.tcl`` clones leaf gates to boxes of 64 registers in
150 um and unit gates to boxes of 8 gates in 200 um. Each gate drives its own
``clkbuf_8`` leaves. ``flow/clock_tree.tcl`` places a buffer for an SRAM at
its pin, splits the root nets into sectors of 300 um, hangs the deepest
depth off the trunk through ``clkbuf_16`` arms of 500 um, lets the shallower
depths share one class buffer a sector, and lets nodes drive six. Class
stages aim at the latest driver of the clock. ``flow/margins.tcl`` blocks
the die margins on met1 to met4 away from the pins, because the global
router used them as a detour (a 200 um net went 2,974 um round the south
west of the die).

3 Result
========

The tree was first built on the placement of run place-09 alone (stage
figures estimated at placement, tt slews from the tt library). The figures
are given in the following table.

==============================================  ============  ============
Figure (place-09 placement)                     cts-05        new tree
==============================================  ============  ============
clk_core insertion at ss, min / max (ns)        3.75 / 4.37   3.82 / 4.28
clk_core skew at ss / ff (ns)                   0.613 / 0.279 0.460 / 0.208
Worst register or SRAM clock-pin slew, tt       371 ps        122 ps
Register or SRAM pins over 150 ps, tt           446           0
Worst gate clock-pin slew, tt                   428 ps        349 ps
Gate clones                                     1,770         775
Tree buffers above / below the gates            646 / 758     219 / 2,915
Latency pads                                    900           1,350
Hold buffers                                    257           133
Setup WNS after the stage, ss (ns)              -0.704        -0.636
==============================================  ============  ============

It was then run on the placement of run place-11 (commit 66179be RTL)
through global routing, beside run cts-06, which used the earlier tree on
the same placement. The figures are given in the following table. In the
repair session of cts-07 the margins were only derated (an earlier form of
``flow/margins.tcl``, which left the route unchanged); the blockages were in
place for its fresh route.

==============================================  ============  ============
Figure (place-11 placement)                     cts-06        cts-07
==============================================  ============  ============
Gate clones                                     1,745         760
Latency pads                                    953           1,738
clk_core insertion at ss (ns), clock check      4.389         4.244
clk_core skew at ss / ff (ns), clock check      0.623 / 0.251 0.456 / 0.209
Hold buffers after the tree                     164           146
Setup WNS after the tree, ss (ns)               -0.288        -0.485
East band section after the tree                69.0%         68.7%
Setup WNS / TNS at global route, ss (ns)        -2.160 / -711 -2.480 / -551
Hold WNS at global route, ff (ns)               -0.005        -0.039
Overflow / antenna nets at global route         0 / 21        0 / 18
==============================================  ============  ============

4 Open
======

Insertion stays over 3.5 ns: two latch gates in series, the trunk and the
last leaf take about 2.8 ns at ss, and each stage that spreads the clock
over the band 0.6 to 0.8 ns. The gate clock pins still see up to 349 ps of
slew at tt. Idle power was not measured on this tree. It was not routed in
detail, and its effect on sign-off's clock checks is not known. The east
section stays over 62% after the tree.
