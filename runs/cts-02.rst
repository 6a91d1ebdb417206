.. ---------------------------------------------------------------------------
.. cts-02.rst  Gate cloning and the project's own clock trees
.. ---------------------------------------------------------------------------

================================================
Runs cts-02 and cts-03: cloned gates, own trees
================================================

1 Cause
=======

The tool's tree builder missed both clock limits in run cts-01 (8.47 ns of
insertion delay and 3.07 ns of skew at ss). Its padding overshot, and the
branches behind the scheduler's unit gate, whose registers span the band,
set the pace. Synthesis gives each enable a single gate: the largest drove
340 registers over 678 um by 316 um.

2 Trials
========

Every trial below ran the clock stage on the placed database of run place-04
or place-05, with the latency read by ``checks/clock_check.tcl`` (rising
edge, no derates). The trials are given in the following table.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ss insertion
     - ss skew
   * - cts-01
     - tool's tree builder
     - 8.47 ns
     - 3.07 ns
   * - cts-02a
     - gates cloned to 48 registers in 150 um, tool's builder
     - 6.79 ns
     - 2.12 ns
   * - cts-02b
     - as 02a, ``clkbuf_16`` root, no delay buffers
     - 7.20 ns
     - 3.64 ns
   * - cts-02c
     - gates cloned to 16 registers in 60 um and driving directly, own
       clustered trees, leaf padding (place-05)
     - 4.55 ns
     - 0.97 ns

The own trees put most drivers between 3.5 and 4.5 ns, and the deepest path
is set by the gates: about 1.0 ns of trunk, 2.0 ns of upper tree and 0.5 ns
for each of the two gate levels. Padding every early driver ahead of it took
4,260 ``clkbuf_2`` in one trial, and they would toggle in ``idle`` too, so
the chains now sit behind the gates, and whole gate depths are balanced by
class buffers first.

3 Run cts-03
============

``make cts THREADS=8`` ran on the placement of run place-06 (commit
8b5d6d4). The first attempt repaired setup with buffering, which strung up
to 40 ``buf_1`` on a lane path, and after hold repair and legalization setup
read -3.77 ns. The stage now repairs setup without buffering. The stage's
lines and the clock check::

    cts: 176 clock gates cloned into 1758
    cts: 1760 clock nets, 479 tree buffers
    cts: class balancing round 0, 5 classes, 8 stages
    cts: balancing round 0, target 4.739 ns (clk_core) 1.771 ns (clk_nav), 3770 pads
    check: clk_core ss insertion delay        4.562 ns                 FAIL
    check: clk_core ss skew                   0.370 ns                 pass
    check: clk_core ff insertion delay        1.765 ns                 pass
    check: clk_core ff skew                   0.159 ns                 pass
    check: clk_nav ss insertion delay         1.683 ns                 pass
    check: clk_nav ss skew                    0.227 ns                 pass

The figures after the tree and repair are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-06
     - cts-03
   * - setup WNS at ss
     - -1.252 ns
     - -1.496 ns
   * - setup TNS at ss
     - -246 ns
     - -402 ns
   * - hold WNS at ff
     - +0.012 ns
     - +0.038 ns
   * - hold buffers, share of cell area
     - --
     - 149, 0.23%
   * - cell area
     - --
     - 654,579 um2

The ``clk_core`` insertion delay misses its 3.5 ns target by about 1.1 ns,
which the two gate levels and the die's size leave no room to recover with
this structure. Skew is within 0.7 ns at both corners. Global routing after
this tree overflowed by 5,474, at the mouths of the outer gaps between the
SRAMs and in the band's centre, so the place stage now puts soft blockages
over the outer gaps (run place-07).
