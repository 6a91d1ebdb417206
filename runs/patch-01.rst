.. ---------------------------------------------------------------------------
.. patch-01.rst  Metal patch at the turned banks' met4 pin stubs
.. ---------------------------------------------------------------------------

===========================================================
Run patch-01: metal patch at the turned banks' met4 pins
===========================================================

1 Cause
=======

Every sign-off of the sample since run eco-01, and of the production
revision, reported the same 24 routing markers, all met4 spacing between a
turned bank and one of 20 nets at its pins (runs/eco-01.rst, section 3.5;
runs/prod-02.rst). The sign-off's routing check of run prod-02 named them,
for example::

    Metal Spacing/met4: inst:u_bank_state.u_macro and net16758 at 25.945 56.230 um
    Metal Spacing/met4: inst:u_bank_config.u_macro and net13650 at 422.415 1177.970 um

The geometry was read from the production database of prod-02 (round 3).
At ``net16758`` the pin ``clk1`` of ``u_bank_state`` is a met4 stub from
x = 25.36 um (the macro's edge) to 26.42 um at y = 55.23 to 55.61 um, and
the bank's met4 obstruction starts at x = 25.98 um above y = 56.21 um. The
router left the stub's access point (25.76, 55.42) along the gap between
edge and obstruction, up to y = 56.10 um, and then turned west out of the
macro::

    NEW met4 ( 24380 24820 ) ( 24380 56100 )
    NEW met4 ( 24380 56100 ) ( 25760 56100 )
    NEW met4 ( 25760 55420 0 ) ( 25760 56100 )

The turn's wire, 0.3 um wide, reaches x = 25.91 um and y = 56.25 um, and
so lies 0.07 um from the obstruction's corner over 0.04 um of its height:
that is the marker (25.91, 56.21) to (25.98, 56.25). At the inner edges
(``net13650``) the same turn runs 0.35 um from the obstruction, under the
0.4 um that met4 needs beside a wide shape. All 24 markers are of these two
kinds: a vertical met4 leg from the stub's access point along the gap, then
a horizontal leg out of the macro to a via or to the net's wire outside.

2 Fix
=====

``flow/pin_patch.py`` (``make patch``, and the production revision's last
stage) swaps the two legs: the net leaves the stub along its centre line,
where the stub itself stands, and turns outside the macro. For
``net16758``::

    met4 ( 25760 55420 0 ) ( 24380 55420 ) | met4 ( 24380 55420 ) ( 24380 56100 )

The turn then lies at 0.58 um or more from the obstruction at the inner
edges and 0.53 um at the outer ones. No cell and no other net changes. The
stage finds the nets by the router's own check (``drt::check_drc``) on
strips 4 um wide along both upright edges of each turned bank, takes the
routes from the database's DEF, writes the patched nets to a DEF of their
own and reads them back (``read_def -floorplan_initialize``) in place of
their wires. A second session checks the patched database on the same
strips, because the router's check keeps the design that it read first (a
check in the same session read the same 24 markers after the patch). The
stage fails if a marker at a bank is not of the kind above, if any is left,
or if one is new; only then is the database renamed from
``patch_unchecked.odb``. The corner extractions follow in sessions of their
own.

3 Result
========

On the sample's ECO database (``build/run08/eco2.odb``, make at four
threads, 34 s for the patch and 56 s for the check)::

    pin_patch: 24 markers in the strips before, 24 at banks on 20 nets
    pin_patch: 20 nets patched, build/run08/patch_unchecked.odb and build/run08/patch.def written
    markers_before    24
    nets_patched      20
    markers_after     0
    bank_markers_left 0
    markers_new       0

The check was seen to fail once on a bad input: given the unpatched
database as the patched one, it read the 24 markers again, stopped with
``pin_patch: 24 markers left at the banks, 0 new markers`` and wrote no
database.

4 Sign-off
==========

The patched database is the sample's final one (``make final``). It was
signed off in full with ``--record`` (``signoff run signoff/risley_cpf.toml
-D flow=build/run08 -j 6``). The first run, with the routing row still in
``signoff/pending``, read::

    FAIL  routing      6 of 7 items passed, 489 s
            fail pending/*: nothing fails under the pending row risley_cpf:routing: remove the row

The row was removed and the sign-off run again in full::

    PASS  antenna      1 of 1 items passed, 93 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  lvs          10 of 10 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1525 s
    OPEN  electrical   25 of 28 items passed, 279 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bank_cov3.u_macro/dout1[19] 28.15 fF (at most 27.56)
    SIGNOFF OPEN risley_cpf (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.053 ns), hold (+0.050 ns), wire length and power read as on
eco-01's final database, so ``runs/signoff.csv`` kept its figures. The one
open item is the SRAM output that eco-01 left (``signoff/pending``,
``risley_cpf:electrical``). Its net runs 95 um to the ``buf_4``
``wire15575`` 80 um away, with one antenna diode, so that it needs a cell
move rather than a metal change; the production revision starts from the
sample's second ECO round and would have to take such a move in too. The
sample's third ECO round (run eco-02) later buffered it, and the patch was
then run on that round.

The project's own checks were run again on the patched database with the
commands of ``make signoff``: clock insertion 4.407 ns at ss (miss), skew
0.484 and 0.201 ns, clock gating 96.6%, hold buffers 0.28% of cell area,
band sections 63.3% after the tree and 65.6% after routing in the east
(miss), the scan shift through all nine chains (pass), and idle power
17.86% of full load (8.283 of 46.378 mW, miss), each as on eco-01.
