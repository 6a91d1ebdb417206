.. ---------------------------------------------------------------------------
.. prod-03.rst  Production revision: closing rounds and the metal patch
.. ---------------------------------------------------------------------------

=================================================================
Run prod-03: production revision, closing rounds and metal patch
=================================================================

1 Start
=======

The run starts from the third round of run prod-02 (``round3.odb``), whose
sign-off left two checks open: the sample's 24 met4 markers at the turned
banks, and 30 pins over the 1.0 ns transition limit at ss with one pin over
its capacitance limit (runs/prod-02.rst). The violations were read on that
database with its maximum RC extraction. They lie on six nets of three
kinds:

==============================  =================  ========  ============
Net (driver)                    Driver             Wire      Worst slew
==============================  =================  ========  ============
``_066877_`` (``_136770_``)     ``a211oi_1``       153 um    2.21 ns
``_027144_`` (``_089744_``)     ``o21ai_0``        70 um     1.26 ns
``_019911_`` (``_094343_``)     ``o311ai_0``       8 um      1.04 ns
``production_slew_net_1_1721317``  ``buf_8``       2,250 um  1.65 ns
``production_slew_net_1_621306``   ``buf_8``       1,732 um  1.03 ns
``production_slew_net_1_1321313``  ``buf_8``       1,530 um  1.00 ns
==============================  =================  ========  ============

* The first driver was never resized, because one of its input nets spans
  over 50 um, so each round buffered its net again.
* The size-0 drivers were replaced by themselves: the search for a larger
  size took ``size * ratio`` as its floor, which is 0 for a size-0 cell, so
  that the smallest size of the function, the cell's own, passed. They were
  counted as resized and so neither resized nor buffered.
* The three ``buf_8`` nets are round 3's own buffers. The global route took
  them round the band's centre: ``production_slew_net_1_1721317`` runs
  from y = 597 to 1,095 um for loads between y = 806 and 818 um, 2,250 um
  of wire for 752 um between its pins. A global route of five of these
  nets alone on the round-3 database (a trial, not kept) kept that net
  between y = 766 and 828 um.

2 Fix
=====

``eco/production.tcl`` takes ``ECO_CLOSING=1`` for rounds 4 to 6
(``eco/production.mk``): every driver may be resized whatever its input
nets span, and a net whose driver is an earlier round's buffer that cannot
be resized is routed again rather than buffered twice. From round 5 on, the
size search counts a size-0 cell as size 1 and takes only larger sizes (a
fix for every round; rounds 1 to 4 ran without it). From round 6 on, behind
such a buffer at its largest size, a new buffer takes only the loads over
the limit, where those are some of the net's loads. Rounds 1 to 3 are those
of prod-02, run before these changes.

3 Rounds
========

Round 4 (eight threads, 34 minutes)::

    production: before       setup WNS 0.073 ns, TNS 0.0 ns at ss; hold WNS 0.030 ns at ff; 28 slew and 1 capacitance violations
    production: pass 1, 19 nets over the limits: 14 drivers resized, 4 buffered, 1 to route again, 0 left
    production: 4 cells added, 5 resized, 4 moved (0.00% of 117270), 0 removed; 22 nets to route again
    production: after        setup WNS 0.073 ns, TNS 0.0 ns at ss; hold WNS 0.030 ns at ff; 30 slew and 0 capacitance violations

The 14 resized drivers include the size-0 ones that were replaced by
themselves (5 cells changed master). The capacitance pin and the 2.21 ns
pin were mended (``_136770_`` became an ``a211oi_4``), and the net routed
again came back at 1,811 um (1.10 ns). Its new violations were behind
``_136769_``, whose load ``_136770_`` now has a larger input.

Round 5 (eight threads, 22 minutes), with the size-0 fix::

    production: pass 1, 13 nets over the limits: 12 drivers resized, 1 buffered, 0 to route again, 0 left
    production: 2 cells added, 12 resized, 10 moved (0.01% of 117276), 0 removed; 49 nets to route again
    production: after        setup WNS 0.073 ns, TNS 0.0 ns at ss; hold WNS 0.031 ns at ff; 7 slew and 0 capacitance violations

``_089744_`` became an ``o21ai_4`` (moved 50 um by the legaliser),
``_094343_`` an ``o311ai_2``, ``_136769_`` a ``nor3_4`` and the ``buf_8``
of ``production_slew_net_1_1721317`` a ``buf_16``. The seven pins left were
on that net alone, 250 to 480 um east of its driver, at up to 1.07 ns; its
other 11 loads passed.

Round 6 (eight threads, 20 minutes), with a buffer for the late loads
alone::

    production: pass 1, 2 nets over the limits: 1 drivers resized, 1 buffered, 0 to route again, 0 left
    production: 1 cells added, 1 resized, 1 moved (0.00% of 117278), 0 removed; 4 nets to route again
    production: after        setup WNS 0.073 ns, TNS 0.0 ns at ss; hold WNS 0.031 ns at ff; 0 slew and 0 capacitance violations

The ``buf_8`` ``production_slew_buffer_1_121345`` took the seven late loads
of ``production_slew_net_1_1721317``. The round's own report counted no
violation, but a session reading its database and extraction afresh showed
``u_bank_cov3.u_macro/dout1[19]`` over its limit in the verbose report
while the violator list and count stayed empty::

    Pin u_bank_cov3.u_macro/dout1[19] ^ (corner slow)
    max capacitance    0.03
    capacitance        0.03
    Slack             -0.00 (VIOLATED)
    count 0

The sign-off of round 5 with the patch (run as a fallback, not recorded)
read the same pin at 28.23 fF against 27.56 fF, with the seven slew pins
at up to 1.071 ns. The same pin had passed on round 3, on the same route,
so that the neighbours that rounds 4 and 5 routed again raised its
coupling. On round 6, four SRAM outputs reached 95% of the limit
(``u_bank_cov3`` ``dout1[19]`` 102.4%, ``u_bank_cov1`` ``dout1[7]``
100.6%, ``u_bank_cov2`` ``dout1[7]`` 99.3%, ``u_bank_cov3`` ``dout1[2]``
96.5%).

Round 7 (eight threads) buffers every SRAM output at 95% of its limit or
more, from the extraction (``macro_output_pins``)::

    production: 4 macro outputs at 95% of 27.56 fF or more
    production: pass 1, 5 nets over the limits: 1 drivers resized, 4 buffered, 0 to route again, 0 left
    production: 4 cells added, 1 resized, 1 moved (0.00% of 117279), 0 removed; 13 nets to route again
    production: after        setup WNS 0.073 ns, TNS 0.0 ns at ss; hold WNS 0.031 ns at ff; 0 slew and 0 capacitance violations

It put a ``buf_8`` halfway between each of the four outputs and its loads
(``production_slew_buffer_1_121346`` to ``_421349``), and the global route
took the 13 changed nets in 3,912 um. A fresh session on round 7's
database and extraction read no SRAM output at 95% of the limit or more,
and no slew or capacitance violator. Round 7 took 23 minutes.

4 Metal patch
=============

The patch of run patch-01 (``flow/pin_patch.py``) ran on round 7 as the
revision's last stage (``make production``, four threads, 37 s for the
patch and 69 s for the check). It found the same 24 markers on the same 20
nets, since no round routed those nets again, and cleared them::

    markers_before    24
    nets_patched      20
    markers_after     0
    bank_markers_left 0
    markers_new       0

The patched round 7 is the revision's final database (``PRODUCTION_LAST``
= round7).

5 Sign-off
==========

The pending rows ``risley_cpf_prod:electrical`` and
``risley_cpf_prod:routing`` were removed, and the final database signed off
in full with ``--record`` (``signoff run signoff/risley_cpf_prod.toml -D
flow=build/run08/production -D base=build/run08 -j 8``, 29 minutes)::

    PASS  electrical   28 of 28 items passed, 252 s
    PASS  slack        54 of 54 items passed, 273 s
    PASS  frozen       6 of 6 items passed, 392 s
    PASS  routing      6 of 6 items passed, 512 s
    PASS  lvs          10 of 10 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1720 s
    SIGNOFF PASS risley_cpf_prod: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===============  ================
Item                                   prod-02          prod-03
=====================================  ===============  ================
setup, every mode, ss                  +0.072 ns        +0.072 ns
hold, 60 ps uncertainty, worst         +0.030 ns        +0.031 ns (ff)
transition over 1.0 ns, ss             30 pins          none
capacitance                            1 pin            none
routing markers                        24               0
antennas, DRC, LVS                     clean            clean
cells added / resized / moved          820 / -- / 196   831 / 330 / 209
nets routed again                      --               6,417
cell area                              712,300 um2      712,585 um2
wire length                            3.96 m           3.96 m
=====================================  ===============  ================

The moved cells stay under the limit of 1,566 (2% of the sample's). The
project's own idle power check on this database read 17.62% of full load
(8.296 of 47.085 mW, standard cells), against 15%, as on prod-02: the
clock tree is the sample's (``signoff/pending``, ``idle_power_prod``). The
production views (``make views`` with the settings of ``make
production-views``) passed all seven checks (212 port bits).

5.1 Against the sample's third round
------------------------------------

The sample then took a third ECO round (run eco-02), so that its final
database, the base of the frozen check, changed. The production revision
was signed off again against it, in full and with ``--record``, its own
database unchanged::

    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS risley_cpf_prod: 30 passed; not applicable: rebuilt, levels, faults, record

Against that base the revision adds 826 cells, resizes 335 and moves 213
(at most 1,566); setup, hold and the rest read as above.

6 Weaknesses
============

* Rounds 1 to 3 are prod-02's, built by the script before the closing
  changes and the size-0 fix, round 1 at twelve threads and rounds 2 and 3
  at six; rounds 4 to 7 ran at eight. ``make production`` from an empty
  folder runs every round with today's script at one count, so it will not
  repeat these databases exactly, and its result has not been signed off.
* The round's own capacitance check relies on this version's violator
  list, which missed an SRAM output over its limit; only SRAM outputs
  are checked beside it (``macro_output_pins``), not other drivers.
* The three nets of round 3's buffers still run longer than their pins
  call for (1.1 to 1.8 mm), because the global route on a full database
  goes round the band's centre; they now meet the limit behind
  ``buf_16`` drivers and one more buffer.
