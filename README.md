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

![Final layout of the sample (run clean-06)](runs/clean-06.png)

## Status

The committed flow has changed since the last signed-off sample: its
clock tree now gives each clock gate with more than four loads one
`clkbuf_16` in front of them (commit f0d7c33), since eight gates of run
clean-06's tree drove 1.04 to 1.44 ns of transition at ss, over the
production revision's 1.0 ns, in a tree that the production revision may
not change (runs/prod-04.rst). The sample of the committed flow has not been
built to its end (`sample_rebuild` in `signoff/pending`); run clean-07
(runs/clean-07.rst) lays it out again from the clock stage on and has
reached its first ECO round (setup -0.028 ns at ss). Everything
below about the sample's layout is of run clean-06, built by the flow at
commit f4247a9, which differs from the committed flow in
`flow/clock_tree.tcl` alone.

That flow builds the sample `risley_cpf` on the RTL of commit
0c76a10 (the FIFO's navigation reset as a handshake with the core, and a
record's sideband beat kept across a core reset that acts after its FIFO
write), in an outline of 2.150 by 1.540 mm (aspect 1.40, from 115 um gaps
between the banks), with the SRAM's address and mask pins buffered at the
global route and again in the closing ECO rounds, and held to 0.10 ns of
transition at ss. The closing rounds give each such pin over 0.07 ns a
`buf_12` of its own in front of the pin, and a fourth ECO round follows
the third. Run clean-06 (runs/clean-06.rst) built the sample with `make
final` from an empty folder to GDS, over two sessions between which the
build folder survived.

The sample's sign-off on that final database reads **SIGNOFF PASS** with
29 checks passed (recorded in runs/signoff.csv): setup +0.055 ns at ss,
hold +0.050 ns at ff, DRC, LVS, routing, antennas, electrical, IR drop,
gate-level runs, equivalence and the RTL proof. The project's own checks
on the same database pass clock skew, clock gating, scan shift, hold
buffers, idle power and the test controls' budget, and fail three
targets: clock insertion, the east band section and the SRAM address and
mask pins' bounds (below).
The function checks of sign-off pass on the RTL and testbench of commit
2ced040 in the rehearsal of the test command below (bench 16 of 16 items,
coverage 99.76% of lines and 99.26% of branches, mutants 26 of 30 and 20
of 20), and again on commit 1ba6927, whose RTL and testbench are the same,
in the test command's steps before the flow (runs/clean-06.rst), and in
the sign-off of clean-06.

The design is **not signed off** as the specification (Risley-CPF block
implementation specification, Verification and sign-off) defines it. Each
item below is listed in `signoff/pending` with its figure.

- The sample of the committed flow, not built to its end (run clean-07
  in progress; `sample_rebuild`).
- The production revision, not built to its end on the current sample:
  on clean-06 its first two rounds did not converge (after round 2, setup
  -1.026 ns at ss and 531 pins over its 1.0 ns limit, worst 5.17 ns)
  until the global route of changed nets was held to the router's first
  pass (`eco/production_round.tcl`); with that, its first round read
  -0.075 ns and 224 pins over the limit after its detailed route and was
  not run to its end, and 152 of those pins lie behind eight clock gates of
  clean-06's tree, which the revision may not change (run prod-04;
  `production_rebuild`, `idle_power_prod`).
- Clock insertion: 5.364 ns at ss against 3.5 ns on the final database
  (`clock_insertion`).
- East band section: 66.5% after the tree and 69.1% after routing against
  62% (`section_density`).
- scan_en's budget in the flow's constraints, which sign-off does not
  time: `checks/scan_enable.tcl` reads +1.943 ns on the final database of
  run clean-06, a pass; not run on a production database of the current
  sample (`scan_enable_budget`).
- A release run (`signoff run --release`) fails the mutant check: at a
  release only the design's own bench counts, and it catches 25 of 30
  against 26. Survivors 1, 4 and 22 are proved to change no output
  (`make proofs`) and 34 is shown so by the reciprocal's unit bench
  (`release_mutants`).
- SRAM address and mask pins over their bounds on clean-06's final
  database: 9 of 100 over 0.10 ns at ss (worst 0.109 ns) and 18 over
  0.04 ns at ff (worst 0.048 ns) (`sram_pin_bound`).
- The kit's 0.04 ns limit on the SRAM's address and mask pins is waived at
  every corner in sign-off, since its list of such pins has no corner; the
  own check `checks/sram_pins.tcl` holds them instead (`sram_pin_slew`,
  a 'tool:' row).

RTL freeze was declared at commit e5b4941. The RTL has since changed once,
at commit 0c76a10, for two bugs that the testbench now shows failing before
the change: records delivered twice or from never-written FIFO entries
after a navigation reset followed closely by a core reset (run
`+test=reset_adjacent`), and a record delivered without its sideband beat
when a core reset acts just after its FIFO write (the sweep at the end of
`+test=reset_core`). An RTL change needs a reason from a report, a review
or a failing test, given in its commit.

The production revision `risley_cpf_prod` (hold uncertainty 60 ps, maximum
transition 1.0 ns) is an ECO on the sample's second ECO round in seven
rounds and the same metal patch (`eco/production.tcl`, entered through
`eco/production_round.tcl`, `make production`).
It has not been built to its end on the sample of the current RTL and
outline (runs clean-06 and prod-04). Its last sign-off,
SIGNOFF PASS with 30 checks passed (runs prod-03 and clean-03), is of a
revision built on the RTL before commit 0c76a10 and the earlier outline,
which the committed flow no longer builds.

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | CI rehearsal on 2ced040 (bench figure) |
| testbench runs on RTL | all pass | pass (16 of 16 items, 12 runs) | CI rehearsal on 2ced040 |
| reset bugs shown before the mend | fail before, pass after | reset_adjacent and reset_core fail on the RTL before 0c76a10 and pass on it | commits 0c76a10, de94247 |
| line / branch coverage | 90% / 90% | 99.76% / 99.26% | CI rehearsal on 2ced040 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (83.3% and 95.0% by the main bench alone, under the release bar of 85% for all); survivors 1, 4 and 22 proved to change no output | CI rehearsal on 2ced040 (`make proofs`), runs/formal-01.rst, runs/formal-02.rst |
| release run of the sample | SIGNOFF PASS | SIGNOFF FAIL on mutants alone (25 of 30 by the main bench) on the RTL before 0c76a10; not run since | run clean-03 |
| MAC lane equal to its previous form | proved | three-stage lane against the two-stage lane: four SAT miters proved for every state and input (normalized multiply operands; the half-product identity is checked by co-simulation only), 10 M random issues agree | `make -C tests/lane` on commit e5b4941 |
| four-state reset check | no control output unknown after reset | pass (side_valid judged from the falling edge after the fourth rising edge) | CI rehearsal on 2ced040 |
| gate-level runs, netlist equivalence, RTL proof | pass | pass (24 of 24, 6 of 6, 7 of 7 items) | sign-off of clean-06 |
| outline aspect | about 1.4 (plan 1.3 to 1.5) | 1.397 (die 2,150.04 x 1,539.52 um; 1.28 on run clean-04) | `checks/floorplan_check.tcl` on the final database of clean-06 |
| utilization at placement | 45% over usable area | 44.2% | `checks/floorplan_check.tcl` on the placement of clean-05 |
| band section density after the tree | at most 62% | 56.5 / 51.7 / 66.5% | `checks/floorplan_check.tcl` on the tree of clean-06 |
| band section density after routing | at most 62% | 59.0 / 55.4 / 69.1% | `checks/floorplan_check.tcl` on the final database of clean-06 |
| setup at placement, func, ss | WNS at least -0.61 ns | +0.017 ns | run clean-05 |
| clock insertion, clk_core, ss | 3.5 ns | 5.364 ns | `checks/clock_check.tcl` on the final database of clean-06 |
| clock skew, clk_core, ss / ff | 0.7 ns | 0.660 / 0.244 ns | `checks/clock_check.tcl` on the final database of clean-06 |
| flops behind clock gates, hold buffers, scan shift, idle power | 90%, under 8%, all chains, at most 15% | 96.6%, 0.37%, 9 of 9, 14.10% (6.754 of 47.899 mW) | own checks on the final database of clean-06 |
| test controls' budget, flow mode | slack of at least 0 on 24 ns from `scan_en`, `test_mode` | +1.943 ns (`scan_en` to a clock gate's SCE) | `checks/scan_enable.tcl` on the final database of clean-06 |
| SRAM address and mask pin slew | 0.10 ns at ss, 0.04 ns at ff | 9 of 100 driven pins over at ss (worst 0.109 ns), 18 over at ff (worst 0.048 ns) | `checks/sram_pins.tcl` on the final database of clean-06 |
| setup and hold, every mode and corner, sign-off | met | +0.055 ns at ss, +0.050 ns at ff | sign-off of clean-06 |
| sign-off of the sample | SIGNOFF PASS | SIGNOFF PASS, 29 passed, on clean-06 (flow of f4247a9); the committed flow's sample not built to its end | sign-off of clean-06, runs/signoff.csv; run clean-07 |
| production revision: sign-off and idle power | SIGNOFF PASS, at most 15% | not built to its end on clean-06 (round 1 with the first-pass route: -0.075 ns, 224 pins over 1.0 ns after its route, not run to its end); SIGNOFF PASS with 30 passed and 17.63% on clean-03 (RTL before 0c76a10, an earlier tree) | runs prod-03, clean-03, clean-06, prod-04 |
| hand-off views | built and checked | sample: 7 of 7 passed on clean-06; production: 7 of 7 on prod-03, not built on clean-06 | `make views` on clean-06, `make production-views` on prod-03 |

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
`ci: N passed, M failed`. CI (`.ci/run`) calls it. A rehearsal of
`.ci/run` on commit 2ced040, from an empty clone with an empty HOME and an
empty environment, held to four cores while the flow ran on the others,
took 39 minutes and ended `ci: 10 passed, 0 failed`.

`make signoff` builds the whole flow to GDS and the production revision,
runs the project's own checks on each revision's final database (clock
insertion and skew, clock gating, scan shift, hold buffers, idle power,
the SRAM address and mask pins' slew and the test controls' 24 ns budget
in the flow mode, and on the sample the band sections
after the tree and after routing), and then `signoff run` on
`signoff/risley_cpf.toml` and `signoff/risley_cpf_prod.toml`, each with
`--record`. A failed check stops none of the others, and `make signoff`
exits non-zero when any own check failed or a sign-off run did not end in
SIGNOFF PASS, whether the item is listed in `signoff/pending` or not. It has
not yet run to its end on the committed flow, since the production
revision has not been built on the current sample: run clean-06 built the
sample with `make final`, and its own checks and sign-off were run with
the commands of `make signoff`. `make views` and `make
production-views` build the hand-off views (abstract LEF, a Liberty model
for each corner, netlists and SDC) of each revision and check them with
`checks/views_check`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | case generator, generated cases, unit benches, four-state check bench, proofs of surviving mutants (`formal/`) |
| `constraints/` | SDC for the modes `func`, `idle`, `shift` and the flow; `production/` for the production revision |
| `eco/` | production revision's ECO script, the entry of its rounds and its make rules |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `checks/` | floorplan, clock, gating, scan-shift, hold-buffer, idle-power, SRAM pin slew, test-control budget and four-state reset checks |
| `signoff/` | sign-off configurations of both revisions, their shared settings, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, physical design, review |
| `runs/` | run table and records |
| `scripts/` | the test command's driver (`ci_test.sh`), the MAC lane's stage timing (`lane_stages.sh`), the idle power breakdown (`idle_power_breakdown.py`) and the clock tree trials (`tree_trial.sh`), analyses that judge nothing |

Stages are redone when the content of their inputs changes. `make synth`,
`make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make eco2`, `make eco3`, `make eco4`, `make patch` and `make final` (database, SPEF and GDS) build into
`build/flow`, and `make production` builds the production revision from
`build/flow/eco2.odb` (the sample's second ECO round) into
`build/flow/production`, ending with the same patch
(`PRODUCTION_THREADS`, default the route's, and `PRODUCTION_THREADS_roundN` for one round's own count; a stage's hash holds its thread count, so a stage built at one count is built again at another). `make scan-check`, `make gating-check`, `make clock-check`,
`make hold-check`, `make power-check` and `make section-check` run the
project's own checks on a database, `make sram-pin-check` the SRAM
address and mask pins' slew at each corner, and `make scan-enable-check`
the paths from `scan_en` and `test_mode` against the flow constraints'
24 ns at ss on the maximum RC extraction (`checks/scan_enable.tcl`; sign-off
sets both pins by case analysis and does not time them). The route and ECO stages take their own
thread count (`ROUTE_THREADS`, default the flow's).

The checks it makes are not
repeated by any script here; the project's own scripts cover only what it
does not measure (scan shift, clock gating, clock insertion and skew,
hold-buffer share, idle power ratio, floorplan, outline and scan targets,
the SRAM address and mask pins' slew, the test controls' budget, the hand-off views, the four-state
reset check).
