.. ---------------------------------------------------------------------------
.. prod-01.rst  Production revision by ECO on the sample's final database
.. ---------------------------------------------------------------------------

==========================================================
Run prod-01: production revision on the final of eco-01
==========================================================

1 Start
=======

The start is the final database of run eco-01 (route-06 after two ECO
rounds). Timed with its extraction by the kit's maximum and minimum RC rules
under the production constraints (``constraints/production/func.sdc``), it
read::

    production: before       setup WNS 0.052 ns, TNS 0.0 ns at ss; hold WNS 0.030 ns at ff; 1667 slew and 0 capacitance violations

Hold met the 0.06 ns uncertainty with 0.030 ns to spare, since the sample's
ECO had repaired hold with 0.05 ns of margin. The transition limit of 1.0 ns
was broken at 1,667 pins on 984 nets, the worst at 1.47 ns on the diodes of
a long net in the estimator. The production ECO is therefore mainly a
transition repair.

2 First try: repair_design
==========================

The first round ran ``repair_design -slew_margin 20 -cap_margin 20`` on the
extracted database, then the setup and hold passes of the sample's ECO. The
tool reported::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0039] Resized 1048 instances.
    [INFO RSZ-0038] Inserted 361 buffers in 589 nets.

After routing and extraction the round read as in the following table.

=============================  ===============  ===============
Figure                         Start            After the round
=============================  ===============  ===============
setup WNS, func, ss            +0.052 ns        -3.624 ns
setup TNS, func, ss            0.0 ns           -82.7 ns
hold WNS, ff                   +0.030 ns        +0.021 ns
pins over 1.0 ns               1,667            1,613 (worst 8.99 ns)
capacitance violations         0                98
router markers                 24               48
=============================  ===============  ===============

The worst nets were traced in the routed database. ``load_slew20680``, a
``clkbuf_2`` placed beside the driver of ``kal_cov[87]`` at (978, 495) um,
carried a wire to three loads near (975, 780) um, and ``load_slew20752``,
a ``clkbuf_1``, carried one of 200 um. With no wire in its model,
``repair_design`` judged such a buffer enough and sized drivers of long
nets down. The same cause likely explains the sample's stopped third ECO
round, which read -10.3 ns after buffers were put at SRAM outputs
(runs/eco-01.rst), but that round was not traced again.

3 Second try: repair from the extraction
========================================

``repair_design`` was replaced by a repair of each net over the limit, read
from the extraction at a target of 0.85 ns: a resizable driver takes the
smallest size of its kind with 1.5 times the drive that its slew ratio calls
for, and a net with a frozen driver, or none large enough, gets a ``buf_8``
halfway between the driver and its loads. The first run of it looked up the
loads by pattern, which took the brackets of register names as a character
class, so that nine nets got no buffer and others lost part of their loads::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [WARNING STA-0363] pin 'u_scheduler.wb_est1\\[18\\]_reg/D' not found.

It was stopped before routing, and the lookups were made exact.

4 Third try: margin blockages
=============================

The second try, with exact lookups, read -5.80 ns in sign-off (logic and
timing groups on its database), and its worst net was traced again.
``_028404_`` joins an ``a22oi_4`` at (927, 702) um to a ``nand2_1`` at
(929, 892) um, yet its route ran from x = 20 um to x = 1,000 um and from
y = 25 um to y = 1,550 um, 0.87 pF in all. The sample's first ECO round had
taken out the blockages that ``flow/margins.tcl`` puts on the die margins,
and the incremental global route used the empty ring as a free detour, as
a net of run place-10 had done before the blockages existed. The round now
puts them back for each global route (the ECO's own and the diode round's)
and takes them out again ahead of the detailed route.

The third try is the revision's database (``build/flow/production/final.odb``).
The round's own figures, on the kit's maximum and minimum RC extraction, are
given in the following table with those of the first try.

=============================  ===============  ===============  ===============
Figure                         Start            First try        Third try
=============================  ===============  ===============  ===============
setup WNS, func, ss            +0.052 ns        -3.624 ns        -1.347 ns
setup TNS, func, ss            0.0 ns           -82.7 ns         -3.1 ns
hold WNS, ff (0.06 ns unc.)    +0.030 ns        +0.021 ns        +0.028 ns
pins over 1.0 ns, ss           1,667            1,613            917
capacitance violations, ss     0                98               17
cells added / resized          --               362 / 1,057      232 / 705
cells moved                    --               554 (0.48%)      443 (0.38%)
nets routed again              --               3,391            2,235
router markers                 24               48               49
antenna nets                   0                7                7
=============================  ===============  ===============  ===============

The margins removed the die-wide detours, but nets routed again inside the
core still come out far longer than before. ``net11972``, from a
``clkbuf_4`` at (598, 857) um to loads up to (977, 715) um, read 0.98 pF
against a limit of 0.5 pF; it was routed again only because one of its
loads was resized for its own output net. The incremental global route
ends congested (GRT-0115, allowed), and the nets that it routes through
the full regions detour. So the repair of one net spoils others, and the
worst slews (3.9 to 4.1 ns) and the setup miss sit on such nets, not on
the ones that were mended.

5 Sign-off
==========

The third try's database was streamed to GDS and signed off in full
(``signoff run signoff/risley_cpf_prod.toml -D flow=FOLDER -D base=FOLDER
-j 8 --record``, 30 minutes). The pending rows of the revision were written
while it ran, so the run ended::

    SIGNOFF FAIL risley_cpf_prod (not signed off): 24 passed; failed: routing,
    antenna, lvs, parasitics, slack, electrical; not applicable: rebuilt,
    levels, faults, record

Every failed check now has a row in ``signoff/pending``. Its figures are
given in the following table.

=====================================  ===========================================
Item                                   prod-01 sign-off
=====================================  ===========================================
setup, func and idle, ss               -1.366 ns, 26 of 16,898 endpoints, TNS
                                       -3.5 ns
hold, every mode (0.06 ns uncertainty) +0.028 ns at ff, +0.079 ns at tt
slew over 1.0 ns                       920 pins at ss, 351 at tt, 166 at ff;
                                       worst ``place11971/A`` 4.15 ns at ss
capacitance                            17 pins at ss, worst ``place11972/X``
                                       982 fF against 495 fF
antenna                                7 nets
routing                                ``clk_core_trunk17020`` open between its
                                       root buffer and its tap; 24 met4 spacing
                                       markers at the turned banks, as in the
                                       sample
LVS                                    the same trunk in two pieces
parasitics                             the same trunk partly annotated
frozen, equiv, rtl, goals              pass (443 cells moved of at most 1,566)
DRC, IR, grid, clocks, sdc, crossings  pass
cell area                              705,712 um2 (sample 697,961)
wire length                            4.08 m (sample 3.85 m)
=====================================  ===========================================

The clock trunk was opened by the detailed router, which rips up and
reroutes neighbours of the changed nets; the round has no check for it,
while the sample's ECO stage catches only the router's stop (DRT-0206).
The idle power check on the same database read 17.64% (8.299 of
47.038 mW), and the hand-off views were built with the production
constraints, seven of seven passing.

6 Open
======

The revision is not closed. A second round of the same script
(``make production-round2``) was not run, because its own reroutes would
meet the same congestion. The next attempts are, in order: buffer rather
than resize, since a resized cell's new pin shapes send its input nets to
the router too (705 resized cells gave most of the 2,235 nets); route the
changed nets globally without allowing congestion, catching the router's
stop; and mend the nets that still detour by buffering at their loads,
where the wire is.

The round must also check the clock nets for opens after its detailed
route and route them again, as the trunk's open shows. Not run here: the
second round, ``make signoff`` end to end, and a rebuild of the sample's
views after ``flow/views.tcl`` took the constraints as a setting (the
sample's default is unchanged).
