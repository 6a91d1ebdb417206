.. ---------------------------------------------------------------------------
.. place-04.rst  Placement with setup repair in the place stage
.. ---------------------------------------------------------------------------

==============================================
Run place-04: placement with setup repair
==============================================

``make flow-ci THREADS=8`` was run on the RTL of commit 56ac835 with
``repair_timing -setup`` added to the place stage ahead of legalization.
Placement took 1,330 s, 408 s more than run place-03. The repair's own
lines and the stage's figures::

    [INFO RSZ-0045] Inserted 371 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 2816 instances: 2816 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0049] Cloned 15 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    setup_wns_ss_ns -1.958
    setup_tns_ss_ns -354.384
    hold_wns_ff_ns  0.012

The figures before and after are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-03
     - place-04
   * - setup WNS at ss
     - -2.777 ns
     - -1.958 ns
   * - setup TNS at ss
     - -949 ns
     - -354 ns
   * - hold WNS at ff
     - +0.012 ns
     - +0.012 ns
   * - utilization over usable area
     - 43.9%
     - 44.7%
   * - band density west, centre, east
     - 45.8, 52.8, 45.9%
     - 47.0, 54.2, 45.9%

The trial on the legalized database of run place-03 reached -1.441 ns; run
before legalization the repair keeps 0.5 ns less, which legalization takes
back. The worst paths are still the lanes' first stage, which the RTL must
shorten (run place-03, section 2). The target of -0.61 ns is not met.
``runs/place-04.png`` shows the placement by unit.
