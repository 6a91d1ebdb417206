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

=====  ============================================  ========  ==============================================  =======================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  =======================================
DR-1   The first epoch of a channel after power-up   serious   Initialization sweep of all eight banks after   bench runs reset_core (epoch in the
       reads SRAM words that nothing has written,              every core reset with ``cor_ready`` low; start  first cycle ``cor_ready`` rises),
       so S, K and every record stay unknown.                  marks; synchronous reset on csb/web registers;  four-state check ``checks/xcheck``,
                                                               ``scan_en`` forces csb high.                    scan shift simulation (not yet built)
DR-2   A reset of one domain cleared the other       serious   Pointers clear only when both domains are in    bench runs reset_core, reset_nav,
       side of the FIFO, so stale entries were                 reset; nav flush by single steps; ``nav_``      reset_both; FIFO unit bench
       delivered.                                              outputs from ``clk_nav`` registers.
DR-3   Divisors reach zero or go negative at legal   serious   Floors and saturations in every division, the   bench run limits; model unit tests
       inputs (one-epoch window, noise only, 90                moment estimate clamped at zero, reciprocal of
       degree prompt turn).                                    zero returns the largest code.
DR-4   Records in flight had nowhere to go during    medium    Records completing while the core sees the      bench run reset_nav (long reset under
       a long nav reset, and reservations leaked.              nav reset are discarded with their              full traffic)
                                                               reservations.
DR-5   The time update collided with the             serious   State-vector arithmetic beside the lanes; T     RTL assertions (loop of 14 cycles, one
       measurement passes on the lanes.                        reads at offsets 4 to 7 and issues at 5 to 12.  issue per lane), workload run
DR-6   Three-word records could not be covered by    serious   Records of exactly two words.                   workload run (``update_cycles``)
       an 8-entry FIFO at 32 cycles per update.
DR-7   The outline counted macro halos as usable     serious   Usable area excludes macros, halos, tie strips  floorplan check in CI
       area, so utilization was 49%, not 45%.                  and routing-only channels.
DR-8   The west of the band was overfilled, with     serious   Estimator moved east beside ``est0`` and        floorplan check, section densities
       no room for the production ECO.                         ``est1``; each section at or below 62%.
DR-9   The turned banks' port 1 tie pins faced the   serious   Turned banks stand 15 um off their outer core   detailed route and LVS (not yet run)
       core edge with no route to them.                        edges, ties routed in that strip.
=====  ============================================  ========  ==============================================  =======================================

2 Second review
===============

A second reading of the plan found the cases in the following table. Each
was worked through the plan as written.

=====  ============================================  ========  ==============================================  =======================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  =======================================
R2-1   Records of two words in a FIFO that counts    serious   FIFO of four 128-bit records, pointers count    bench runs reset_core and reset_nav
       words: a reset between the two words leaves            records, word select in ``clk_nav`` cleared by  (first word after a reset is word 0),
       the stream offset by one word for good.                 the nav reset, flush by whole records.          FIFO unit bench
R2-2   An asynchronous reset assertion just before   serious   Both resets are synchronized on assertion as    sign-off timing (the paths are timed),
       a clock edge leaves a retained FIFO pointer             well as release, and every flop takes the       bench reset runs at the minimum length
       half-updated, and static timing does not see            domain's reset synchronously.
       the path.
R2-3   A new channel starts with the smallest R and  serious   R(i) hold ``rinit``, a large value, until the   bench run hazard (starts), model unit
       a zero frequency measurement, so M3 accepts             first window ends; M3 of a first epoch leaves   tests
       0 Hz at the best variance.                              x and P unchanged.
R2-4   Truncation drives a strongly correlated       serious   S is floored at R(i) and every diagonal entry   bench run limits (correlated
       diagonal entry below zero, so S reaches zero            at ``pmin`` at every write-back. Off-diagonal   covariance), model unit tests
       and the gains explode.                                  entries are not bounded by their diagonals:
                                                               with S >= R(i) > 0 a gain stays finite, and the
                                                               bound would need both diagonals at every
                                                               write-back.
=====  ============================================  ========  ==============================================  =======================================
