.. ---------------------------------------------------------------------------
.. route-04.rst  Netlist of commit 66179be placed, treed and routed
.. ---------------------------------------------------------------------------

===========================================================
Run route-04: the new netlist on the banks' track positions
===========================================================

1 Run
=====

The netlist of commit 66179be (RTL with its constant register bits stored as
constants, 74,388 cells) was taken through the flow of commit b65a1ab at
four threads, and routed in detail at twelve: placement (run place-11), the
earlier tree (run cts-06), the split global route and the route stage. The
banks stand on the met3 tracks and placement runs at a density of 0.55.

2 Placement, tree and global route
==================================

The figures of the stages are given in the following table.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Setup WNS / TNS after placement, ss    -0.071 / -1.0 ns
Utilization over usable area           44.9%
West, centre, east after placement     52.1, 48.0, 61.3%
Setup WNS / TNS after the tree, ss     -0.288 / -11.1 ns
Hold buffers after the tree            164 (0.25% of cell area)
clk_core insertion / skew at ss        4.389 / 0.623 ns
East section after the tree            69.0%
Global route before repair, ss         -8.220 ns
After slew and setup repair, ss        -3.724 ns
Fresh route: setup / hold              -2.160 ns at ss, -0.005 ns at ff
Fresh route: overflow / antenna nets   0 / 21
=====================================  ==============================

The setup figure of the global route is far below that of the tree because
of detours. On the global route of run place-10 a 185 um net behind a
``nand2_1`` was routed over 3,340 um through the band, and a 200 um net over
2,974 um round the south-west of the die through its margin (0.47 pF, 5.9 ns
at ss). The margin is blocked since commit 99cd41a; the detours inside the
band, where met1 and met2 are derated by 0.50 and 0.30, are not solved.

3 Detailed route
================

The router's count by iteration was 63,611, 41,366, 39,681, 15,250, 5,623,
2,576, 1,566, 1,193, 991, 845, 667, 610, 528, 517 and 505 by iteration 13.
From iteration 9 on, each iteration took 5 to 10 minutes with two or three
cores busy.
The route stage stopped the router after iteration 16 with 490 markers: 380
at the four turned banks (config 108, state 99, est1 88, est0 85) and 110 in
the band. Placing the banks' stubs on the met3 tracks therefore did not clear
the turned banks. Their markers are met4 and met3 spacing between the routed
pin access and the macro's own obstruction, 0.5 to 0.6 um inside the macro's
edge, for example::

    Metal Spacing inst:u_bank_state.u_macro net:u_bank_state.dout0[27]
        (422.00, 195.35) - (422.13, 195.39) on met4

The only met4 track that crosses such a stub (x 421.56 to 422.62 on
``state``) is at 421.82 um, at the stub's inner end next to the
obstruction; the next one, at 422.74 um, lies outside the macro. Moving the
turned banks in x so that a met4 track crosses the outer end of each stub is
the next change to try. It was not made in this run.

4 Antennas
==========

The first antenna round found 155 nets over the ratio. The legaliser could
not place 133 of the 755 diodes, and the round was taken back as
``flow/antennas.tcl`` intends::

    antennas: 155 nets break a rule before round 0
    [INFO DPL-0034] Detailed placement failed on the following 133 instances:
    antennas: round 0 taken back (DPL-0036), 755 diodes removed

The cause was found after the run: ``remove_fillers`` takes out only the
plain fill, and left 50,187 of the 81,426 decap and fill cells of the
routed database in place, so the diodes had no room. The ECO stage, tried on
this layout at the end of the session, stopped the same way (63 of 65 new
and resized cells unplaced, DPL-0036). Both stages now remove the decap and
fill cells by master (``remove_fill`` in ``flow/antennas.tcl``); neither has
run with it yet.

The stage then wrote its database and parasitics. Its own figures, with the
platform's extraction rules, were::

    drc_violations   490
    antenna_nets     155
    setup_wns_ss_ns  -1.437
    setup_tns_ss_ns  -314.371
    hold_wns_ff_ns   -0.031


5 Sign-off
==========

The routed database (``route``) was streamed to GDS by ``flow/gds.py`` and
signed off in full with ``--record`` (runs/signoff.csv), ending::

    SIGNOFF OPEN risley_cpf (not signed off): 22 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical

The main figures are given in the following table, with those of route-02.

==================================  ==================  ==================
Figure                              route-02            route-04
==================================  ==================  ==================
Setup WNS, func, ss                 -7.11 ns            -1.67 ns
Setup endpoints missed, func, ss    2,093               660
Hold WNS, func, ff                  -0.53 ns            -0.015 ns
Pins over the slew limit, ss        6,454               75
Clock-pin slew at tt                259 ps              188 ps
rtl (registers)                     335 differ          pass
crossings                           3 unlisted          pass
LVS shorts                          35                  9
Antenna nets                        194                 155
Power                               105.6 mW            104.1 mW
==================================  ==================  ==================

New in route-04 are 613 nwell.2a markers, 12 each of nwell.1, hvtp.1 and
hvtp.2, and an open of VDD (six pieces, the smallest at the port 1 tie cells
of ``u_bank_config``). None of them was traced in this run. The worst setup
path runs from lane 2's ``issue_b[11]`` to ``sum_term[9]``; the shift-mode
misses are on ``rst_core_n`` into the reset synchronizers, as in route-02.
