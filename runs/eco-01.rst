.. ---------------------------------------------------------------------------
.. eco-01.rst  Sign-off of route-06 and the ECO stage on it
.. ---------------------------------------------------------------------------

=====================================================
Run eco-01: route-06 signed off, then the ECO stage
=====================================================

1 Route-06 in sign-off
======================

The route stage of run route-06 (RTL e5b4941, runs/place-16.rst) was
streamed to GDS by ``flow/gds.py`` and signed off with the logic, layout,
deck and timing groups (``signoff run signoff/risley_cpf.toml -D
flow=FOLDER --only logic,layout,decks,timing -j 4``, 26 minutes), with the
route stage's database standing in as ``final.odb``. The run ended::

    SIGNOFF PARTIAL risley_cpf (not signed off): 16 passed; open: routing,
    antenna, drc, lvs, slack, electrical; not applicable: frozen; not run:
    lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals,
    faults, record

Its figures were:

=====================================  ===========================================
Item                                   route-06, route stage
=====================================  ===========================================
setup, func and idle, ss               -0.519 ns, 26 of 16,898 endpoints, TNS
                                       -4.1 ns; ``u_reciprocal.newton_q[11]_reg``
                                       to ``u_kalman.gen_lane[0].issue_b[21]_reg``
hold, all modes                        -0.047 ns at ff (3 endpoints), -0.039 ns
                                       at tt (1), ``wb_est0[28]_reg/SCD``
shift setup                            pass
slew, ss                               62 pins over 1.5 ns (worst 1.935 ns, the
                                       diodes of two nets of 294 and 290 fF)
capacitance                            4 pins at ss, 1 SRAM output at tt
port buffers                           82 ports meet logic with no buffer
routing                                46 markers: 34 met4 spacing at the four
                                       turned banks' pins, 12 at two spots of
                                       the band (729, 472 and 741, 472 um)
antenna                                38 nets, 30 of them at SRAM pins on met4
DRC                                    m1.2 3, at the band spots
LVS                                    2 shorts, at the band spots
=====================================  ===========================================

The route stage's own report read -1.370 ns. That figure is scan_en's
budget in the flow's constraints (24 ns from the pin, through 40 buffers in
series), which sign-off does not time, since each mode holds scan_en by
case analysis. In the functional constraints the route stage's extraction
read -0.138 ns.

2 Extraction
============

The route stage extracts with the platform's single typical rule set.
Sign-off extracts the slow corner with the kit's maximum RC rules and the
fast one with its minimum rules. The same database was timed in
``func`` with each, as given in the following table.

=====================================  ===============  ===============
Parasitics                             Setup, ss        Hold, ff
=====================================  ===============  ===============
platform's typical rules (route.spef)  -0.138 ns        -0.059 ns
kit's max and min rules, cut           -0.513 ns        -0.046 ns
resistances of the kit's R+C file
sign-off                               -0.519 ns        -0.047 ns
=====================================  ===============  ===============

The typical rules read 0.38 ns of setup too good. The second row's SPEF
files were of the same size, to the byte, as sign-off's own. The new
``flow/rc.tcl`` extracts that way and ``flow/extract.tcl`` runs it in a
session of its own, since extraction drops the router's patches from the
session's database; the ECO stage now repairs against those two files.

3 ECO stage
===========

3.1 Attempts
------------

A first ECO run on route-06 timed its repair with the typical extraction:
four cells resized took func from -0.125 to +0.054 ns there, which would
have left about -0.3 ns in sign-off. It was stopped in its detailed route.

The second run repaired against the kit's corner rules and added port and
antenna buffers (section 3.2). Its detailed route went from 2,774 markers
to 27 at the ninth iteration and stayed there. The ECO's incremental global
route ended with congestion (``GRT-0115``, allowed), 19 nets broke an
antenna rule, and the diode round placed 48 diodes, after which the router
stopped::

    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 48 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The session ended without writing a database. The stage now writes
``eco_drt.odb`` ahead of the diode round, repairs with
``-allow_congestion``, and takes the round's diodes out again should the
router stop.

3.2 First round
---------------

The third run completed the first round (``eco``, 1,551 s at twelve
threads). Its steps were:

* 159 port buffers (67 inputs, 92 outputs), since no port had one;
* 38 antenna buffers, one beside each pin of the route stage's antenna
  report (30 of them SRAM inputs, placed 4 um outside the macro's edge);
* ``repair_design``: 11 buffers in 23 nets and 7 cells resized;
* sizing against the kit's max and min extraction: func -0.262 ns before
  the first pass, +0.058 ns after 7 cells were resized;
* hold: 31 buffers, +0.050 ns at ff.

253 cells were added, resized or moved and 558 nets routed again. The
router ended at 54 markers after the diode round (48 diodes), and 2 nets
stayed over the antenna ratio. The round's own extraction then read::

    eco: after, func    setup WNS -0.357 ns, TNS -3.1 ns at ss; hold WNS 0.045 ns at ff

The new routes cost the setup. The worst path's net from a resized nand3
(``_066668_``) went from 44.6 to 87.6 fF, a detour through a crowded spot
of the incremental global route. Sign-off of this round (logic, layout,
decks and timing groups) gave setup -0.360 ns (23 endpoints), hold passing
in every mode, DRC clean, one SRAM output over its capacitance, two
antenna nets, and one open::

    fail opens: 1 of 91320 signal nets open: clk_core_trunk17020
    (clk_core_trunk_root17027/X on li1 at 1019.060 12.970 um does not reach
    clk_core_trunk_tap17028/A)

The router broke the clock trunk near its root, among the new port
buffers of the south edge, and its own checks did not report it in that
round.

3.3 Second round
----------------

The stage was split into two rounds of the same script (``ECO_FROM``,
``ECO_TO``), the second (``eco2``) on the first's database and parasitics.
It added 2 antenna buffers, 2 buffers of ``repair_design``, 5 resized
cells and 5 hold buffers (14 cells, 57 nets and 23 at markers routed
again). Its first route stopped in the router's last check on the trunk::

    Error: clk_core_trunk17020 1 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.

The stage now catches that stop, takes the wires off the nets under a
non-default rule (the trunk alone) and routes again. That route ended at
54 markers, and the router then reported 78, 75 of them met4 spacing at
the turned banks. No net broke an antenna rule, and the round's
extraction read::

    eco: after, func    setup WNS 0.052 ns, TNS 0.0 ns at ss; hold WNS 0.050 ns at ff

The round's last step, its metrics file, failed (``can't read
"macro_buffers"``), because the script was edited for a third round while
this one ran. The database, DEF and SPEF files were written before that
step. The database is the one of section 4.

3.4 Third round, stopped
------------------------

A third round was to put a buffer beside each SRAM output within a tenth of
its capacitance limit (four outputs, the worst ``u_bank_cov3``'s
``dout1[19]``). Its first sizing pass read func at -10.306 ns and TNS
-3,163 ns, so it was stopped and the step taken out of the stage. The
cause was not traced. Its first form also put two buffers in series on
each output, because the net that keeps its name also keeps its extracted
wire until it is routed again.

3.5 Turned banks
----------------

The met4 spacing markers at the turned banks lie where the router reaches
a pin stub by a vertical met4 wire along the 0.62 um gap between the
macro's edge and its obstruction. A trial on the route stage's database
put met4 obstructions over those gaps, with a 0.9 um opening at each pin,
and routed the 30 nets again. The router ended at 373 markers, 320 of
them spacing to the new obstructions, so the trial was dropped.

4 Sign-off of the final database
================================

The second round's database is the final one (``make final``), signed off
in full with ``--record`` (``signoff run signoff/risley_cpf.toml -D
flow=build/run08 -j 6``). The figures are given in the following table,
with those of the route stage.

=====================================  ===============  ================
Item                                   route stage      final
=====================================  ===============  ================
setup, func and idle, ss               -0.519 ns        +0.053 ns
hold, worst mode and corner            -0.047 ns        +0.050 ns
shift                                  pass             pass
slew, ss                               62 pins over     pass
capacitance                            5 pins over      1 pin over
port buffers                           82 missing       pass
routing markers in sign-off            46               24
antenna nets                           38               0
DRC                                    m1.2 3           clean
LVS                                    2 shorts         clean
=====================================  ===============  ================

The first full run failed only because four pending rows (antenna, DRC,
LVS, slack) had nothing left to cover. They were removed, the other rows
were brought to the final figures, and the run was repeated with
``--record`` (27 minutes at eight jobs). It ended::

    SIGNOFF OPEN risley_cpf (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Among the checks that pass are bench, coverage (99.76% of lines, 99.27% of
branches), mutants (26 of 30, 20 of 20 in control), gatesim, equiv, rtl,
crossings, clocks (clock-pin slew 119.8 ps at tt), power (101.1 mW on the
workload at tt), IR drop (0.036% on VDD), DRC and LVS.

5 Own checks
============

The project's checks were run on the final database. The results are
given in the following table.

=====================================  ========================  ========
Check                                  Figure                    Verdict
=====================================  ========================  ========
clock insertion, clk_core, ss          4.407 ns (limit 3.5)      fail
clock skew, clk_core, ss / ff          0.484 / 0.201 ns          pass
flops behind clock gates               96.6%                     pass
hold buffers                           0.28% of cell area (188)  pass
scan shift                             9 chains, no SRAM word    pass
                                       changed
band sections after the tree (cts-12)  54.6 / 50.6 / 63.3%       fail
band sections after routing            57.0 / 53.7 / 65.6%       fail
idle power                             17.86% (8.283 of 46.378   fail
                                       mW)
=====================================  ========================  ========

The clock check estimates the wires from placement, also on a routed
database.

6 Not done
==========

* The turned banks' met4 markers and the SRAM output's capacitance stay
  open in the pending list.
* The first ECO round was run before the stage was split into rounds. Its
  behaviour is that of ``ECO_FROM=route ECO_TO=eco``, but a rebuild runs it
  again, and at a thread count other than twelve its route may differ.
  The route stage ran at eleven threads.
* scan_en's own budget in the flow's constraints (24 ns) was not read on
  the final database.
