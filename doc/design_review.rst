.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their fixes
.. ---------------------------------------------------------------------------

======================
Risley-CPF plan review
======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below held for the plan as first written. The
following table gives the failing case, its severity, the fix taken into the
specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The first epoch of a channel after power-up reads SRAM words that nothing has written, so S, K and every record stay unknown.
     - serious
     - Initialization sweep of all eight banks after every core reset with ``cor_ready`` low; start marks; synchronous reset on csb/web registers; ``scan_en`` forces csb high.
     - bench runs reset_core (epoch in the first cycle ``cor_ready`` rises), four-state check ``checks/xcheck``, scan shift simulation ``checks/scan_shift`` (run checks-01)
   * - DR-2
     - A reset of one domain cleared the other side of the FIFO, so stale entries were delivered.
     - serious
     - A core reset moves no FIFO pointer. A navigation reset empties the FIFO by a four-phase handshake with the core: the read side's request clears the write pointer while the core sees it, and reading starts once the core has seen the release. ``nav_`` outputs from ``clk_nav`` registers.
     - bench runs reset_core, reset_nav, reset_both and reset_adjacent (a navigation reset followed closely by a core reset and the reverse, with the FIFO drained at several pointer values); FIFO unit bench
   * - DR-3
     - Divisors reach zero or go negative at legal inputs (one-epoch window, noise only, 90 degree prompt turn).
     - serious
     - Floors and saturations in every division, the moment estimate clamped at zero, reciprocal of zero returns the largest code.
     - bench run limits; model unit tests
   * - DR-4
     - Records in flight had nowhere to go during a long nav reset, and reservations leaked.
     - medium
     - Records completing while the core sees the nav reset are discarded with their reservations.
     - bench run reset_nav (long reset under full traffic)
   * - DR-5
     - The time update collided with the measurement passes on the lanes.
     - serious
     - State-vector arithmetic beside the lanes; every pass uses the lanes only at slot offsets 5 to 12, T reading at offsets 2 to 5 (offsets 6 to 13 and 3 to 6 with the two-stage lane).
     - RTL assertions (loop of 14 cycles, one issue per lane) in ``checks/bench_assert``, workload run
   * - DR-6
     - Three-word records could not be covered by an 8-entry FIFO at 32 cycles per update.
     - serious
     - Records of exactly two words.
     - workload run (``update_cycles``)
   * - DR-7
     - The outline counted macro halos as usable area, so utilization was 49%, not 45%.
     - serious
     - Usable area excludes macros, halos, tie strips and the routing channels of all three gaps.
     - floorplan check in CI (44.9% on run place-09)
   * - DR-8
     - The west of the band was overfilled, with no room for the production ECO.
     - serious
     - Estimator moved east beside ``est0`` and ``est1``; each section at or below 62%.
     - floorplan check, section densities after placement (51.3, 49.1 and 58.9% on run place-12); after the clock tree the east section is 63.3% (run cts-12) and after routing 65.6% (final database of run eco-01), an open item; the production ECO's incremental reroutes detoured through the crowded regions (run prod-01), and routed against the wires that stay they met setup (run prod-02)
   * - DR-9
     - The turned banks' port 1 tie pins faced the core edge with no route to them.
     - serious
     - Turned banks stand 15 um off their outer core edges, ties routed in that strip.
     - detailed route and LVS: run route-02 routed the tie pins, and its LVS check reported 35 shorts, not yet traced to their nets; about half of route-02's router markers lie at the turned banks' met4 pins; moving the banks onto the met3 tracks did not clear them (380 of 490 markers of run route-04 are there); moving the turned banks in x onto the met4 tracks left 36 of 146 (run route-05), whose LVS check reported 15 shorts, all in the band, and no open at the ties; the 24 markers that stayed after the ECO rounds were cleared by the metal patch at the pin stubs (run patch-01), whose sign-offs of both revisions passed routing and LVS (runs patch-01 and prod-03)

2 Second review
===============

A second reading of the plan found the cases in the following table. Each
was worked through the plan as written.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Records of two words in a FIFO that counts words: a reset between the two words leaves the stream offset by one word for good.
     - serious
     - FIFO of four 128-bit records, pointers count records, word select in ``clk_nav`` cleared by the nav reset, emptied by whole records.
     - bench runs reset_core and reset_nav (first word after a reset is word 0), FIFO unit bench
   * - R2-2
     - An asynchronous reset assertion just before a clock edge leaves a retained FIFO pointer half-updated, and static timing does not see the path.
     - serious
     - Both resets are synchronized on assertion as well as release, and every flop with a reset takes the domain's reset synchronously.
     - sign-off timing (the paths are timed), bench reset runs at the minimum length
   * - R2-3
     - A new channel starts with the smallest R and a zero frequency measurement, so M3 accepts 0 Hz at the best variance.
     - serious
     - R(i) hold ``rinit``, a large value, until the first window ends; M3 of a first epoch leaves x and P unchanged.
     - bench run hazard (starts), model unit tests
   * - R2-4
     - Truncation drives a strongly correlated diagonal entry below zero, so S reaches zero and the gains explode.
     - serious
     - S is floored at R(i) and every diagonal entry at ``pmin`` at every write-back. Off-diagonal entries are not bounded by their diagonals: with S >= R(i) > 0 a gain stays finite, and the bound would need both diagonals at every write-back.
     - bench run limits (correlated covariance), model unit tests

3 Implementation review
=======================

The physical runs raised the case in the following table, which changes the
plan's micro-architecture.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I-1
     - Both stages of the two-stage MAC lane miss setup at the slow corner after global routing, stage 1 by 1.67 to 2.13 ns and stage 2 by 1.21 to 1.91 ns (run place-14), and repair at placement, tree and global route does not recover them. A plain third stage delays the gains and stretches the covariance loop to 15 or 16 cycles.
     - serious
     - Lane of three stages (half products, product sum and carry-save rows, final adders and normalization). A multiply loads the gain register from the product select at the end of stage 2, and 1/S reaches the lanes from the reciprocal's last stage a cycle earlier, so the gain issues at offset 7, every column op takes K(j) from the gain register at offsets 9 to 12, T reads at offsets 2 to 5, and the loop stays at 14 cycles.
     - lane checks against the two-stage lane in ``tests/lane``, RTL assertions (loop of 14 cycles, one issue per lane, normalized multiply operands) in ``checks/bench_assert``, every bench run, runs place-16 (placed +0.004 ns) and eco-01 (sign-off setup +0.053 ns in every mode)

