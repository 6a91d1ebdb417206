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

![Routed layout of run route-05](runs/route-05.png)

The block is **not signed off**. The latest routed layout (run route-05,
pictured) was signed off in full in every mode and corner and recorded
(runs/signoff.csv): 22 checks pass, among them gatesim, equiv, rtl,
crossings, structure, placement, power, IR drop, parasitics, corners, sdc,
coverage and mutants. Every item of the clock checks passed for the first
time (clock-pin slew 128 ps at tt, port skew within limits); the run's
verdict still read FAIL, because the pending row for clocks had nothing
left to cover, and the row is now removed. Six are open, each with
its figure in `signoff/pending`: routing (146 markers, 36 of them at the
turned banks, against 380 in route-04), DRC (21 metal spacing markers at
the router's unfinished spots), LVS (15 shorts there), antennas (45 nets),
slack (setup -2.38 ns in `func` and `idle`; hold and `shift` pass) and
electrical rules (89 pins over the slew limit, 12 over capacitance).

That layout is the netlist of commit 66179be through the flow of commit
e042c7a, with the route stage's single antenna round of commit 6430923: the turned banks moved in x so that a met4 track crosses each
port 0 pin stub near the macro's edge, the tree of commit 99cd41a, and the
route and antenna round with the decap cells removed by master. It is the
route stage's database, before the timing ECO. The ECO stage, in the form
of commit 86819d4 (sizing in rounds against the extraction), read setup at
-0.85 ns on it, but it moved 4,196 cells and its route did not converge
(8,629 router markers after seven iterations), so it wrote no database
(runs/route-05.rst).

The setup miss lay in the MAC lanes, whose two stages both missed at global
route (run place-14, runs/place-13.rst). Commit e5b4941 cuts the lane into
three stages and takes 1/S from the reciprocal's last stage a cycle earlier,
so the covariance loop stays at 14 cycles (design review finding I-1). On
that RTL the placed design meets setup (+0.004 ns, run place-16), the tree
meets it (+0.017 ns, run cts-12), the fresh global route reads -0.640 ns
(TNS -23 ns, no overflow) and the detailed route -1.370 ns (TNS -15 ns,
80 router markers, 38 antenna nets, hold -0.059 ns, run route-06), all in
runs/place-16.rst. Route-06 has not been through the ECO stage or sign-off,
and the figures of the table below still come from route-05. The lane's
proof and co-simulation in `tests/lane` show the three-stage lane equal to
the two-stage one (result a cycle later, gain register in the same cycle),
and the testbench, the RTL assertions, coverage and mutants pass on commit
e5b4941.
The production ECO has not started, and RTL freeze is not declared.

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | bench workload run, commit 074aaab |
| testbench runs on RTL | all pass | pass (15 of 15 items) | sign-off run of route-05 |
| line / branch coverage | 90% / 90% | 99.76% / 99.27% | sign-off run of route-05 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (the control at 90% by the main bench alone) | sign-off run of route-05 |
| MAC lane equal to its previous form | proved | three-stage lane against the two-stage lane: four SAT miters proved for every state and input (normalized multiply operands; the half-product identity is checked by co-simulation only), 10 M random issues agree | `make -C tests/lane` on commit e5b4941 |
| gate-level runs on synthesized and final netlists | all pass | pass | sign-off run of route-05 |
| final netlist equal to the synthesized one | proved | proved (scan held at 0) | sign-off run of route-05 |
| scan shift through every chain | all chains, no SRAM write | 9 of 9, no word changed | `checks/scan_shift` on the route stage of run route-05 |
| cells at synthesis | at most 1.5 x 72,000 | 74,380 | sign-off run of route-05 |
| utilization at placement | 45% over usable area | 45.0% | run place-14 |
| band section density after placement | at most 62% | 50.2 / 50.7 / 61.6% | run place-14 |
| band section density after the tree | at most 62% | 55.0 / 53.3 / 65.8% | run cts-08 |
| band section density after routing | at most 62% | 58.8 / 58.4 / 69.1% | `checks/floorplan_check.tcl` on the route stage of run route-05 |
| setup at placement, func, ss | WNS at least -0.61 ns | -1.486 ns with the fitted wire model (place-12: -0.084 ns with the platform's model) | run place-14 |
| hold at placement, ff | met | +0.013 ns | run place-14 |
| flops behind clock gates | at least 90% | 96.1% | `checks/clock_gating` on the route stage of run route-05 |
| clock insertion, clk_core, ss | 3.5 ns | 4.275 ns | `checks/clock_check.tcl` on run cts-08 |
| clock skew, clk_core, ss / ff | 0.7 ns | 0.525 / 0.212 ns | `checks/clock_check.tcl` on run cts-08 |
| hold buffers | under 8% of cell area | 0.26% (174 buffers) | `checks/hold_buffers.tcl` on the route stage of run route-05 |
| setup at global route after repair, ss | met | -2.272 ns (cts-08: -2.186 ns) | fresh route of the split stage, run cts-10 |
| detailed-route violations | none | 155 after iteration 16 (36 at the turned banks), 340 after the antenna round | run route-05 |
| final netlist equal to the RTL, register by register | proved | pass | sign-off run of route-05 |
| setup, func, ss / hold, func, ff, sign-off | met | -2.38 ns / pass (route-04: -1.67 / -0.015 ns) | sign-off run of route-05, before the ECO |
| clock-pin slew at tt, sign-off | 150 ps | 128 ps (0 pins over) | sign-off run of route-05 |
| static IR drop per rail | 3% | 0.036% (VDD), 0.024% (VSS) | sign-off run of route-05 |
| idle power / full load | at most 15% | 18.8% (7.90 of 41.99 mW, extracted parasitics) | `checks/idle_power` on the route stage of run route-05 |
| production ECO (hold 60 ps, slew 1.0 ns) | signed off | not started | -- |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A kit in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME` (technology LEF and
RC settings only).

## Test command

    make test

It runs the reference model's unit tests, `signoff run signoff/risley_cpf.toml
--only lock,design,bench,mutants` (with the gating bench as an extra bench), the testbench with the RTL's assertions
compiled in (`checks/bench_assert`), the four-state reset check
(`checks/xcheck`), the flow through placement with the floorplan check, and
`signoff run --early` on the placed database. It ends with one line
`ci: N passed, M failed`. CI (`.ci/run`) calls it. A rehearsal from an empty
checkout and an empty HOME on commit 589929b took 37 minutes with eight
threads and ended `ci: 6 passed, 0 failed` (placed setup -1.486 ns with the
fitted wire model, the figure of run place-14).

`make signoff` builds the whole flow to GDS, runs the project's own checks
on the final database (clock insertion and skew, clock gating, scan shift,
hold buffers, idle power, band sections after the tree and after routing),
and then `signoff run signoff/risley_cpf.toml` with `--record`. `make` also
builds the hand-off views (abstract LEF, a Liberty model for each corner,
netlists and SDC) and checks them with `checks/views_check`; they were
last built on the route stage of run route-05 with its extracted
parasitics, and all seven views passed. `make signoff` itself has not been
run end to end: run route-05 was built from an empty build folder with
`make final`, whose ECO stage did not converge (runs/route-05.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | case generator, generated cases, unit benches, four-state check bench |
| `constraints/` | SDC for the modes `func`, `idle`, `shift` and the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `checks/` | floorplan, clock, gating, scan-shift and four-state reset checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, physical design, review |
| `runs/` | run table and records |

Stages are redone when the content of their inputs changes. `make synth`,
`make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`,
`make route`, `make eco` and `make final` (database, SPEF and GDS) build into
`build/flow`. `make scan-check`, `make gating-check`, `make clock-check`,
`make hold-check`, `make power-check` and `make section-check` run the
project's own checks on a database. The route and ECO stages take their own
thread count (`ROUTE_THREADS`, default the flow's).

The checks it makes are not
repeated by any script here; the project's own scripts cover only what it
does not measure (scan shift, clock gating, clock insertion and skew,
hold-buffer share, idle power ratio, floorplan and scan targets, the
hand-off views, the four-state reset check).
