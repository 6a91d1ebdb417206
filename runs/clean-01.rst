.. ---------------------------------------------------------------------------
.. clean-01.rst  make signoff from an empty build folder
.. ---------------------------------------------------------------------------

=========================================================
Run clean-01: ``make signoff`` from an empty build folder
=========================================================

1 Run
=====

``make signoff`` was started on commit f003f0c (the flow of c46510d, less a
repeated picture command in ``eco/production.mk``) in an empty build
folder, with one thread count for every stage::

    make signoff FLOW_BUILD=build/clean THREADS=12 PRODUCTION_THREADS=12

The target builds the sample from synthesis to GDS, then the production
revision, then runs the project's own checks and both sign-offs with
``--record``. Stages are redone only when their inputs' content changes,
so a later ``make`` with the same command goes on from the last finished
stage.

2 The sample: the same databases as the signed-off ones
=======================================================

Every stage of the sample ran without a stop. The following table gives
each stage's time and compares its result with that of the build folder
from which the signed-off databases came (run eco-02; its stages had been
made stage by stage, the route at eleven threads, the ECO rounds at twelve,
the third round at seven and the patch at four). DEF and SPEF files were
compared without their date lines (``md5sum``), and the GDS files by
KLayout's ``LayoutDiff``, since the GDS header holds the time of writing.

================  ========  ==============================================
Stage             Time (s)  Result against the signed-off build
================  ========  ==============================================
synth             90        netlist identical
floorplan, pdn    14        --
place             1,357     DEF identical
cts               339       DEF identical
grt, grt_route    906       DEF identical
route             4,038     DEF identical
route extraction  73        --
eco               1,409     DEF identical
eco2              1,175     DEF identical, extraction identical
eco3              1,328     DEF identical
patch             155       DEF identical (four sessions)
final             --        DEF, both extractions identical
gds               9         geometry and 334 cells identical
================  ========  ==============================================

The detailed router and the repair gave the same result at twelve threads as
at eleven and seven. The sample's final database from ``make`` is thus the
one that run eco-02 signed off. It was signed off again in this folder, by
hand with the command of ``make signoff`` at three threads while the
production rounds ran (``signoff run signoff/risley_cpf.toml -D
flow=build/clean -j 3 --out build/signoff/clean_sample --record``)::

    figures: ... setup_slack_ns=0.052832 hold_slack_ns=0.050166 ...
    SIGNOFF PASS risley_cpf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of run eco-02.

3 The production revision
=========================

The production rounds started at the end of the sample's GDS, from the
sample's second round, which is the same database as before. They do not
repeat the signed-off rounds: rounds 1 to 3 of run prod-02 ran before the
fix of the size search (run prod-03), which now applies from round 1, so
that size-0 drivers are resized there rather than replaced by themselves.
The script's own lines after round 1:

==============================  ===================  ===================
Figure                          prod-02, round 1     clean-01, round 1
==============================  ===================  ===================
cells added / resized / moved   695 / 298 / 182      695 / 303 / 185
nets routed again               2,115                2,135
antenna nets, diode rounds      56, 5, 2             58, 7, 2
setup WNS / TNS at ss           -0.086 / -0.1 ns     -0.250 / -0.8 ns
hold WNS at ff                  0.028 ns             0.026 ns
slew / capacitance pins         111 / 4              134 / 7
round time                      3,714 s              3,615 s
==============================  ===================  ===================

In round 2 the global router's antenna repair put a diode on the clock
trunk net ``clk_core_trunk17020``, which is ``dont_touch``; OpenDB refused
the connection::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_core_trunk17020
    production: diode round 1 taken back (ODB-0373), 2 diodes removed
    production: 1 open nets after the route: clk_core_trunk17020
    production: 0 open nets after routing them again:
    production: after        setup WNS -0.679 ns, TNS -1.0 ns at ss; hold WNS 0.028 ns at ff; 61 slew and 6 capacitance violations

The script took the diode round back and went on without diodes, and the
trunk, which the router had left open between its root buffer and its tap,
was routed again as the script routes any open net. Setup fell to
-0.679 ns at ss (prod-02's round 2: -0.003 ns, no open net, three diode
rounds). This was first put down to the new trunk route. Run clean-02
showed it to be wrong: its round 2 gave -0.679 ns with the diode in place
and no open net, on a path through a ``nand3_1`` that drives a long net
(1.81 ns of slew), which round 3 resizes. The script does not
keep clock nets out of the antenna repair, and does not stop when a
clock net is found open; both are open items.

==============================  ===================  ===================
Figure                          prod-02, round 2     clean-01, round 2
==============================  ===================  ===================
cells added / resized / moved   98 / 22 / 17         99 / 21 / 16
diode rounds                    3                    1, taken back
open nets after the route       0                    1 (the clock trunk)
setup WNS / TNS at ss           -0.003 / -0.0 ns     -0.679 / -1.0 ns
hold WNS at ff                  0.030 ns             0.028 ns
slew / capacitance pins         51 / 1               61 / 6
round time                      3,928 s (6 threads)  1,733 s
==============================  ===================  ===================

Round 3 stopped in legalization, and with it ``make signoff``::

    [WARNING DPL-0005] Overlap check failed (11).
     production_slew_buffer_1_321216 (sky130_fd_sc_hd__buf_16) overlaps TAP_TAPCELL_ROW_296_8316 (sky130_fd_sc_hd__tapvpwrvgnd_1)
     ...
    [ERROR DPL-0033] detailed placement checks failed.
    Error: production.tcl, 504 DPL-0033
    flow: production_round3 failed, see build/clean/production_round3.log

The round's repairs had left setup at +0.063 ns, hold at +0.030 ns and 16
slew and 5 capacitance pins ahead of placement. ``detailed_placement
-max_displacement {100 100}``, with every unchanged cell locked, could not
place 11 cells, among them a new ``buf_16`` beside a tap cell and a
``conb_1`` with its padding, and the script's own ``check_placement``
stopped the round. Rounds 4 to 7, the patch, the own checks and both
sign-offs of ``make signoff`` were therefore not reached.

Round 1 took 3,615 s and round 2 1,733 s.

4 Open items
============

- ``make signoff`` stopped at production round 3 (DPL-0033) and has not
  reached its end; the production revision rebuilt by ``make`` is not
  signed off.
- ``eco/production.tcl`` lets the global router's antenna repair reach a
  ``dont_touch`` clock net, and goes on when a clock net is found open and
  routes it again (round 2).
- Its legalization has no way out when locked neighbours leave no room
  within 100 um (round 3).
- A change of the script changes every round's hash, so the production
  rounds then run again from round 1; the sample's stages are kept.
