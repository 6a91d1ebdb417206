.. ---------------------------------------------------------------------------
.. place-10.rst  Banks on the met3 tracks and a lower placement density
.. ---------------------------------------------------------------------------

==============================================================
Run place-10: banks on the met3 tracks, placement density 0.55
==============================================================

1 Cause
=======

About half of the router's markers left on the route-02 layout stood at the
four turned banks, at their met4 pins within 0.6 um of the macro edge. Once
turned, those pins are horizontal stubs 0.38 um tall, reached by a via from
met3. Their centre lines lay 0.11 um off the met3 tracks (south row 0.11 um
below, north row 0.11 um above), so a via on a stub stood too close to the
wire on the next track. The upright banks' 13 met3 pins each were 0.07 um
off.

The rest of route-02's markers, and every one of the 35 shorts of its LVS
check, were in the east of the band, between ``est0`` and ``est1`` (x from
1,560 to 1,690 um). That section was filled to 60.4% by placement and to
67.7% once the tree and its repairs were in (run cts-05), against 62%.

2 Fix
=====

``flow/floorplan.tcl`` moves each bank, after it is placed by the plan, by
the residue of its stubs against the met3 track grid. The stage prints::

    floorplan: u_bank_state.u_macro moved 0.110 um onto the met3 tracks (106 stubs)
    floorplan: u_bank_cov2.u_macro moved 0.070 um onto the met3 tracks (13 stubs)
    floorplan: u_bank_config.u_macro moved -0.110 um onto the met3 tracks (106 stubs)

The same stage now places ``clk_core`` with its centre 1 um above the die's
edge, so that the whole pin lies inside the die (it stood 1 um outside).

``flow/place.tcl`` lowers the global placement's target density from 0.60 to
0.55. Two placements were made on the moved banks at four threads: trial
place-10a at 0.60 and run place-10 at 0.55. The netlist is that of run
place-09.

3 Result
========

The figures of the stage are given in the following table. Place-09 ran at
eight threads on the banks' old positions.

==========================  ============  ============  ============
Figure                      place-09      place-10a     place-10
==========================  ============  ============  ============
Target density              0.60          0.60          0.55
Setup WNS at ss (ns)        -0.628        -0.489        -0.103
Setup TNS at ss (ns)        -32.6         -14.3         -0.67
Hold WNS at ff (ns)         +0.012        +0.012        +0.012
Utilization (usable area)   44.9%         44.6%         44.6%
West, centre, east          51.8, 47.7,   50.9, 47.6,   50.8, 48.7,
                            60.4%         60.3%         57.0%
Floorplan check             all passed    all passed    all passed
==========================  ============  ============  ============

The target of -0.61 ns is met. Part of the gain over place-09 comes from the
placer's run-to-run spread (place-10a differs from place-09 only in the
banks' 0.11 um and the thread count, and gained 0.14 ns), so the 0.5 ns
between place-10a and place-10 is not all due to the density.

The stage's comment was brought up to date after run place-10, without a
change of command; its database was kept.

4 Not checked
=============

Whether the stubs on the tracks clear the turned banks' markers was known
only after detailed routing. Run route-04, on the same floorplan with the
netlist of commit 66179be, still left 380 markers at the turned banks, so the
move did not clear them (see that record). The east section after the tree
is 69.0% there (run cts-06).
