.. ---------------------------------------------------------------------------
.. place-05.rst  Placements after the RTL's second round of path fixes
.. ---------------------------------------------------------------------------

==========================================================
Runs place-05 and place-06: placement after the path fixes
==========================================================

1 Cause
=======

After run place-04 the slowest paths were the MAC lanes' two stages, the
discriminator's ``step`` decode, the FIFO count into the scheduler and the
estimator's ``window_busy``. Read with the place stage's rebuffer runs taken
out, the lanes missed by 1.45 ns (stage 2) and 1.24 ns (stage 1). The place
stage's own setup repair had strung 33 ``buf_1`` in series on one lane path,
and global routing after a clock tree overflowed in the band's centre, where
the Kalman engine sits (3,362 on place-04)::

    u_kalman.gen_lane[0].issue_op[0]_reg/Q ... rebuffer22616/X (33 in series)
    -1.958  slack (VIOLATED)

2 Fixes
=======

Commit 2abd398 registers the discriminator's and estimator's selects a cycle
early and registers the FIFO room check at the FIFO. Commit 8b5d6d4 gives
the lanes one-hot op flags from the issue registers and a leading-sign
anticipator in stage 2 (tests/lane proves the new lane equal to the old
one). The place stage removes runs of three or more rebuffers after repair
and sizes the paths again without buffering.

Run place-05 (``build/exp_place``, commit 2abd398) also lowered the placement
density to 0.50. After a tree its global route overflowed more (9,631),
because logic moved into the gaps between the SRAMs, so run place-06 (commit
8b5d6d4, ``make place THREADS=8``) keeps 0.60 with routability-driven
placement.

3 Results
=========

The figures are given in the following table (ss setup, ff hold, flow
constraints, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-04
     - place-05
     - place-06
   * - RTL
     - 56ac835
     - 2abd398
     - 8b5d6d4
   * - setup WNS
     - -1.958 ns
     - -1.163 ns
     - -1.252 ns
   * - setup TNS
     - -354 ns
     - -167 ns
     - -246 ns
   * - hold WNS
     - +0.012 ns
     - +0.012 ns
     - +0.012 ns
   * - utilization over usable area
     - 44.7%
     - --
     - 44.5%
   * - band density west, centre, east
     - 47.0, 54.2, 45.9%
     - --
     - 51.0, 48.4, 57.9%

The lanes' stage 2 improved to -0.86 ns. Stage 1 still misses by 1.25 ns,
from ``issue_op_flags`` (the gain select ahead of the multiplier) and
``issue_b`` into the product. The placed target of -0.61 ns is not met.
Setup repair again ended with ``RSZ-0062`` (unable to repair all
violations). The floorplan check passed every item on place-06.
