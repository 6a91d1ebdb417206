.. ---------------------------------------------------------------------------
.. place-07.rst  Outer gaps blocked, floorplan grown to hold 45%
.. ---------------------------------------------------------------------------

==================================================
Runs place-07 and place-08: outer gaps as channels
==================================================

1 Cause
=======

Global routing after the tree of run cts-03 overflowed by 5,474. The map of
the congestion report, summed over 100 um squares, put the overflow in the
band's centre and at the mouths of the four outer gaps, which the placer had
filled with logic down to the core edge::

    GRT-0096 met1 1,404  met2 1,342  met3 2,162  met4 566  total 5,474
    x 400-600 um, y 300-500 um: 569 (south-west gap mouth)

2 Trial place-07
================

``make grt FLOW_BUILD=build/flow7 THREADS=8`` ran with soft blockages over
the outer gaps added in the place stage, on the same floorplan. Timing
improved, since the band's logic no longer spread into the gaps, but the
floorplan check failed, because soft-blocked gaps are not usable area::

    check: utilization over usable area       48.7% (504216 / 1035510 um2)   FAIL
    check: density east section               64.5%                          FAIL

Global routing after its tree overflowed by 3,492, spread at one or two
tracks a cell over the band, with met4 at 53% of its derated capacity. The
same route with the derating eased from 0.45, 0.35, 0.15 and 0.10 to 0.35,
0.30, 0.12 and 0.08 overflowed by 432.

3 Run place-08
==============

The floorplan stage now counts the outer gaps out of the usable area, as a
routing channel, and grows the core to hold 45%: 1,994.56 um by 1,509.60 um,
aspect 1.32, band 500 um (was 1,430.72 um and 421 um). ``make place
THREADS=8`` ran on commit c6f2729. The floorplan check passed every item.

The figures are given in the following table (ss setup, ff hold, flow
constraints, ideal clocks for placement, propagated after the tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-06
     - place-07
     - place-07 after tree
     - place-08
   * - setup WNS
     - -1.252 ns
     - -0.420 ns
     - -0.732 ns
     - -0.727 ns
   * - setup TNS
     - -246 ns
     - -43 ns
     - -108 ns
     - -57 ns
   * - hold WNS
     - +0.012 ns
     - +0.012 ns
     - +0.046 ns
     - +0.012 ns
   * - utilization over usable area
     - 44.5%
     - 48.7% (fail)
     - --
     - 44.8%
   * - band density west, centre, east
     - 51.0, 48.4, 57.9%
     - 54.2, 52.4, 64.5% (fail)
     - --
     - 51.6, 47.5, 60.4%

Place-08 misses the placed target of -0.61 ns by 0.12 ns. The worst paths
are still the lanes' first stage.
