.. ---------------------------------------------------------------------------
.. index.rst  Table of implementation runs
.. ---------------------------------------------------------------------------

=================
Risley-CPF runs
=================

Each run that decided something has a record beside this file. The runs are
given in the following table. Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, in the flow's constraints, with ideal clocks before
the clock tree. The route-02 row and the route-04 sign-off row give the
sign-off's own figures (setup in ``func`` at ss, hold at ss for route-02 and
at ff for route-04, cell area without fill and decap). The first cts-05
global-route row gives the figures after setup repair in one session, and
the later global-route rows those of the split stage's fresh route. The
ECO rows give each round's figures in ``func`` with the kit's maximum and
minimum RC extraction and the router's own marker count, and the later
sign-off rows the sign-off's setup in ``func`` at ss, its worst hold and its
routing markers. The prod-01 to prod-03 rows time hold with the production
revision's 0.06 ns uncertainty, and the prod-02 ECO rows give the global
route's overflow of the changed nets and the distinct router markers (its
report repeats them once for each detailed route of the session). The
patch rows give the router's markers on the strips along the turned banks
after the patch (24 before). The prod-04 row gives the first round's setup
on its detailed route, ahead of its diode rounds, with the maximum RC
extraction, and the router's markers there. A dash marks a figure that the stage does not produce.

===============  ========  =========  =========  ==========  =========  ========  ======  ==============
Run              RTL       Stage      WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC     Cell area um2
===============  ========  =========  =========  ==========  =========  ========  ======  ==============
synth-01         47d1d71   synthesis  --         --          --         --        --      446,167
place-01         47d1d71   placement  -7.625     -3,157      +0.012     --        --      476,170
place-02         d75cd0b   placement  -4.089     -1,054      +0.013     --        --      --
place-03         56ac835   placement  -2.777     -949        +0.012     --        --      496,853
place-04         56ac835   placement  -1.958     -354        +0.012     --        --      506,134
cts-01           47d1d71   glob. rte  -7.64      --          +0.037     3,473     --      601,248
place-05         2abd398   placement  -1.163     -167        +0.012     --        --      --
place-06         8b5d6d4   placement  -1.252     -246        +0.012     --        --      --
cts-03           8b5d6d4   glob. rte  -1.496     -402        +0.038     5,474     --      654,579
place-07         8b5d6d4   glob. rte  -0.732     -108        +0.046     3,492     --      --
place-08         c6f2729   placement  -0.727     -57         +0.012     --        --      --
cts-04           331b917   glob. rte  -3.574     -1,524      -0.110     0         --      658,525
route-01         14a8f2f   det. rte   --         --          --         0         50,827  --
route-02         abe9595   det. rte   -7.114     -2,822      -1.086     0         1,119   683,440
place-09         7694461   placement  -0.628     -33         +0.012     --        --      --
cts-05           7694461   tree       -0.704     -68         +0.039     --        --      644,865
cts-05           7694461   glob. rte  -1.825     -866        -0.871     6         --      --
cts-05           6dee2d4   glob. rte  -2.337     -1,095      -0.632     0         --      --
route-03         6dee2d4   det. rte   --         --          --         0         462     --
place-11         66179be   placement  -0.071     -1.0        +0.012     --        --      --
cts-06           66179be   tree       -0.288     -11         +0.047     --        --      645,418
cts-06           66179be   glob. rte  -2.160     -711        -0.005     0         --      --
cts-07           99cd41a   tree       -0.485     -40         +0.047     --        --      639,510
cts-07           99cd41a   glob. rte  -2.480     -551        -0.039     0         --      --
route-04         b65a1ab   det. rte   -1.437     -314        -0.031     0         490     --
route-04         b65a1ab   sign-off   -1.668     -432        -0.015     0         490     697,554
place-10         ff207dd   placement  -0.103     -0.7        +0.012     --        --      --
place-12         e042c7a   placement  -0.084     -0.7        +0.012     --        --      --
cts-08           e042c7a   tree       -0.428     -60         +0.047     --        --      635,292
cts-08           e042c7a   glob. rte  -2.186     -890        -0.002     0         --      --
route-05         e042c7a   det. rte   -2.150     -443        +0.006     0         340     --
route-05         e042c7a   sign-off   -2.375     -591        +0.002     0         146     686,045
place-13         86819d4   placement  -1.813     -415        +0.013     --        --      --
cts-09           86819d4   tree       -1.690     -550        +0.049     --        --      656,732
cts-09           86819d4   glob. rte  -2.426     -737        -0.066     0         --      --
place-14         b004ac1   placement  -1.486     -371        +0.013     --        --      --
cts-10           b004ac1   tree       -1.803     -462        +0.049     --        --      655,653
cts-10           b004ac1   glob. rte  -2.272     -762        -0.027     0         --      --
place-15         7ba2c7c   placement  -1.125     -243        +0.013     --        --      --
cts-11           7ba2c7c   tree       -1.657     -434        +0.033     --        --      668,128
place-16         e5b4941   placement  +0.004     0           +0.014     --        --      --
cts-12           e5b4941   tree       +0.017     0           +0.047     --        --      663,281
cts-12           e5b4941   glob. rte  -0.640     -23         -0.012     0         --      --
route-06         e5b4941   det. rte   -1.370     -15         -0.059     0         80      --
route-06         e5b4941   sign-off   -0.519     -4.1        -0.047     0         46      695,870
eco-01 (eco)     e5b4941   ECO        -0.357     -3.1        +0.045     0         54      --
eco-01 (eco2)    e5b4941   ECO        +0.052     0           +0.050     0         78      --
eco-01           e5b4941   sign-off   +0.053     0           +0.050     0         24      697,961
prod-01 (1st)    e5b4941   ECO        -3.624     -82.7       +0.021     --        48      --
prod-01 (3rd)    e5b4941   ECO        -1.347     -3.1        +0.028     --        49      --
prod-01          e5b4941   sign-off   -1.366     -3.5        +0.028     --        24      705,712
prod-02 (1st)    e5b4941   ECO        -0.086     -0.1        +0.028     23        24      --
prod-02 (2nd)    e5b4941   ECO        -0.003     0           +0.030     29        24      --
prod-02 (3rd)    e5b4941   ECO        +0.073     0           +0.030     4         24      --
prod-02          e5b4941   sign-off   +0.072     0           +0.030     --        24      712,300
patch-01         e5b4941   patch      --         --          --         --        0       --
patch-01         e5b4941   sign-off   +0.053     0           +0.050     --        0       697,961
prod-03 (4th)    e5b4941   ECO        +0.073     0           +0.030     --        24      --
prod-03 (5th)    e5b4941   ECO        +0.073     0           +0.031     --        24      --
prod-03 (6th)    e5b4941   ECO        +0.073     0           +0.031     --        24      --
prod-03 (7th)    e5b4941   ECO        +0.073     0           +0.031     --        24      --
prod-03          e5b4941   patch      --         --          --         --        0       --
prod-03          e5b4941   sign-off   +0.072     0           +0.031     --        0       712,585
eco-02 (eco3)    e5b4941   ECO        +0.052     0           +0.050     --        24      --
eco-02           e5b4941   patch      --         --          --         --        0       --
eco-02           e5b4941   sign-off   +0.053     0           +0.050     --        0       698,098
clean-01         e5b4941   sign-off   +0.053     0           +0.050     --        0       698,098
clean-02 (1st)   e5b4941   ECO        -0.250     -0.8        +0.026     --        24      --
clean-02 (2nd)   e5b4941   ECO        -0.679     -1.0        +0.028     --        24      --
clean-02 (3rd)   e5b4941   ECO        +0.066     0           +0.030     --        60      --
clean-02 (4th)   e5b4941   ECO        +0.066     0           +0.030     --        24      --
clean-02 (5th)   e5b4941   ECO        +0.066     0           +0.030     --        25      --
clean-02 (6th)   e5b4941   ECO        +0.075     0           +0.030     --        24      --
clean-02 (7th)   e5b4941   ECO        +0.075     0           +0.030     --        24      --
clean-02         e5b4941   sign-off   +0.075     0           +0.030     --        0       712,557
cts-13 base      e5b4941   tree       +0.017     0           +0.047     --        --      663,281
cts-13 d         e5b4941   tree       -0.074     -0.1        +0.041     --        --      663,120
cts-13 d         e5b4941   glob. rte  -0.193     -2.6        -0.022     0         --      --
cts-13 d         e5b4941   det. rte   +0.139     0           -0.043     --        86      --
cts-13 d         e5b4941   sign-off   +0.010     0           +0.050     --        0       694,280
clean-03 (7th)   e5b4941   ECO        +0.075     0           +0.030     --        24      --
clean-03         e5b4941   sign-off   +0.053     0           +0.050     --        0       698,098
clean-03         e5b4941   sign-off   +0.075     0           +0.030     --        0       712,557
clean-04         e5b4941   det. rte   +0.139     0           -0.043     --        86      --
clean-04 (3rd)   e5b4941   ECO        +0.009     0           +0.050     --        42      --
clean-04         e5b4941   sign-off   +0.009     0           +0.050     --        0       694,277
clean-05         0c76a10   placement  +0.017     0           +0.014     --        --      --
clean-05         0c76a10   glob. rte  -1.191     -45.4       -0.051     0         --      --
clean-05         0c76a10   det. rte   -0.722     -7.4        -0.040     --        104     --
clean-05 (1st)   0c76a10   ECO        -2.068     -126.6      +0.050     --        217     --
clean-05 (2nd)   0c76a10   ECO        +0.023     0           +0.050     --        63      --
clean-05 (3rd)   0c76a10   ECO        +0.053     0           +0.050     --        123     --
clean-05         0c76a10   sign-off   +0.054     0           +0.050     --        0       721,990
clean-06         0c76a10   det. rte   -0.722     -7.4        -0.040     --        104     --
clean-06 (1st)   0c76a10   ECO        -2.068     -126.6      +0.050     --        217     --
clean-06 (2nd)   0c76a10   ECO        +0.023     0           +0.050     --        63      --
clean-06 (3rd)   0c76a10   ECO        +0.054     0           +0.050     --        123     --
clean-06 (4th)   0c76a10   ECO        +0.054     0           +0.050     --        123     --
clean-06         0c76a10   sign-off   +0.055     0           +0.050     --        0       722,811
prod-04 (1st)    0c76a10   det. rte   -0.075     -0.1        --         --        440     --
clean-07         0c76a10   tree       -0.084     -0.2        +0.040     --        --      664,646
clean-07         0c76a10   glob. rte  -0.505     -5.8        -0.085     0         --      --
clean-07         0c76a10   det. rte   -0.119     -0.2        -0.045     --        127     --
clean-07 (1st)   0c76a10   ECO        -0.028     -0.0        +0.052     --        97      --
===============  ========  =========  =========  ==========  =========  ========  ======  ==============

The records are:

* ``synth-01.rst``: first full-size synthesis, cell count per unit and the
  choice of ``LANES``.
* ``place-01.rst``: first placement, the grouping of the failing paths and
  the fixes that followed.
* ``place-02.rst``: placement after the lane issue registers, and the
  bank-to-lane paths that remain.
* ``place-03.rst``: placement after the time update moved a cycle earlier;
  the lanes' own first stage is left.
* ``place-04.rst``: setup repair added to the place stage.
* ``cts-01.rst``: first clock tree, hold repair and global route on the
  placement of run place-01; insertion delay, skew and overflow all miss.
* ``place-05.rst``: placements after the second round of RTL path fixes,
  and the density trial.
* ``cts-02.rst``: gate cloning and the project's own clock trees (trials
  cts-02a to cts-02c and run cts-03).
* ``place-07.rst``: the outer gaps blocked as routing channels (trial
  place-07) and the floorplan grown to hold 45% (run place-08).
* ``cts-04.rst``: tree and global route on the grown floorplan; no overflow,
  setup at global route far off.
* ``route-01.rst``: first detailed route, stopped unconverged with met1
  shorts, and a repair trial at global route.
* ``route-02.rst``: detailed route at the new derating, its residual
  markers at the turned banks, and the first sign-off of a routed layout.
* ``place-09.rst``: sizing after legalisation.
* ``cts-05.rst``: the pad target at the 95th percentile, and repair at
  global route with the hold repair that broke it.
* ``route-03.rst``: the split global route and a detailed route whose
  markers all lie at the turned banks, stopped in the antenna rounds.
* ``route-04.rst``: the netlist of commit 66179be placed (place-11), treed
  (cts-06) and routed; the turned banks keep their markers, and an antenna
  round taken back.
* ``cts-07.rst``: the tree with fewer clones, sector arms and SRAM leaves
  at their pins, against cts-06 on the place-11 placement.
* ``route-05.rst``: the turned banks moved onto the met4 tracks, the tree
  of cts-07 routed (runs place-12, cts-08), the route stage signed off, and
  the ECO stage on it.
* ``place-13.rst``: a signal wire model fitted to route-05's extraction
  (runs place-13 and cts-09, stopped after global routing), the removal of
  single-load buffers from the violating paths (runs place-14 and cts-10),
  the placer's own buffers reverted (trial place-15, overflowed), and the
  lanes' first stage found too long for the clock.
* ``patch-01.rst``: the metal patch at the turned banks' met4 pin stubs,
  which cleared the sample's 24 routing markers, and the patched sample
  signed off with only the SRAM output's capacitance open.
* ``eco-02.rst``: the sample's third ECO round, which buffers the SRAM
  outputs at their capacitance limit, then the metal patch; signed off
  with SIGNOFF PASS.
* ``clean-01.rst``: ``make signoff`` from an empty build folder; the
  sample's databases identical to the signed-off ones and signed off again
  with SIGNOFF PASS; the production rounds differ from round 1 on.
* ``clean-02.rst``: the production ECO mended (antenna repair on clock
  nets, FIRM cells, fill after an open net); production rounds 1 to 6 of
  ``make`` equal to those by hand, and the rebuilt production revision
  signed off with SIGNOFF PASS.
* ``clean-03.rst``: ``make signoff`` resumed and run to its end (round 7,
  patch, GDS, own checks, both sign-offs with SIGNOFF PASS), the open trunk
  traced to its diode of round 2, and a release run of the sample that
  fails on mutants alone.
* ``power-01.rst``: the idle power by class; three quarters of it in the
  clock network in front of the gates.
* ``cts-13.rst``: tree trials for idle power on the sample's placement
  (coarser gate clones, small balancing stages), judged at the tree stage;
  trial d estimated at 14.2 % idle and 5.0 ns of insertion, routed, taken
  through the sample's ECO rounds (13.88 % idle) and signed off with one
  driver over its limits.
* ``formal-01.rst``: proofs that the surviving mutants 4 and 22 change no
  output (``make proofs``), each seen to fail with a wrongly loaded copy;
  mutant 1 undecided.
* ``formal-02.rst``: mutant 1 proved by k-induction with the ingest kept
  and the scheduler's invariants asserted beside the property.
* ``clean-04.rst``: the sample rebuilt by make with the coarser gate
  clones of trial cts-13 d and the sample ECO rounds' open nets routed
  again; SIGNOFF PASS, idle power 13.88 %; production rounds started.
* ``clean-05.rst``: the sample rebuilt by make from an empty folder on the
  mended RTL (FIFO reset handshake, sideband beat at a core reset), with
  115 um gaps (aspect 1.40) and the SRAM's address and mask pins buffered;
  to GDS; SIGNOFF FAIL (one SRAM data pin at 1.579 ns, a crossing
  entry's name), setup +0.054 ns, idle power 14.11 %.
* ``clean-06.rst``: the sample rebuilt by make from an empty folder with
  the closing rounds' SRAM pin buffers and a fourth ECO round; every stage
  through the second ECO round equal to clean-05's; to GDS; SIGNOFF PASS
  (29 passed), with the clock insertion, the east band section and the
  SRAM pin bounds missed by the own checks.
* ``prod-04.rst``: the production revision on clean-06: the global route
  of changed nets held to the router's first pass (first round -0.075 ns
  after its route, from -1.674), and the eight clock gates whose nets the
  revision may not mend; a trial of the clock stage with buffered gates.
* ``clean-07.rst``: the sample laid out again from the clock stage with
  buffered gates; in progress.
* ``formal-03.rst``: the wrong copy of mutant 4, on which PDR did not end
  in a CI run, found by a bounded search in frame 59.
* ``prod-03.rst``: the production revision's closing rounds 4 to 7 on
  prod-02's third round (weak drivers resized, the size-0 fix, late loads
  and SRAM outputs buffered) and the metal patch; signed off with SIGNOFF
  PASS.
* ``prod-02.rst``: the production ECO with its changed nets freed before a
  plain global route, in three rounds; setup, hold, antennas and LVS pass.
* ``prod-01.rst``: the production revision's ECO on eco-01's final
  database, ``repair_design``'s buffers without wire, the die margin's
  detour, and the first round signed off with its misses.
* ``eco-01.rst``: route-06 signed off, the ECO stage's extraction with the
  kit's corner rules, port and antenna buffers, two ECO rounds, and the
  final database signed off with setup, hold, antennas, DRC and LVS clean.
* ``bench-03.rst``: the mutants of e5b4941 and survivor 34 shown to change
  no result over every mantissa.
* ``place-16.rst``: the MAC lane cut into three stages with the gain
  schedule a cycle earlier (runs place-16 and cts-12), and the fresh global
  route as a stage of its own.
* ``place-10.rst``: banks moved onto the met3 tracks, and a placement
  density of 0.55 that meets the placed setup target.
* ``bench-02.rst``: the surviving mutants analysed, and the cancellation
  run that catches the lane's mutant 18.
* ``floorplan_check.rst``: the floorplan check on the first placement, and
  its failure on a moved macro.
* ``bench-01.rst``: testbench, coverage and mutant runs, and the survivors.
* ``checks-01.rst``: the scan shift simulation through all nine chains and
  the count of flops behind clock gates (96.4%) on the first placement.
