.. ---------------------------------------------------------------------------
.. cts-05.rst  Tree with the pad target, and repair at global route
.. ---------------------------------------------------------------------------

=====================================================
Run cts-05: pad target and repair at global route
=====================================================

1 Tree
======

The tree of commit 7694461 ran on the placement of run place-09 at 8
threads. The latency pads now aim at the 95th percentile of the drivers'
latencies instead of the latest driver::

    cts: 176 clock gates cloned into 1770
    cts: balancing round 0, target 4.278 ns (clk_core) 1.944 ns (clk_nav), 900 pads

The figures are given in the following table, with those of run cts-04.

==============================  ===========  ===========
Figure                          cts-04       cts-05
==============================  ===========  ===========
Latency pads                    4,098        900
Setup WNS at ss (ns)            -0.742       -0.704
Setup TNS at ss (ns)            -91.5        -67.7
Hold WNS at ff (ns)             +0.043       +0.039
Hold buffers (share of area)    130 (0.20%)  257 (0.40%)
Cell area (um2)                 658,525      644,865
clk_core insertion at ss (ns)   4.466        4.366
clk_core skew at ss / ff (ns)   0.378/0.151  0.614/0.279
West, centre, east section      56.4, 54.3,  56.0, 53.3,
                                70.1%        67.7%
==============================  ===========  ===========

The east section stays over its 62% limit after the tree. It holds 12,300
um2 of clone gates and, in run cts-04, 10,200 um2 of clock buffers, besides
the estimator, output formatter, FIFO and the scheduler's write-back
registers. The figures after the tree come from ``checks/clock_check.tcl``
and ``checks/floorplan_check.tcl`` with ``FLOW_STAGE=tree``.

2 Global route
==============

With clocks on met1 to met4 the route before repair had no overflow and read
-3.090 ns of setup (-4.054 ns on cts-04 with clocks on met3 and met4). The
stage's own lines::

    grt: overflow 2 after the incremental route
    grt: after slew repair      setup WNS -3.222 ns, TNS -1135.9 ns at ss; hold WNS -0.871 ns at ff
    grt: overflow 6 after the incremental route
    grt: after setup repair     setup WNS -1.825 ns, TNS -866.4 ns at ss; hold WNS -0.871 ns at ff
    grt: overflow 2718 after the incremental route
    grt: after hold repair      setup WNS -19.197 ns, TNS -1340.3 ns at ss; hold WNS -0.348 ns at ff
    grt: overflow 2157 after the final route

Setup repair with buffering took setup from -3.22 to -1.83 ns in about 25
minutes. Hold repair then inserted 8 buffers and resized 25 cells, and the
legalisation after it moved cells by 46,478 um in all (11.5 um after the
placement's own last legalisation), up to 220 um. The route of the moved
cells' nets overflowed by 2,718, and a full route in the same session still
by 2,157, so the stage stopped on its overflow check. The cause of the large
moves was not found. Hold repair is therefore taken out of the global-route
stage and left to the ECO stage, and the route of the repaired netlist is now
made in a session of its own (commit e5329a4). That stage has not run yet.
