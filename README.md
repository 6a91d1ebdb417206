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

![Routed layout of run route-04](runs/route-04.png)

The block is **not signed off**. The latest layout (run route-04, pictured)
was signed off in full in every mode and corner and recorded
(runs/signoff.csv): 22 checks pass, among them gatesim, equiv, rtl,
crossings, structure, placement, power, IR drop, parasitics, corners, sdc
and mutants. Seven are open, each with its figure in `signoff/pending`:
routing and DRC (the router stopped after 16 iterations with 490 markers, 380
of them at the four turned banks, and new nwell spacing markers), LVS (9
shorts and one VDD open), antennas (155 nets), slack (setup -1.67 ns and hold
-0.015 ns in `func`), clock-pin slew (188 ps at tt) and electrical rules.

That layout is the netlist of commit 66179be, whose RTL stores its constant
register bits as constants, placed on banks moved onto the met3 tracks at a
density of 0.55 (run place-11, setup -0.071 ns), given the tree of cts-06,
routed globally in a repair session and afresh in another (setup -2.16 ns,
no overflow), and routed in detail by the flow of commit b65a1ab. The
ECO stage, tried on it, stopped in legalisation because `remove_fillers`
leaves the decap cells in place; the same cause had stopped the antenna
round. Both stages now remove them by master, and have not run since. The tree of commit 99cd41a (run cts-07), with
fewer clones and clock-pin slews within limits at placement, has been taken
only through global routing. The production ECO has not started, and RTL
freeze is not declared.

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | bench workload run, commit 074aaab |
| testbench runs on RTL | all pass | pass (15 of 15 items) | sign-off run of route-04 |
| line / branch coverage | 90% / 90% | 99.76% / 99.27% | sign-off run of route-04 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (the control at 90% by the main bench alone) | sign-off run of route-04 |
| MAC lane equal to its previous form | proved | proved (SAT), 10 M random issues agree | `make -C tests/lane`, commit 8b5d6d4 |
| gate-level runs on synthesized and final netlists | all pass | pass | sign-off run of route-04 |
| final netlist equal to the synthesized one | proved | proved (scan held at 0) | sign-off run of route-04 |
| scan shift through every chain | all chains, no SRAM write | 9 of 9, no word changed | run checks-01 (placed netlist) |
| cells at synthesis | at most 1.5 x 72,000 | 74,380 | sign-off run of route-04 |
| utilization at placement | 45% over usable area | 44.9% | run place-11 |
| band section density after placement | at most 62% | 52.1 / 48.0 / 61.3% | run place-11 |
| band section density after the tree | at most 62% | 56.4 / 53.3 / 69.0% (cts-06), 56.5 / 52.5 / 68.7% (cts-07) | runs cts-06, cts-07 |
| setup at placement, func, ss | WNS at least -0.61 ns | -0.071 ns | run place-11 |
| hold at placement, ff | met | +0.012 ns | run place-11 |
| flops behind clock gates | at least 90% | 96.2% | `make gating-check` on the tree of run cts-04 |
| clock insertion, clk_core, ss | 3.5 ns | 4.39 ns (cts-06), 4.24 ns (cts-07) | `checks/clock_check.tcl` |
| clock skew, clk_core, ss / ff | 0.7 ns | 0.623 / 0.251 ns (cts-06), 0.456 / 0.209 ns (cts-07) | `checks/clock_check.tcl` |
| hold buffers | under 8% of cell area | 0.25% (164 buffers, before routing) | run cts-06 |
| setup at global route after repair, ss | met | -2.160 ns (cts-06), -2.480 ns (cts-07) | fresh route of the split stage |
| detailed-route violations | none | 490 after iteration 16, 380 at the turned banks | run route-04 |
| final netlist equal to the RTL, register by register | proved | pass | sign-off run of route-04 |
| setup, func, ss / hold, func, ff, sign-off | met | -1.67 / -0.015 ns (route-02: -7.11 ns, hold -1.09 ns at ss) | sign-off run of route-04 |
| clock-pin slew at tt, sign-off | 150 ps | 188 ps (616 pins over) | sign-off run of route-04 |
| static IR drop per rail | 3% | passes | sign-off run of route-04 |
| idle power / full load | at most 15% | 25.8% (global-route estimate) | `checks/idle_power --estimate` on the global route of cts-04 |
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
checkout and an empty HOME on commit c011c45 took 33 minutes with eight
threads and ended `ci: 6 passed, 0 failed` (placed setup -0.071 ns, the
figure of run place-11).

`make signoff` builds the whole flow to GDS, runs the project's own checks
on the final database (clock insertion and skew, clock gating, scan shift,
hold buffers, idle power, band sections after the tree and after routing),
and then `signoff run signoff/risley_cpf.toml` with `--record`. `make` also
builds the hand-off views (abstract LEF, a Liberty model for each corner,
netlists and SDC) and checks them with `checks/views_check`; those rules
have run only on the tree of run cts-04, with estimated parasitics.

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
