.. ---------------------------------------------------------------------------
.. clean-04.rst  Sample rebuilt with the coarser clock gate clones
.. ---------------------------------------------------------------------------

==========================================================
Run clean-04: sample rebuilt with the coarser gate clones
==========================================================

1 Cause
=======

The sample's idle power read 17.86 % of full load against the project's
own target of 15 %, and three quarters of it was the clock network in front
of the 752 clock gate clones (run power-01). Trial cts-13 d (clones to 128
registers in 250 um and 16 gates in 300 um, ``clkbuf_4`` class balancing
stages) read 13.88 % once taken through the ECO rounds in a folder of its
own. The flow now builds that tree (``flow/clock_gates.tcl``,
``flow/clock_tree.tcl``).

The trial's ECO rounds also showed a broken clock trunk. After each ECO
round's detailed route the annotation report named
``clk_core_trunk17020`` as partly annotated. The wire is really open: in
the trial's first round 532 um of the trunk's met2, from the root buffer
at the south pin up to the centre, was missing, and the routed wire held
only a path of one point there. The detailed router rips up and routes
again nets beside the changed ones, dont_touch clock nets included, and
wrote this one back broken. The production rounds found such opens and
routed the net again; the sample's two rounds (``flow/eco.tcl``) had no
such step, so both timed the round against a trunk whose tap output
arrived 0.23 ns early (0.964 ns against 1.197 ns), and the production
revision started from a broken trunk. The third round found and mended
it, so the signed-off databases were whole.

2 Fix
=====

- ``flow/eco.tcl`` now checks the annotation after its extraction
  (``open_nets``, moved with ``find_iterm`` from the production script to
  ``flow/rc.tcl``), and an open net loses its wires, is routed again
  globally and in detail, and the round is extracted again.
- Its first run routed the trunk globally with the layers derated and the
  die margins open: 25 minutes of overflow iterations and a guide of
  4,595 um for 777 um (``GRT-0018``). The run was stopped before the
  detailed route, the partial outputs removed, and the global route of the
  open nets now runs at full layer capacity with the margins blocked, as
  in the production rounds (``Total wirelength: 807 um``, 3 s).

3 Run
=====

Synthesis, floorplan, power grid and placement were taken from run
clean-03's build folder, whose stage hashes equal those of today's files,
and make built the rest in ``build/coarse`` at twelve threads
(``make eco2``, then ``make -j2 final production FLOW_BUILD=build/coarse
THREADS=12 PRODUCTION_THREADS=12``). The tree, global route and route
stages gave exactly the trial's figures. The own checks and sign-off were
run by hand on the final database (the commands of ``make signoff``), the
sign-off with ``--record``.

==========  =======  ================================================
Stage       Time     Result
==========  =======  ================================================
cts         434 s    setup -0.074 ns, hold +0.041 ns, 198 hold buffers
grt         872 s    setup -0.193 ns, TNS -2.6 ns, overflow 0
route       4,195 s  setup +0.139 ns, hold -0.043 ns, 86 markers
eco         1,968 s  setup -0.212 ns, hold -0.120 ns; trunk open, routed
                     again (0 open nets after)
eco2        1,889 s  setup +0.051 ns, hold +0.050 ns; trunk open, routed
                     again (0 open nets after)
eco3        1,699 s  setup +0.009 ns, hold +0.050 ns, 0 slew and 0
                     capacitance pins over, no open net
==========  =======  ================================================

The first round's figures equal the trial's, in which the trunk was left
open: the break moves the whole core tree alike, so register-to-register
paths did not see it.

4 Results
=========

The sign-off line::

    figures: ... cell_area_um2=6.9428e+05 wire_length_um=3.7925e+06 power_mw=98.961 ... setup_slack_ns=0.008702 hold_slack_ns=0.050495 ...
    SIGNOFF PASS risley_cpf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the final database, against run clean-03's:

===============================  ============  ============  =======  ======
Check                            clean-03      clean-04      Limit    Result
===============================  ============  ============  =======  ======
idle power / full load           17.86 %       13.88 %       15 %     pass
idle / workload, standard cells  8.284 /       6.143 /       --       --
                                 46.381 mW     44.268 mW
clk_core insertion at ss         4.407 ns      5.032 ns      3.5 ns   miss
clk_core skew at ss / ff         0.484 /       0.544 /       0.7 ns   pass
                                 0.201 ns      0.216 ns
clock gates, flops behind them   752, 96.6 %   427, 96.6 %   90 %     pass
scan shift, nine chains          pass          pass          --       pass
hold buffers                     0.28 %        0.39 % (261)  8 %      pass
east section after the tree      63.3 %        63.7 %        62 %     miss
east section after routing       65.6 %        66.0 %        62 %     miss
setup at sign-off                +0.053 ns     +0.009 ns     met      pass
===============================  ============  ============  =======  ======

``make views FLOW_BUILD=build/coarse`` then built the hand-off views
of the final database, and ``checks/views_check`` passed all seven (212
port bits).

The idle target is met on the sample. The insertion delay is 0.63 ns
longer, because a larger box has longer leaf nets, and the east section
gains 0.4 points.

5 Not done
==========

- The production revision starts from the sample's second round and
  must be built again on it. Make built rounds 1 (4,359 s, setup -4.024
  ns, 304 slew pins over; the worst path runs through an ``xor2_1`` whose
  net to a new slew buffer reads 0.21 pF) and 2 (2,640 s, setup -0.956
  ns, TNS -2.6 ns, hold +0.030 ns, 310 slew and 2 capacitance pins over),
  against -0.250 and -0.679 ns in those rounds on the previous tree (run
  clean-02). It was stopped at the start of round 3, whose partial
  outputs were removed; rounds 3 to 7 remain. Until they have, the production
  revision's sign-off and idle figures are those of run clean-03, on the
  previous tree, which the committed flow no longer builds.
- Setup at sign-off is +0.009 ns, against +0.053 ns before.
- The trunk is still broken by every round's detailed route and mended
  by routing it again, which moves its arrival by a few tens of
  picoseconds. Extending the one-point path along its layer to the rest of
  the net restored the start's arrival within 1 ps on copies of two
  production rounds, but no route was run on such a database, and it is
  not in the flow.
- The production script frees every net under a non-default rule when the
  router stops on DRT-0206, also where the named net is another (round 3
  of run clean-02, ``_000164_``); the open check then mends the named one.
- ``make signoff`` was not run as one command for this run.
