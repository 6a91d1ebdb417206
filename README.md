# Risley-CPF

Risley-CPF is the channel prefilter and discriminator bank of a vector-tracking
GNSS/INS receiver. One instance serves 64 tracking channels: it takes early,
prompt and late I/Q accumulations from the correlator bank, forms code,
carrier-phase and frequency discriminators, estimates noise and C/N0 from the
prompt's moments, and runs a four-state Kalman prefilter per channel on four
18 x 18 MAC lanes, with gains computed at every update. Innovations, their
variances, C/N0 and lock flags go to the navigation processor through an
asynchronous FIFO. It is built in sky130 (sky130_fd_sc_hd cells and eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros) for 81.84 MHz at ss_100C_1v60.

![Final layout of the sample (run clean-04)](runs/clean-04.png)

The committed flow builds the clock tree with coarser gate clones (128
registers in 250 um, 16 gates in 300 um) and small balancing stages, and
its sample `risley_cpf` reads **SIGNOFF PASS** with 29 checks passed (run
clean-04, recorded in runs/signoff.csv): setup +0.009 ns at ss, hold
+0.050 ns at ff, and idle power 13.88% of full load, which meets the 15%
target. The production revision has not yet been built on that sample:
its seven rounds were started in run clean-04 and had not ended. Its
recorded sign-off, **SIGNOFF PASS** with 30 passed (runs prod-03 and
clean-03), is of the revision built on the previous tree, which the
committed flow no longer builds (listed as `production_rebuild` in
`signoff/pending`). The rest of this paragraph, the paragraphs on the
production revision and most of those on `make signoff` below describe the
previous tree's databases (runs eco-02, prod-03, clean-01 to clean-03), on
which the machine's `signoff` read
SIGNOFF PASS on both revisions, each run in full in every mode and corner
and recorded. In run clean-03 `make signoff` came to its end in the
build folder that run clean-01 had started empty, four invocations in all
(every kept stage's hash equals that of the committed files): it built
both revisions to GDS, ran the project's own checks, and both sign-offs
read SIGNOFF PASS. On the sample, setup and hold
pass in every mode at every corner (setup +0.053 ns in `func` at ss, hold
+0.050 ns), and electrical rules, routing rules, antennas, DRC and LVS are
clean.

The design is **not signed off** as the specification (Risley-CPF block
implementation specification, Verification and sign-off) defines it,
which asks that the project's own scripts pass in the same `make signoff`
run. On the sample of run clean-04 two of them miss their targets, each
listed in `signoff/pending` with its figure: clock insertion (5.032 ns
against 3.5 ns; 4.407 ns with the finer clones of the previous tree, whose
idle power read 17.86%) and the east band section (66.0% after routing
against 62%). Three quarters of the previous tree's idle power was the
clock network in front of its 752 gate clones (run power-01); the coarser
clones (427) and `clkbuf_4` balancing stages of trial cts-13 d cut it, and
the flow builds them since run clean-04. The production revision's idle
figure on the new tree is not yet measured (17.63% on the previous one).
scan_en's budget in the flow's constraints (-1.85 ns on
eco-01's database, which sign-off does not time) is listed there too. A
release run of the sample (`signoff run --release`, run clean-03) reads
SIGNOFF FAIL on the mutant check alone: at a release only the design's own
bench counts, and it catches 25 of 30 (83.3%) against 26. The gating
bench's catch of mutant 14 does not count there; of the other four
survivors, 1, 4 and 22 are proved to change no output and 34 is shown so
by the reciprocal's unit bench (listed in `signoff/pending`).

The previous tree's sample database is RTL e5b4941 (the MAC lane in
three stages, with 1/S taken from the reciprocal's last stage so that the
covariance loop stays at 14 cycles) through the flow of runs place-16,
cts-12 and route-06, then the ECO stage (`flow/eco.tcl`): port and antenna
buffers, sizing and hold repair against the kit's maximum and minimum RC
extraction, which agrees with sign-off within 6 ps, and a second round for
what the first round's new routes cost (runs/eco-01.rst). A third round
(run eco-02) buffers the SRAM outputs within 5% of their capacitance limit,
which the flow's violator list had missed (one was at 28.15 fF against
27.56 fF), and last the metal patch (`flow/pin_patch.py`, run patch-01)
swaps the two legs of the router's turn at 20 met4 pin stubs so that no
wire runs beside the macro's obstruction, which cleared the 24 routing
markers that every earlier sign-off reported. The testbench, coverage,
mutants, gate-level runs, equivalence and the RTL proof pass on it. The sample of
run clean-04 (pictured) is the same RTL and placement with the coarser
tree and the same ECO rounds, in which a net that a round's route leaves
open is now routed again: the route broke the clock trunk in each of the
first two rounds, which had been timed against a broken trunk before.

RTL freeze is declared at commit e5b4941. The full pass calls for no RTL
change: the open items are in the layout, the clock tree and the test
draw. From here on coverage runs in CI, and an RTL change needs a reason
from a report, a review or a failing test, given in its commit.

The production revision `risley_cpf_prod` (hold uncertainty 60 ps, maximum
transition 1.0 ns) is an ECO on the sample's second ECO round in seven
rounds and the same metal patch (`eco/production.tcl`, `make production`,
runs/prod-02.rst and runs/prod-03.rst). Its sign-off
reads **SIGNOFF PASS** with 30 checks passed (run prod-03, recorded in
runs/signoff.csv): setup +0.072 ns at ss, hold +0.031 ns with 60 ps of
uncertainty, electrical rules at every corner, the frozen check and
equivalence, routing rules, antennas, DRC and LVS. Rounds 1 to 3 (run
prod-02) left 30 pins over 1.0 ns; the closing rounds 4 to 7 resized the
weak drivers that earlier rounds had buffered again, fixed a size search
that had replaced size-0 drivers by themselves, buffered only the late loads
behind earlier buffers, and buffered the SRAM outputs within 5% of their
capacitance limit, which the flow's violator list had missed. Its idle
power (17.62% of full load) misses the project's own 15% target, since its
clock tree is the sample's. Run prod-01 (runs/prod-01.rst) routed its
changed nets incrementally, round their own old wires, and read -1.366 ns.

![Production revision, final layout of run prod-03](runs/prod-03.png)

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | sign-off run of eco-01 (bench figure) |
| testbench runs on RTL | all pass | pass (15 of 15 items) | sign-off run of eco-01 |
| line / branch coverage | 90% / 90% | 99.76% / 99.27% | sign-off run of eco-01 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (83.3% and 95.0% by the main bench alone, under the release bar of 85% for all); survivors 1, 4 and 22 proved to change no output | sign-off run of eco-01, runs/bench-03.rst, runs/formal-01.rst, runs/formal-02.rst |
| release run of the sample | SIGNOFF PASS | SIGNOFF FAIL on mutants alone (25 of 30 by the main bench); every other check passed | run clean-03 |
| MAC lane equal to its previous form | proved | three-stage lane against the two-stage lane: four SAT miters proved for every state and input (normalized multiply operands; the half-product identity is checked by co-simulation only), 10 M random issues agree | `make -C tests/lane` on commit e5b4941 |
| gate-level runs on synthesized and final netlists | all pass | pass (11 runs, three random starts and all ones) | sign-off run of eco-01 |
| final netlist equal to the synthesized one | proved | proved, 8,028 registers (scan held at 0) | sign-off run of eco-01 |
| final netlist equal to the RTL, register by register | proved | pass (7,916 of 8,549 next states proved, 64 random runs without a difference) | sign-off run of eco-01 |
| scan shift through every chain | all chains, no SRAM write | 9 of 9, no word changed | `checks/scan_shift` on the final databases of eco-01 and eco-02 |
| cells at synthesis | at most 1.5 x 72,000 | 75,146 without buffers and ties (78,330 in all) | sign-off run of eco-01 |
| utilization at placement | 45% over usable area | 44.2% | run place-16 |
| band section density after the tree | at most 62% | 54.9 / 50.3 / 63.7% (54.6 / 50.6 / 63.3% on the previous tree) | `checks/floorplan_check.tcl` on run clean-04 (cts-12) |
| band section density after routing | at most 62% | 57.2 / 53.0 / 66.0% (57.0 / 53.7 / 65.6% on the previous tree) | `checks/floorplan_check.tcl` on the final database of clean-04 (eco-01, eco-02) |
| setup at placement, func, ss | WNS at least -0.61 ns | +0.004 ns | run place-16 |
| flops behind clock gates | at least 90% | 96.6% (427 gates; 752 on the previous tree) | `checks/clock_gating` on the final database of clean-04 (eco-01, eco-02) |
| clock insertion, clk_core, ss | 3.5 ns | 5.032 ns (4.407 ns on the previous tree) | `checks/clock_check.tcl` on the final database of clean-04 (eco-01, eco-02) |
| clock skew, clk_core, ss / ff | 0.7 ns | 0.544 / 0.216 ns (0.484 / 0.201 ns on the previous tree) | `checks/clock_check.tcl` on the final database of clean-04 (eco-01, eco-02) |
| hold buffers | under 8% of cell area | 0.39% (261 buffers; 0.28% on the previous tree) | `checks/hold_buffers.tcl` on the final database of clean-04 (eco-01, eco-02) |
| setup, every mode, ss, sign-off | met | +0.009 ns (+0.053 ns on the previous tree; route stage of route-06: -0.519 ns) | sign-off runs of clean-04 and eco-02 |
| hold, every mode and corner, sign-off | met | +0.050 ns at ff (route stage: -0.043 ns; -0.047 ns on the previous tree) | sign-off runs of clean-04 and eco-02 |
| slew, capacitance, fanout, port buffers | met | met (one SRAM output at 28.15 fF against 27.56 fF before run eco-02) | sign-off run of eco-02 |
| routing rules, antennas, DRC, LVS | clean | clean (24 met4 spacing markers at the turned banks' pins before the patch) | sign-off runs of patch-01 and eco-02 |
| clock-pin slew at tt, sign-off | 150 ps | 119.8 ps (0 pins over) | sign-off run of eco-01 |
| static IR drop per rail | 3% | 0.036% (VDD), 0.024% (VSS) | sign-off run of eco-01 |
| idle power / full load | at most 15% | 13.88% (6.143 of 44.268 mW, extracted parasitics); 17.86% (8.284 of 46.381 mW) on the previous tree, 6.32 mW of it in the clock network in front of the gates | `checks/idle_power` on the final database of clean-04; on the previous tree in eco-02 and clean-03, `scripts/idle_power_breakdown.py`, run power-01 |
| production: sign-off | SIGNOFF PASS | not yet built on the committed flow's sample; SIGNOFF PASS, 30 checks passed, on the previous tree | sign-off runs of prod-03 and clean-03 |
| production: hold, 60 ps uncertainty, every mode and corner | met | +0.031 ns | sign-off run of prod-03 |
| production: transition at most 1.0 ns, every corner | met | met (1,667 pins over at the start, 30 after prod-02) | sign-off run of prod-03 |
| production: capacitance | met | met | sign-off run of prod-03 |
| production: setup at ss | met | +0.072 ns | sign-off run of prod-03 |
| production: clock trees, SRAMs, pins, flops frozen; logic equal to the base | unchanged, proved | frozen 6 of 6 and equiv pass | sign-off run of prod-03 |
| production: cells moved | at most 1,566 (2%) | 213 (826 added, 335 resized) against the sample's final database | sign-off run of prod-03 (second) |
| production: routing, antennas, DRC, LVS | clean | clean | sign-off run of prod-03 |
| production: idle power / full load | at most 15% | not yet measured on the committed flow; 17.62% (8.296 of 47.085 mW) on the previous tree, 17.63% on its rebuilt revision | `checks/idle_power` on prod-03 and clean-02 |
| hand-off views | built and checked | 7 of 7 pass (212 port bits) | `make views` on the final database of clean-04 (eco-01, patch-01, eco-02) |
| production: hand-off views | built and checked | 7 of 7 pass (212 port bits) | `make views` with the settings of `make production-views`, on prod-03 |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys with `read_slang`, SymbiYosys (`sby`) with ABC
(`yosys-abc`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A kit in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME` (technology LEF and
RC settings only).

## Test command

    make test

It runs the reference model's unit tests, the unit benches (`make unit`:
the output FIFO over clock ratios and the reciprocal over every normalized
mantissa), the proofs that the surviving mutants 1, 4 and 22 change no
output and of the estimator's contract, and every proof with a wrong copy
or contract, which must fail (`make proofs`, `make proofs-bad`;
runs/formal-01.rst, runs/formal-02.rst, runs/formal-03.rst), `signoff run signoff/risley_cpf.toml --only
lock,design,bench,coverage,mutants` (with the gating bench as an extra
bench; coverage since RTL freeze), the testbench with the RTL's assertions
compiled in (`checks/bench_assert`), the four-state reset check
(`checks/xcheck`), the flow through placement with the floorplan check,
`signoff run --early` on the placed database, and the lock and design
checks of the production revision's configuration. It ends with one line
`ci: N passed, M failed`. CI (`.ci/run`) calls it. A rehearsal from an
empty checkout, an empty HOME and an empty environment on commit 3c37739,
held to three cores while the flow ran on the others, took 37 minutes with
eight threads and ended `ci: 10 passed, 0 failed`, and one on commit
8ec20d2 (with the estimator's contract in the proof step), held the same
way, took 31 minutes and ended `ci: 10 passed, 0 failed` (on bbab030,
before the two proof steps, 28 minutes on a free machine and `ci: 8
passed, 0 failed`). The CI run of 875c18d failed in `proofs-bad`, where
PDR did not end on the wrong copy of mutant 4 in 1,800 s (run
formal-03). A rehearsal on b8d9cf0, which searches for that
counterexample by a bounded search, held to six cores while the flow ran
on the others, took 37 minutes and ended `ci: 10 passed, 0 failed`.

`make signoff` builds the whole flow to GDS and the production revision,
runs the project's own checks on the final database (clock insertion and
skew, clock gating, scan shift, hold buffers, idle power, band sections
after the tree and after routing) and idle power on the production
database, and then `signoff run` on `signoff/risley_cpf.toml` and
`signoff/risley_cpf_prod.toml`, each with `--record`. `make` also
builds the hand-off views (abstract LEF, a Liberty model for each corner,
netlists and SDC) and checks them with `checks/views_check`; they were
built on the final database of run eco-01, each corner's timing model
with the extraction by the kit's rules for that corner, and all seven views
passed (212 port bits); on the final databases of runs patch-01 and
eco-02 all seven passed again. `make production-views` builds the same set for the
production revision (`build/flow/production/views_handoff`), with the
production constraints; on run prod-03 all seven passed. On the final database of run clean-04,
`make views FLOW_BUILD=build/coarse` built the seven views and all passed
(212 port bits). `make signoff`
was started from an empty build folder at twelve threads (run clean-01,
runs/clean-01.rst): every stage of the sample from synthesis to GDS gave
databases identical to the signed-off ones (DEF, both extractions, GDS
geometry), and that sample's sign-off in the new folder, with the command
of `make signoff`, read SIGNOFF PASS with 29 passed. Its production rounds
stopped in round 3, after a failed antenna repair on the `dont_touch`
clock trunk had left every cell FIRM. With the production ECO mended (run
clean-02, runs/clean-02.rst), `make signoff` built production rounds 1 to
6, and rounds 3 to 7, the patch and the GDS were run by hand beside it with
the commands of `eco/production.mk`. Rounds 1 to 6 of make and by hand have
the same DEF and extractions. The production revision so rebuilt reads
SIGNOFF PASS with 30 passed (setup +0.075 ns, hold +0.030 ns, recorded).
The make run was stopped in round 7. Resumed in run clean-03
(runs/clean-03.rst), it built round 7, the patch and the GDS, equal to
those by hand apart from the GDS's date records, ran the own checks with
the previous tree's figures, and both sign-offs read SIGNOFF PASS (29 and 30
passed). With the coarser gate clones (run clean-04, runs/clean-04.rst),
make built the sample from the tree stage to GDS in a folder of its own,
from run clean-03's placement, and its own checks and sign-off were run by
hand with the commands of `make signoff`. `make signoff` has so run to its end in one build folder, over
four invocations; it has not run from an empty folder in one go, which
takes about seven hours of flow (three for the sample, four for the
production rounds) and the sign-offs after it.
The final database of run eco-01 was built stage by stage in one build
folder (route at eleven threads, the ECO rounds at twelve), and its own
checks and sign-off were run by hand with the same commands
(runs/eco-01.rst); the third round of run eco-02 (seven threads) and
the patch (four) were made by `make final` on that folder. The production
database of run prod-03 was built by `make production` on that folder,
rounds 1 to 3 (run prod-02) by the script before the closing changes,
round 1 at twelve threads and rounds 2 and 3 at six, and rounds 4 to 7 at
eight, each by the script as it then stood (round 7 before its header
comment was corrected and the constraint settings for the sample's third
round were added, changes that keep the production revision's steps), and
its sign-off and checks were run by
hand with the commands of `make signoff`. A clean `make` runs every round
with today's scripts and does not repeat prod-03's databases; the
production revision that today's scripts build read SIGNOFF PASS in runs
clean-02 and clean-03.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | case generator, generated cases, unit benches, four-state check bench, proofs of surviving mutants (`formal/`) |
| `constraints/` | SDC for the modes `func`, `idle`, `shift` and the flow; `production/` for the production revision |
| `eco/` | production revision's ECO script and make rules |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `checks/` | floorplan, clock, gating, scan-shift and four-state reset checks |
| `signoff/` | sign-off configurations of both revisions, their shared settings, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, physical design, review |
| `runs/` | run table and records |
| `scripts/` | the test command's driver (`ci_test.sh`), the MAC lane's stage timing (`lane_stages.sh`), the idle power breakdown (`idle_power_breakdown.py`) and the clock tree trials (`tree_trial.sh`), analyses that judge nothing |

Stages are redone when the content of their inputs changes. `make synth`,
`make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make eco2`, `make eco3`, `make patch` and `make final` (database, SPEF and GDS) build into
`build/flow`, and `make production` builds the production revision from
`build/flow/eco2.odb` (the sample's second ECO round) into
`build/flow/production`, ending with the same patch
(`PRODUCTION_THREADS`, default the route's). `make scan-check`, `make gating-check`, `make clock-check`,
`make hold-check`, `make power-check` and `make section-check` run the
project's own checks on a database. The route and ECO stages take their own
thread count (`ROUTE_THREADS`, default the flow's).

The checks it makes are not
repeated by any script here; the project's own scripts cover only what it
does not measure (scan shift, clock gating, clock insertion and skew,
hold-buffer share, idle power ratio, floorplan and scan targets, the
hand-off views, the four-state reset check).
