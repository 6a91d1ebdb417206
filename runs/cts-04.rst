.. ---------------------------------------------------------------------------
.. cts-04.rst  Clock tree and global route on the grown floorplan
.. ---------------------------------------------------------------------------

==============================================================
Run cts-04: clock tree and global route on the grown floorplan
==============================================================

1 Run
=====

``make grt THREADS=8`` ran on the placement of run place-08 (commit c6f2729,
global-route derating of commit 331b917). The stages' own lines::

    cts: 1760 clock nets, 479 tree buffers
    cts: class balancing round 0, 5 classes, 9 stages
    cts: balancing round 1, target 4.633 ns (clk_core) 2.006 ns (clk_nav), 0 pads
    grt: overflow 0
    [INFO GRT-0015] Inserted 683 diodes.
    [INFO ANT-0002] Found 50 net violations.

``checks/clock_check.tcl`` on the tree (rising edge, no derates)::

    check: clk_core ss insertion delay        4.466 ns                 FAIL
    check: clk_core ss skew                   0.378 ns                 pass
    check: clk_core ff insertion delay        1.714 ns                 pass
    check: clk_core ff skew                   0.151 ns                 pass
    check: clk_nav ss insertion delay         1.909 ns                 pass
    check: clk_nav ss skew                    0.280 ns                 pass

2 Results
=========

The figures are given in the following table (flow constraints, ss setup,
ff hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - after the tree
     - global route
   * - setup WNS
     - -0.727 ns
     - -0.742 ns
     - -3.574 ns
   * - setup TNS
     - -57 ns
     - -91 ns
     - -1,524 ns
   * - hold WNS
     - +0.012 ns
     - +0.043 ns
     - -0.110 ns
   * - hold buffers, share of cell area
     - --
     - 130, 0.20%
     - --
   * - overflow, met1 to met4 usage
     - --
     - --
     - 0, at 55, 57, 55, 34%
   * - nets with antenna violations after repair
     - --
     - --
     - 50

With global-route parasitics setup misses by 3.57 ns. The worst path runs
from ``u_kalman.pick_initial`` to ``u_kalman.s_sum_q``, where a ``buf_4`` and
a ``nand2_1`` on routed wires take 1.84 ns and 2.00 ns, against about 0.5 ns
at placement. The global-route stage repairs antennas only, so nothing
resized or buffered these nets for their routed length. A repair at global
route (repair_design and repair_timing with global-route parasitics, then an
incremental route) is the next step. Fifty nets still break the antenna rule
after five rounds of diodes.
