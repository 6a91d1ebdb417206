.. ---------------------------------------------------------------------------
.. physical.rst  Floorplan, power, clocks and constraints
.. ---------------------------------------------------------------------------

=======================================
Risley-CPF physical design and timing
=======================================

Risley-CPF is built flat in sky130hd with eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros. The banks stand in two rows along the north and south core edges, and
the logic fills the band between them. The flow is the team's own Yosys and
OpenROAD scripts in ``flow/``, one script per stage, driven by ``make``.

1 Floorplan
===========

1.1 Outline
-----------

The core width is fixed by the bank rows: two turned banks (397.5 um wide
once turned), two upright banks (479.78 um), three 115 um gaps and two 15 um
tie strips give 2,129.80 um on the 0.46 um site grid. The height follows from
the measured standard-cell area A, taken after scan flop replacement and
before any repair, so that utilization over the usable area is 45%.

Usable area is the core less the banks with their 10 um halos, the tie strips,
the write channels and the routing channels of the three gaps. The outer gaps
were first left to the turned banks' interface registers, but the placer then
filled them with other logic, and global routing overflowed at their mouths
(run cts-03), so they are soft-blocked like the centre gap and count as
unusable. These keep-outs take X = 1,001,439 um2 in each row, independent of
the band height, so the core height is

   H = (A / 0.45 + 2 X) / 2,129.80 um

rounded up to the 2.72 um row pitch. The die adds about 10 um on each side
(10.12 um and 10.88 um on the site and row grids). The outline must have an
aspect of about 1.4, and the gaps are sized for it, since the rows fix the
width. At 115 um the netlist's area gives 1.40 at 45% utilization. The
floorplan stage prints a warning when the core's aspect
leaves 1.3 to 1.5, and the floorplan check judges the die's. The following
table gives the outline over a range of A.

=============  ===========  ========  ===========
A (mm2)        H (um)       Aspect    Band (um)
=============  ===========  ========  ===========
0.50           1,463        1.46      454
0.55           1,515        1.41      505
0.60           1,567        1.36      557
=============  ===========  ========  ===========

The netlist of runs clean-05 and clean-06 measures A = 551,548 um2 with its scan flops.
The core is then 2,129.80 um by 1,517.76 um (aspect 1.403, band 508.2 um)
and the die 2,150.04 um by 1,539.52 um (aspect 1.397).

1.2 Banks
---------

Banks are found by master name and by the ``u_bank_*`` wrapper name, and
placed FIRM. The upright covariance banks face port 1 (read data) to the band
and stand 30 um off the core edge, which leaves a write channel to their
port 0 pins. The turned banks face port 0 data to the centre and its control
pins to the band, so their port 1 ties face the two outer core edges, which
they clear by 15 um. Each bank is then moved by less than one met3 pitch
(0.07 um upright, 0.11 um turned) so that its pin stubs that lie along met3,
the met4 pins of a turned bank, stand on the met3 tracks. Off the tracks, a
via on such a stub comes too close to the wire on the next track. Each
turned bank is also moved in x, by less than one met4 pitch (0.24 um), so
that a met4 track crosses the stubs of its port 0 edge 0.12 um inside the
macro's edge. The router reaches such a stub only by a via from a met3 wire
on its centre line, and the macro's met3 ring, 0.62 to 0.76 um inside the
edge, leaves room for that via's met3 pad only within about 0.16 um of the
edge; with the track 0.80 um inside, route-04 kept 380 markers there, and
route-05 kept 36. The positions are given in the following table.

=========  ==========  ==================  ==========================
Bank       Row         Position            Orientation
=========  ==========  ==================  ==========================
config     north       west end            R90
cov0       north       centre left         MX
cov1       north       centre right        MX
est0       north       east end            MXR90
state      south       west end            MYR90
cov2       south       centre left         R0
cov3       south       centre right        R0
est1       south       east end            R270
=========  ==========  ==================  ==========================

1.3 Keep-outs
-------------

Each bank has a 10 um halo. Hard placement blockages cover the tie strips and
the write channels, and their rows are removed, so no tap lands there. The
centre gap carries a soft blockage, which admits buffers only. Rows shorter
than 14 um are removed because they would get no tap. Taps
(``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um in every row.

1.4 Pins
--------

Pins sit on met3 on the west and east edges and on met2 on the south edge,
at least 1.36 um apart, each wholly inside the die. Their places are given
in the following table.

=========  ============================================  ===============================
Edge       Ports                                         Region
=========  ============================================  ===============================
west       ``cor_*``, ``side_*``                         within the band
east       ``nav_*``                                     within the band
south      ``clk_core``, ``rst_core_n``, ``scan_en``,    centre gap mouth, ``clk_core``
           ``test_mode``                                 on the gap's centre line
south      ``scan_in[7:0]``, ``scan_out[7:0]``           west gap mouth
south      ``clk_nav``, ``rst_nav_n``, ``scan_in[8]``,   east gap mouth
           ``scan_out[8]``
=========  ============================================  ===============================

2 Power grid
============

Cells are fed by met1 rails, met4 straps (1.6 um wide, 27.14 um pitch) and
met5 straps (1.6 um wide, 27.2 um pitch). The met5 straps are the block's
supply pins on nets ``VDD`` and ``VSS``. Signals route on met1 to met4 only.

The SRAM supplies are ``vccd1`` and ``vssd1``, joined to ``VDD`` and ``VSS``.
On the upright banks the met4 ring bars run north to south and the met5 straps
cross them with vias. Once turned, those bars run east to west, parallel to
met5, so a met5 strap is laid along each bar over the full core width, and the
regular met5 straps keep 4 um clear of them. Both nets must pass
``check_power_grid`` before the stage writes its database.

3 Clock structure
=================

``clk_core`` enters at the centre of the south centre gap, from which the tree
is to run a strong trunk north to the centre of the band. ``clk_nav`` enters
in the east gap mouth, next to the FIFO's read side. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells: one per unit from the RTL's
``cpf_clock_gate`` and leaf gates inferred in synthesis for register groups
with a shared enable. Every gate's test enable is ``scan_en``.

The clock stage (``flow/cts.tcl``) places a ``clkbuf_16`` at the south pin
and a second one at the centre of the band, joined by a trunk up the centre
gap at double width and spacing. The trees below are built by the project's
own scripts, because the tool's tree builder padded every branch to the
scheduler's gate, whose registers span the band (8.47 ns of insertion delay
and 3.07 ns of skew at ss in run cts-01).

Synthesis gives each enable one gate, so a gate's registers can be spread
over half the band. Every gate is therefore cloned by the location of its
sinks (``flow/clock_gates.tcl``) until each clone drives at most 128
registers within 250 um, or at most 16 gates within 300 um. A clone never
drives both gates and registers, and keeps the enable and the test enable of
its original. Each clone that drives registers drives them through its own
``clkbuf_8`` leaves, over boxes of at most 16 registers and 60 um, which idle
with the gate. A gate with more than four loads (leaves, or the gates that
it drives) drives them through one ``clkbuf_16`` at their centre, because
the production revision may not change the tree and must meet 1.0 ns on
it: driving 14 to 23 leaves over up to 240 um itself, a ``sdlclkp_4``, the
largest, gave 1.04 to 1.44 ns at ss on eight gate nets of run clean-06; in
a trial of the clock stage on that placement with the buffer, no gate
output passed 0.55 ns and the balancing target of ``clk_core`` fell from
5.27 to 4.61 ns (runs/prod-04.rst). Few clones keep the part of the tree that toggles while the
block is idle small. With boxes of 64 registers in 150 um and 8 gates in
200 um, 752 clones were fed by 265 buffers that drew 6.3 of the 8.3 mW of
idle power (run power-01); the larger boxes give 427 clones and add about
0.6 ns of insertion delay (run cts-13).

The root nets get a clustered tree (``flow/clock_tree.tcl``). Their sinks are
split into sectors no wider than 300 um across the band. In each sector the
deepest gate depth hangs straight off the trunk through ``clkbuf_16`` arms
of at most 500 um, because its path already holds two gates. The shallower
depths (registers and SRAMs, gates of registers) each get a tree of
``clkbuf_8`` leaves and ``clkbuf_16`` nodes, each node driving at most six of
the level below, under a class buffer that the sector's depths share. An
SRAM's leaf is placed at its clock pin. Latency is then balanced at ss in two
steps: ``clkbuf_4`` stages ahead of the early class buffers, aimed at the
latest driver of the clock, then chains of ``clkbuf_2`` ahead of every
driver whose sinks are more than 0.3 ns earlier than the 95th percentile of
all drivers' latencies. The few drivers above that percentile are left as
they are, which keeps the skew within its limit (runs cts-04 and cts-05 for
the percentile, cts-07 for this tree).

The gate delays set the floor of the insertion delay. At ss the trunk takes
about 1.0 ns, the upper tree about 2.0 ns and each gate level about 0.5 ns,
so the deepest registers, behind a unit gate and a leaf gate, are clocked
about 4.5 ns after the pin, over the 3.5 ns target. The larger clone boxes
lengthen the leaf nets and add about 0.6 ns to that (5.03 ns on the final
database of run clean-04, 4.41 ns with the smaller boxes).

4 Routing
=========

Signals and clocks route on met1 to met4. Clocks take the same layers as
signals, because the band's met3 tracks are full and a clock held to met3
and met4 was taken round the die's edge by the global router.

Ahead of global routing, signal wires are timed at 0.893 ohm/um and
0.224 fF/um (``flow/wire_rc.tcl``). The capacitance is 1.3 times the
platform's met1 value, fitted on the routed netlist of run route-05, where
it read setup within 0.02 ns of the extraction and the platform's value
0.95 ns too good. Clock wires keep the platform's met3 model.

The global-route stage (``flow/grt.tcl``) derates met1 by 0.50, met2 by
0.30, met3 by 0.10 and met4 by 0.08. It repairs the netlist with global-route
parasitics, since the placement estimate reads the long band-wide nets far
too short: slew and capacitance first, to a transition limit of 1.0 ns,
which is the production revision's own limit, then setup with buffering.
Each repair is legalised and routed incrementally. Hold is left to the ECO
stage, because hold repair here moved cells by 46,000 um in total and
overflowed the route (run cts-05). The repaired netlist is routed again in
full in a session of its own (``flow/grt_route.tcl``), because the
incremental routes leave overflow. That route keeps the derating of met1 and
met2 but gives met3 and met4 their full capacity, which cleared an overflow
of 84 on the band's centre. Antenna repair follows, with a margin of 30% for
the wire that detailed routing adds. The stage fails on any overflow left.

The SRAM's address and mask pins (``addr0``, ``addr1``, ``wmask0``) carry a
0.04 ns transition limit in the kit's Liberty, the top of the macro's
characterized input slew. No sky130hd cell meets it at ss (``buf_12`` into one
pin alone gives 0.042 ns), so the flow's copy of the Liberty holds these pins
to 0.10 ns, and the global-route stage gives every pin over 0.054 ns a
``buf_12`` of its own in front of it. ``checks/sram_pins.tcl`` holds them
to 0.10 ns at ss and to the kit's 0.04 ns at ff, with the kit's RC rules.
At ss no driven pin can reach 0.04 ns, so the macro's setup and hold there
are taken from its tables outside their characterized range. Sign-off waives the kit's limit on these pins at every corner, because
its list of such pins has no corner, and the own check holds them instead.
On the final database of run clean-06, after the closing rounds' pin
buffers, they reach up to 0.109 ns at ss (9 of 100 driven pins over
0.10 ns) and 0.048 ns at ff (18 over 0.04 ns). At ff those 18 pins lie
outside the macro's characterized input slew as well, so that at them
the macro's setup and hold are taken from its tables outside their
characterized range at both corners. Each closing round buffers the pins
over 0.07 ns, but after its route they read 0.10 to 0.11 ns again (run
clean-06): on the final database the ``buf_12`` in front of each of the 9
pins over 0.10 ns at ss stands 87 to 152 um from its pin, not the 4 um
asked: these pins face the core's edge across the bank's write channel,
which the hard placement blockage over the bank covers, so that the
legaliser puts the buffer in the gap beside the bank, and the next round
buffers the pin again. Both misses are
listed in ``signoff/pending``.

The route stage (``flow/route.tcl``) places decap and fill, routes in detail
(16 iterations at most), and writes the routed database before the antenna
rounds. Each round (``flow/antennas.tcl``) puts diodes in the fill's place
and routes their nets again. A round whose diodes the legaliser cannot place
is taken back, and its nets are left for sign-off to report. The stage then
writes the database and its extracted parasitics.

The ECO stage (``flow/eco.tcl``) runs in two rounds of the same script,
the second on the first's result. Each round times the design with
parasitics extracted by the kit's maximum RC rules at the slow corner and
its minimum RC rules at the fast one (``flow/rc.tcl``), made in sessions of
their own because extraction drops the router's patches. The platform's
single typical rule set read setup 0.38 ns better than sign-off on
route-06, and the corner rules agreed with sign-off within 6 ps. The first
round buffers every port that has no buffer, and puts a buffer beside each
pin that the route stage's antenna check reports, so that the long wire
ends on the buffer's gate. Both rounds then repair slew and capacitance,
size for setup in rounds with the parasitics read again before each, and
repair hold with a margin of 0.05 ns, which also covers the typical corner
that the flow does not load. Cells that kept their master and place are
locked while the new and resized ones are legalised, and only the nets of
changed cells and those at the last router markers are routed again. A
diode round with congestion allowed follows. The second round repairs what
the first round's new routes cost, since a net routed again through a
crowded spot can come out longer (runs/eco-01.rst).

A third round (``make eco3``, run eco-02) mends what the second round's
routes left at an SRAM output: ``u_bank_cov3.u_macro/dout1[19]`` at
28.15 fF against 27.56 fF, which the flow's violator list of this version
does not report and ``repair_design`` did not mend. It runs the production
ECO's closing round (``eco/production.tcl``, section 7.2) under the
sample's own constraints with a transition target of 1.275 ns, 15% under
the 1.5 ns limit, and buffers every SRAM output at 95% of its limit or
more. Ahead of its general repair, the round gives every driven SRAM
address and mask pin over 0.07 ns at ss a ``buf_12`` of its own, 4 um in
front of the pin; a pin that a buffer within 20 um drives alone is left as
it is. A fourth round (``make eco4``), the same script on the third
round's result, mends what the third round's routes and diodes cost: in
run clean-05, which had no fourth round, the third round's antenna repair
took the net of ``u_bank_config.u_macro/din0[10]`` from 1.18 to 1.58 ns
against the 1.5 ns limit. A metal patch (``flow/pin_patch.py``, ``make
patch``) follows on the fourth round's database, and its result is the
final one. A turned bank's
met4 pin stub runs from the macro's obstruction out to its edge, 0.62 um
long, and the router reaches it from a met3 track off the stub's centre
line. It leaves the stub's access point along the gap between the edge and
the obstruction (met4's own direction) and then turns out of the macro. That
first leg runs within 0.4 um of the wide obstruction beyond the stub's
opening, which the router's own check reports as met4 spacing: 24 markers
on 20 nets at the four turned banks, the whole of the sign-off's routing
markers. Within each such turn the patch swaps the two legs, so that the
net leaves the stub along its centre line, where the stub itself stands,
and turns outside the macro, 0.58 um or more from the obstruction. No cell
and no other net changes. The router's check runs on strips along both
upright edges of each turned bank before the patch and again, in a session
of its own, on the patched database; the stage fails if a marker at a bank
is not of the patched kind, if one is left, or if any marker is new. Run
patch-01 cleared all 24 and added none (runs/patch-01.rst).

5 Scan
======

Flops are replaced by their scan equivalents before the outline is sized.
After global placement they are stitched into nine chains. Chains 0 to 7
hold the ``clk_core`` flops in eight slices of equal count from west to east,
and chain 8 holds the ``clk_nav`` flops. Each chain runs north through the
west half of its slice and back south through the east half, so that both
ends lie near the south pins. No chain ends on a synchronizer's first stage.

6 Constraints
=============

6.1 Clocks and modes
--------------------

The constraints are one shared file, ``constraints/risley_cpf.sdc``, read
through a file for each mode. The clocks are given in the following table.

============  ===============  ==============  ==========  =========
Clock         Period func,     Period shift    Setup       Hold
              idle, flow                       uncert.     uncert.
============  ===============  ==============  ==========  =========
``clk_core``  12.219 ns        40 ns           0.35 ns     0.04 ns
``clk_nav``   20.0 ns          40 ns           0.60 ns     0.04 ns
============  ===============  ==============  ==========  =========

The modes are set by case analysis, as the following table shows. The flow
mode leaves the test pins free, so that placement and repair see the shift
paths at the functional periods.

=========  ==================  =============  ==============
Mode       ``scan_en``         ``test_mode``  ``cor_valid``
=========  ==================  =============  ==============
func       0                   0              free
idle       0                   0              0
shift      1                   1              free
flow       free                free           free
=========  ==================  =============  ==============

Inputs are driven by ``sky130_fd_sc_hd__buf_4``. Outputs see 10 fF, and the
``nav_`` outputs 20 fF. The maximum transition is 1.5 ns. Cell and net delays
are derated by 5% early and late, and the SRAM, which has a typical view only,
by 10%.

6.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The budgets
are given in the following table, as minimum and maximum.

=======================================  ==========  =========  ============  ============
Ports                                    Clock       Modes      Input (ns)    Output (ns)
=======================================  ==========  =========  ============  ============
``cor_valid``, ``cor_config``,           clk_core    func,      0 / 4.9
``cor_channel``, ``cor_data``                        idle
``cor_ready``, ``side_*``                clk_core    func,                    0 / 5.5
                                                     idle
``nav_ready``                            clk_nav     func,      0 / 10.0
                                                     idle
``nav_valid``, ``nav_data``              clk_nav     func,                    0 / 10.0
                                                     idle
``scan_in[7:0]``, ``scan_en``,           clk_core    func,      0 / 4.0
``test_mode``                                        idle
``scan_in[8]``                           clk_nav     func,      0 / 4.0
                                                     idle
``scan_out[7:0]``                        clk_core    func,                    0 / 4.0
                                                     idle
``scan_out[8]``                          clk_nav     func,                    0 / 4.0
                                                     idle
every input and output                   own clock   shift      0 / 16.0      0 / 16.0
=======================================  ==========  =========  ============  ============

The test pins take a third of the core period in the functional modes, which
keeps the chains' end flops from constraining the floorplan. In shift the
tester applies and strobes every pin within 40% of its 40 ns cycle. In shift
``rst_core_n`` is timed against ``clk_core`` and ``rst_nav_n`` against
``clk_nav``, because ``test_mode`` bypasses the reset synchronizers and the
pins then act as synchronous data.

6.3 Exceptions
--------------

Every exception and its reason are given in the following table. There is no
clock group and no false path on setup.

=====================================================  =========  =============================================
Exception                                              Modes      Reason
=====================================================  =========  =============================================
``set_max_delay 12.0 -ignore_clock_latency`` from      func,      the resets are asynchronous at the pins and
``rst_core_n``, ``rst_nav_n`` to the first stage of    idle,      enter through ``cpf_reset_sync``, so only the
each ``cpf_reset_sync``                                flow       wire to the first stage is bounded
``set_false_path -hold`` from the reset pins           func,      a reset edge has no clock to hold against
                                                       idle,
                                                       flow
``set_max_delay 12.0 -ignore_clock_latency`` between   all        every such path enters a ``cpf_sync`` first
``clk_core`` and ``clk_nav``, both ways                           stage or a FIFO register that the synchronized
                                                                  write pointer qualifies
``set_false_path -hold`` between the clocks,           all        hold has no meaning between asynchronous
both ways                                                         clocks
``set_false_path`` from one clock through              flow       the test pins hold still while the clocks run,
``scan_en`` and ``test_mode`` to the other clock                  and they also launch on ``clk_nav`` in this
                                                                  mode, so each domain sees its own launch only
``set_max_delay 24.0`` from ``scan_en`` and            flow       the test controls switch only between shift
``test_mode``                                                     cycles, so the flow holds them to the shift
                                                                  period less the tester's 16 ns
case analysis on ``scan_en``, ``test_mode``,           see 5.1    mode settings
``cor_valid``
=====================================================  =========  =============================================

7 Production revision
=====================

7.1 Limits and constraints
--------------------------

``risley_cpf_prod`` is made from the second ECO round of ``risley_cpf``
(``eco2``, ahead of the sample's third round and metal patch) by
``eco/production.tcl``, and built by ``make production`` into
``build/flow/production``. Its constraints (``constraints/production/``)
read each mode's sample constraints and then ``limits.sdc``, which sets the
hold uncertainty of both clocks to 0.06 ns and the maximum transition to
1.0 ns. Its sign-off configuration (``signoff/risley_cpf_prod.toml``)
includes the same locked limits and the settings that both revisions share
(``signoff/risley_cpf_design.toml``), and adds the production hold
uncertainty, a ``[frozen]`` table against the sample's final database, and
a bound of 1,566 moved cells (2% of the sample's 78,330).

7.2 ECO rounds
--------------

The ECO script runs in rounds, each on the last one's result, because every
net that a round buffers or resizes is routed again and only the next round
sees its new wire. Each round times the design on
the extraction with the kit's maximum and minimum RC rules, as the sample's
ECO stage does.

The clock trees are traced from the clock ports through buffers, inverters
and clock gates. Their nets and buffers are kept from repair. Flops,
latches and clock gates are kept from resizing by barring every sequential
cell, because a cell that is kept from repair also blocks a buffer ahead of
its inputs. After legalisation every frozen cell is compared with its start
and the round stops on any change, on a removed cell, on a touched clock net
or on more than 2% of the cells moved.

Transition and capacitance are mended one net at a time from the
extraction, to a target of 0.85 ns that leaves margin for the new routes. A
driver that may be resized takes the smallest size of its kind with 1.5
times the drive that the slew ratio calls for. A net whose driver is frozen
(a flop or an SRAM output) or has no such size gets a ``buf_8`` halfway
between the driver and the centre of its loads. ``repair_design`` is not
used, because it judges every net that it touches without wire: on this
database it put a ``clkbuf_1`` beside a driver to carry a 300 um wire and
sized drivers of long nets down, and the routed result read slews of 9 ns
and a setup slack of -3.6 ns (runs/prod-01.rst).

Setup is then sized in three passes against the extraction, without
buffering or sizing down, and hold is repaired under the flow's constraints
with the production uncertainty and a margin of 0.03 ns. Unchanged cells are
locked while the new and resized ones are legalised.

A driver is resized only when none of its input nets spans more than 50 um,
and its net is buffered otherwise, because a resized cell's new pin shapes
send its input nets to the router as well. Every net of a changed cell then
loses its wire and its guides, and a plain global route, with no layer
adjustment, routes exactly the nets that have no wire, against the wires
that stay. An incremental global route is not used, because this version
of the router takes the database's wires as blockages when it starts and
does not free a wire destroyed later, so that in run prod-01 the nets went
round their own old wires (a net of 517 um between its pins got 0.97 pF).
In the production rounds that global route is held to the router's
first pass (``eco/production_round.tcl``, which enters the script with
``-congestion_iterations 0`` added to its global routes), because the
router reads the cells around many changed pins as full with the wires
that stay as blockages, and its 50 iterations against that overflow sent
short nets far round them: on the second production round's database of
run clean-06, 1,908 nets of the rounds' buffers got 735,408 um of global
route with the iterations and 404,105 um without, for 267,075 um between
their pins, and 118 against one of their 1,172 two-pin nets spanned over
1.5 times their pins plus 30 um (runs/prod-04.rst). The sample's third and
fourth rounds keep the iterations with which they were signed off in run
clean-06.
The die margin's blockages (``flow/margins.tcl``), which the sample's ECO
took out, are put back for each global route and taken out again ahead of
the detailed route, because without them the router took the empty ring as
a detour (a 190 um net came out at 0.87 pF).

Up to three diode rounds follow while any net breaks the antenna rule.
After extraction, a net whose driver reaches only part of its loads is an
open, since the detailed router may rip up any neighbour of a changed net,
clock trunks too. Such nets lose their wires and are routed once more.

Three rounds of that kind left 30 pins over the transition limit in
sign-off (run prod-02), and a fourth of the same kind, as a trial, 24. They were behind size-1 drivers
whose long input nets kept them from being resized, so that each round
buffered them again, behind size-0 drivers, which the search for a larger
size replaced by themselves, and on the nets of round 3's own buffers, which
the global route took round the band's centre (2.25 mm for 0.75 mm between
the pins). The closing rounds 4 to 7 (``ECO_CLOSING=1``) therefore resize
any driver whatever its input nets span, count a size-0 cell as size 1 in
that search, and route a net again rather than buffer it twice where its
driver is an earlier round's buffer already at the largest size; behind
such a buffer, a new one takes only the loads over the limit where they are
some of the net's loads. They also buffer every SRAM output whose net
reaches 95% of the SRAM's capacitance limit in the extraction, because this
version's violator list left out an output that its verbose report and
sign-off both read over the limit (28.23 fF against 27.56 fF). Every round,
closing or not, first buffers the SRAM address and mask pins over 0.07 ns
at ss, as the sample's third round does (section 4). These rules came in one by one: the
size-0 rule from round 5, the buffer for late loads from round 6 and the
SRAM outputs in round 7 (runs/prod-03.rst). The last round's database then
takes the sample's metal patch at the turned banks (``flow/pin_patch.py``,
section 4).

7.3 Result
----------

The committed flow's revision has not been built to its end on the sample
of the current RTL and outline (``production_rebuild`` in
``signoff/pending``). On run clean-06's sample its first two rounds,
before the route of changed nets was held to the router's first pass, did
not converge: each round's estimate before its route read +0.053 ns, and
after the route setup read -1.674 ns and then -1.026 ns at ss, with 744 and
then 531 pins over the 1.0 ns limit, the worst at inputs of the first
round's own buffers. With the first pass alone, the same first round read
-0.075 ns and 224 pins over the limit after its detailed route, 152 of
them on clock nets, and left 440 router markers ahead of its diode rounds;
it was not run to its end (runs/prod-04.rst). Those 152 pins are the loads
of eight clock gates in clean-06's tree, which the revision may not
change; the sample's tree now buffers such gates (section 3), and the
sample is laid out again (run clean-07).
The last revision built, in run prod-03 on the RTL before commit 0c76a10,
the earlier outline and rounds without the SRAM pin buffers, is the seventh
round's database with the metal patch. Its sign-off, run in full, read **SIGNOFF PASS** with 30
checks passed. The frozen check (ports, logic, clock trees, pins, pin order,
outline), equivalence with the synthesized netlist, the RTL proof, the
testbench on the netlists, crossings, constraints, electrical rules at
every corner, routing rules, antennas, DRC, LVS, the grid and IR drop pass.
Setup meets the 12.219 ns period at ss with 0.072 ns to spare, and hold
meets the 0.06 ns uncertainty with 0.031 ns in every mode and corner. The
seven rounds added 831 cells, resized 330 and moved 209 of the sample's
second ECO round, which they start from, and routed 6,417 nets again;
against the sample's final database, after its third round, the sign-off
counts 826 added, 335 resized and 213 moved (at most 1,566). Rounds 1 to 3 are those of run
prod-02, built before the closing changes (runs/prod-02.rst,
runs/prod-03.rst). The project's own idle power target is missed as on the
sample (17.62% of full load), and listed in ``signoff/pending``.
