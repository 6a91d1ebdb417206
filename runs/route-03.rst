.. ---------------------------------------------------------------------------
.. route-03.rst  Detailed route of cts-05, stopped in the antenna rounds
.. ---------------------------------------------------------------------------

=============================================================
Run route-03: detailed route of cts-05, stopped at antennas
=============================================================

1 Run
=====

The tree of run cts-05 (placement place-09, banks at their old places) was
taken through the split global route (repair session, then a fresh route)
and the route stage of commit 6dee2d4, at 8 threads for global routing and
12 for detailed routing. The global route's own figures were::

    grt: global route           setup WNS -3.090 ns, TNS -1317.5 ns at ss; hold WNS -0.784 ns at ff
    grt: after slew repair      setup WNS -3.222 ns, TNS -1135.9 ns at ss; hold WNS -0.871 ns at ff
    grt: after setup repair     setup WNS -1.825 ns, TNS -866.4 ns at ss; hold WNS -0.871 ns at ff

The fresh route of the repaired netlist had no overflow, 32 nets over the
antenna ratio, and setup WNS -2.337 ns (TNS -1,095 ns) at ss, hold WNS
-0.632 ns at ff.

2 Detailed route
================

The router's count by iteration, from iteration 0 to 16, was 61,066,
36,193, 34,495, 11,293, 3,836, 1,763, 1,176, 933, 818, 750, 561, 508, 482,
480, 479, 463 and 462. Every one of the 462 markers left lies at one of the
four turned banks, at the macro's edge where the router meets their met4 pin
stubs (met4 spacing 227, met3 spacing 164, met4 shorts 63, met3 shorts 8).
The band itself routed clean, where route-02 kept about 600 markers.

3 Failure
=========

The first antenna round found 197 nets over the ratio and placed 874
diodes, of which the legaliser could not place 183, and the session
stopped::

    [INFO DPL-0034] Detailed placement failed on the following 183 instances:
    [ERROR DPL-0036] Detailed placement failed.

The routed database was not written before the antenna rounds, so the
detailed route was lost. The route stage now writes it first
(``route_drt``), and a round whose diodes cannot be placed is taken back
(``flow/antennas.tcl``). Which nets the failed diodes belonged to was not
found out, because the database was not kept.
