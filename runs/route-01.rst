.. ---------------------------------------------------------------------------
.. route-01.rst  First detailed route and a repair trial at global route
.. ---------------------------------------------------------------------------

============================================================
Run route-01: first detailed route, repair at global route
============================================================

1 Detailed route
================

``make route THREADS=8`` ran on the global route of run cts-04 (commit
14a8f2f). Two first attempts stopped in the stage's own commands: decap cells
alone could not fill a 29-site gap beside a tap (``DPL-0002``), and
``detailed_route`` no longer takes its layer options (``DRT-0509``). Both are
fixed in ``flow/route.tcl``. Decap and fill then took 83,921 instances.

The router's counts per iteration are given in the following table, with the
violation types of the second.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 75,718
     - about 10 min
   * - 1
     - 53,682
     - 10.6 min
   * - 2
     - 50,827
     - 11.0 min

::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Cut Spacing        137      0      1      0      0      0
    Metal Spacing        0   9075      0   1813   1129    391
    Short                0  36771      4   3325    895    133
    Total wire length on LAYER met1 = 1309708 um.
    Total wire length on LAYER met4 = 409482 um.

Shorts on met1 make up two thirds of the count, and met1 carries a third of
the wire (1.31 m of 3.88 m), while met4 carries a tenth. The global route's
derating had been eased on met1 from 0.45 to 0.35 to remove its overflow
(run place-07), so the router was handed more met1 than the cells' pins and
rails leave it. The third iteration removed only 5% of the violations, so
the run was stopped there as not converging. There is no routed database, no
GDS and no sign-off run on a layout yet.

A global route of the same tree with met1 derated at 0.50 and met3 at 0.10
also ended without overflow, with met1 demand down from 161,590 to 144,890
tracks and met3 demand up from 134,882 to 161,606. Setup at that global
route read -5.37 ns (TNS -2,141 ns), 1.8 ns worse than at 0.35, and hold
-0.56 ns at ff, with 51 nets still breaking the antenna rule, so the repair
at global route of section 2 is needed all the more. The global-route stage
now uses these values. Whether the detailed route then converges is not
known: it was not run.

2 Repair at global route
========================

A trial read the database of run cts-04, routed it globally again, and
repaired it with global-route parasitics (``repair_design``, then
``repair_timing -setup -skip_buffering``, 50 passes), without an incremental
route. Its lines::

    fix: before WNS -2.580 TNS -1382.4 hold -0.160
    fix: after repair_design WNS -2.214 TNS -1249.0
    fix: after repair_timing WNS -1.788 TNS -531.3 hold -0.160

The worst path is again the lanes' first stage, from ``issue_op_flags[3]``
(the gain select ahead of the multiplier), whose ``a21oi_4`` drives 0.12 pF
with a 1.33 ns slew. The repair is not yet part of the global-route stage.
