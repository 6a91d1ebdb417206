.. ---------------------------------------------------------------------------
.. cts-13.rst  Clock tree trials for idle power, judged at the tree stage
.. ---------------------------------------------------------------------------

=====================================================================
Trials cts-13: fewer gate clones and small balancing stages
=====================================================================

1 Cause
=======

Run power-01 found three quarters of the idle power in the clock network
in front of the clock gates, which runs in every cycle. Two parts of it
follow from choices of the tree scripts:

* the gate clones. ``flow/clock_gates.tcl`` clones each leaf gate until
  its registers fit boxes of 64 in 150 um, and each unit gate until its
  gates fit boxes of 8 in 200 um, which gives 752 gates. Each clone's
  CLK pin, and the leaves and nodes that reach it, toggle in idle.
* the class balancing stages. ``flow/clock_tree.tcl`` pads each class
  buffer towards its clock's latest driver with ``clkbuf_16`` stages in
  series. The 68 stages (the ``clkstage_*`` instances of run power-01's
  instance report) take 1.14 mW of the idle figure, though a stage only
  adds delay and drives one input.

2 Trials
========

``scripts/tree_trial.sh`` builds the tree of ``flow/cts.tcl`` (gates,
trunk, trees, balancing, repair) on the sample's placement
(``build/clean/place.odb``, run place-16) with one change to copies of
the two scripts, in its own folder, and judges the result with the clock
check, the floorplan check's tree stage, the power of the network in front
of the gates with clock activity alone (``scripts/tree_trial_power.tcl``),
and the idle and workload power of ``scripts/idle_power_breakdown.py
--placement``. That last one takes the activity that ``checks/idle_power``
simulated on the final netlist (run clean-03) and estimates the wires from
the placement; new buffers of a trial take the clocks' activity. On the
unchanged tree it read 17.91 %, against 17.86 % measured on the routed
database. Each trial ran at three threads, in about 20 minutes with the
others beside it.

=======  =============================================================
Trial    Change
=======  =============================================================
base     none (the tree of run cts-12 again)
a        clones to 128 registers in 250 um and 16 gates in 300 um
b        as a, with ``clkbuf_8`` leaves over gates in place of
         ``clkbuf_16``
c        ``clkbuf_4`` balancing stages in place of ``clkbuf_16``
d        a and c together
e        c, with only the leaf gates' clones coarser (128 in 250 um)
f        c, with only the unit gates' clones coarser (16 in 300 um)
=======  =============================================================

3 Results
=========

Timing is that of the tree stage's own report (setup at ss, hold at ff,
after repair), insertion and skew those of ``checks/clock_check.tcl`` at
ss, and the east section that of ``checks/floorplan_check.tcl``.

=====  ======  ========  ======  ======  =====  ========  =====  =====  =======
Trial  Clones  Front mW  Idle    Insert  Skew   Setup ns  Hold   Hold   East
                         ratio   ns      ns               ns     bufs   section
=====  ======  ========  ======  ======  =====  ========  =====  =====  =======
base   752     6.338     17.91%  4.380   0.493  +0.017    0.047  152    63.3%
a      427     5.485     16.25%  4.970   0.529  -0.074    0.050  246    64.0%
b      427     5.384     15.83%  5.321   0.709  -0.080    0.003  281    64.5%
c      752     5.548     16.19%  4.380   0.462  +0.017    0.048  141    63.2%
d      427     4.482     14.22%  5.001   0.531  -0.074    0.041  198    63.7%
e      488     5.208     15.79%  4.938   0.505  -0.048    0.023  217    63.3%
f      676     5.208     15.13%  5.069   0.697  -0.143    0.018  130    62.5%
=====  ======  ========  ======  ======  =====  ========  =====  =====  =======

"Front" is the network in front of the gates with clock activity alone,
"idle ratio" the estimate of ``idle_power_breakdown.py --placement``.
The limits are 3.5 ns of insertion, 0.7 ns of skew, 15 % idle and 62 % for
the section; trial b's skew of 0.709 ns fails the check.

The base trial gave the tree stage of run cts-12 exactly (cell area
663,281.1 um2, 152 hold buffers, setup +0.017 ns, hold +0.047 ns), so the
trial's copies of the scripts stand for the flow's.

The small stages of trial c cut 0.79 mW from the front at no cost: the
same insertion, less skew, the same setup, fewer hold buffers and slightly
less area. The stages' delay comes from the cell's own delay, since each
drives one input, so a small cell gives it as well. That alone brings the
estimate to 16.2 %.

Coarser clones cut the front further and also the gates' own pins, but
every form of it raised insertion by 0.56 to 0.69 ns (0.94 ns with trial
b's smaller leaves) and worsened setup
after the tree: a clone that drives 128 registers, or 16 gates, spreads its
gated clock over a wider box, so its branches are slower, and the
balancing pads every earlier sink up to them (3,948 pads in trial d
against 2,178). Coarser leaf gates alone (e) or unit gates alone (f) each
took about half of d's saving. Trial b's smaller leaves over gates cost
insertion and skew for 0.1 mW. Only trial d, both coarser levels with the
small stages, comes under 15 % in the estimate (14.22 %), at 5.0 ns of
insertion against 4.38 ns now; the insertion target of 3.5 ns is missed
by both.

Trial d was taken on through the flow's global-route stages
(``flow/grt.tcl`` and ``flow/grt_route.tcl`` at eight threads, with the
environment that ``scripts/tree_trial.sh`` sets and ``FLOW_OUT`` at the
trial's folder). Its fresh global route read better than the sample's
(``build/clean``, same scripts):

========================  ===========  ===========
Figure at global route    sample       trial d
========================  ===========  ===========
setup WNS / TNS, ss (ns)  -0.640 /     -0.193 /
                          -23.4        -2.6
hold WNS, ff (ns)         -0.012       -0.022
overflow                  0            0
antenna nets              17           11
========================  ===========  ===========

It was then routed in detail by ``flow/route.tcl`` at twelve threads, in
the trial's folder (3,473 s, against 4,038 s for the sample's route stage),
and measured with the project's own checks on the routed database. The
sample's figures are those of its route stage in ``build/clean`` and, for
the own checks, of its final database (run clean-03).

=================================  ===============  ===============
Figure                             sample           trial d
=================================  ===============  ===============
route stage: setup WNS / TNS, ss   -1.370 / -15.4   +0.139 / 0
route stage: hold WNS, ff          -0.059           -0.043
route stage: router markers        80               86
route stage: antenna nets          38               35
idle power / full load             17.86 %          **13.56 %**
                                   (8.284 of        (5.997 of
                                   46.381 mW)       44.230 mW)
clock in front of the gates, idle  6.324 mW         4.439 mW
clk_core insertion / skew, ss      4.407 / 0.484    5.032 / 0.544
clk_core skew, ff                  0.201            0.216
east section after routing         65.6 %           65.7 %
=================================  ===============  ===============

``checks/idle_power`` on the trial's routed database printed::

    idle power: idle     standard cells 5.997 mW (sequential 0.911, combinational 0.248, clock 4.839), ...
    idle power: workload standard cells 44.230 mW (sequential 10.127, combinational 17.182, clock 16.921), ...
    IDLE POWER PASS: 13.56% of the workload, limit 15%

.. figure:: cts-13.png

   Trial d after the route stage (``flow/image.py`` on its DEF)

The trial's route stage meets the idle target with 1.4 points to spare,
and its setup at the route stage is better than the sample's. Its
insertion is 0.6 ns longer, against a limit of 3.5 ns that both miss, and
the east section stays over 62 %.

The trial's route stage was then taken through the sample's ECO stages
with make's commands in the trial's folder at twelve threads (its
extractions, ``flow/eco.tcl`` twice, the third round of
``eco/production.tcl`` with the sample's settings, the metal patch, its
extractions and the GDS), and signed off there without ``--record``
(``signoff run signoff/risley_cpf.toml -D flow=build/trial/r_d -j 12``).

=====================  ================  ================
ECO round              sample (eco-01,   trial d
                       eco-02)
=====================  ================  ================
eco: setup / hold      -0.357 / +0.045   -0.212 / -0.120
eco2: setup / hold     +0.052 / +0.050   +0.051 / +0.050
eco3: setup / hold     +0.052 / +0.050   +0.010 / +0.050
eco3: slew / cap pins  0 / 0             2 / 1
=====================  ================  ================

The sign-off of the trial's final database failed on electrical rules
alone, on one driver that the third round left over its limits in every
mode::

    FAIL  electrical   22 of 28 items passed, 233 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst _093338_/Y 1.589 ns (at most 1.485), place11901/A 1.59 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst _093338_/Y 94.26 fF (at most 86.99)

Every other check passed except ``record``, which compares the figures
with those recorded for the sample and found the sign-off's power estimate
2.2 mW lower (98.962 mW against 101.15 mW, within 2.02 allowed); that is
the trial's change, not a fault::

    figures: ... cell_area_um2=6.9428e+05 wire_length_um=3.7929e+06 power_mw=98.962 ... setup_slack_ns=0.009908 hold_slack_ns=0.050495 ...
    SIGNOFF FAIL risley_cpf (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Setup is met at +0.010 ns and hold at +0.050 ns in every mode and corner,
and routing, antennas, DRC and LVS are clean; the cell area is 3,800 um2
under the sample's and the wire 62 mm shorter.

``checks/idle_power`` on the trial's final database read 13.88 %
(6.143 of 44.269 mW), IDLE POWER PASS. A further closing round for
``_093338_``, as the production revision's rounds 4 to 7 do for such
drivers, was not run.

4 Proposal
==========

Trial d is the form that the next tree should take: the clone boxes of
128 registers in 250 um and 16 gates in 300 um, and ``clkbuf_4``
balancing stages. It has not been adopted in ``flow/``. The change alters
the tree stage's inputs, so make would build the sample again from the
tree on, and its ECO rounds, patch and sign-off would have to be run and
passed, and the production revision built again on the new sample, before
the committed flow again gives signed-off databases. That is about seven
hours of flow, more than this run had.

5 What was not done
===================

- Only trial d was routed and signed off, in a folder of its own; its
  one driver over the limits was not mended. The other trials' idle ratios
  are estimates (placement wires, the final netlist's activity on a
  netlist with other clock buffers).
- Why coarser clones lengthen the latest branch was not traced beyond the
  balancing counts.
- A new tree would have to be built through the whole flow, and the
  production revision, whose clock trees are frozen to the sample's, built
  again on it. Neither was started.
