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

![Placement of run place-08, registers coloured by unit](runs/place-08.png)

The block is **not signed off**. The flow runs from synthesis through the
clock tree and a global route without overflow (runs place-08 and cts-04, on
the floorplan grown in commit c6f2729). Setup misses by 0.73 ns after
placement and by 0.74 ns after the tree at ss in the flow's constraints, and
by 3.57 ns with global-route parasitics, which no stage repairs yet (a trial
repair reached -1.79 ns, run route-01). The `clk_core` insertion delay
(4.47 ns) misses its 3.5 ns target; skew is met. The first detailed route did
not converge (50,827 violations after three iterations, mostly met1 shorts,
run route-01), so there is no routed database, no GDS and no whole sign-off run.
The hand-off views and the production ECO have not been run, and RTL freeze
is not declared. Every open check stands in `signoff/pending`.

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | bench workload run, commit 8b5d6d4 |
| testbench runs on RTL | all pass | 11 of 11 | `signoff --only bench`, commit 35faf28 |
| testbench runs with RTL assertions | all pass | 11 of 11 | `checks/bench_assert`, commit 35faf28 |
| line / branch coverage | 90% / 90% | 99.76% / 99.27% | `signoff --only coverage`, commit 35faf28 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 25 of 30 / 18 of 20 | `signoff --only mutants`, commit 35faf28 (runs/bench-02.rst) |
| MAC lane equal to its previous form | proved | proved (SAT), 10 M random issues agree | `make -C tests/lane`, commit 8b5d6d4 |
| gate-level runs on the synthesized netlist | all pass | 10 of 10 | `signoff --only gatesim`, commit 47d1d71 |
| scan shift through every chain | all chains, no SRAM write | 9 of 9, no word changed | run checks-01 |
| cells at synthesis | at most 1.5 x 72,000 | 73,549 | synthesis of commit 8b5d6d4 (`build/flow/synth_stat.rpt`) |
| utilization at placement | 45% over usable area | 44.8% | run place-08 |
| band section density | at most 62% | 51.6 / 47.5 / 60.4% | run place-08 |
| setup at placement, func, ss | WNS at least -0.61 ns | -0.727 ns | run place-08 |
| hold at placement, ff | met | +0.012 ns | run place-08 |
| flops behind clock gates | at least 90% | 96.2% | `make gating-check` on the tree of run cts-04 |
| clock insertion, clk_core, ss | 3.5 ns | 4.47 ns | `checks/clock_check.tcl`, run cts-04 |
| clock skew, clk_core, ss / ff | 0.7 ns | 0.378 / 0.151 ns | `checks/clock_check.tcl`, run cts-04 |
| hold buffers | under 8% of cell area | 0.20% (130 buffers, before routing) | run cts-04 |
| global-route overflow | none | 0 | run cts-04 |
| detailed-route violations | none | 50,827 after three iterations, stopped | run route-01 |
| setup at global route, ss | met | -3.574 ns | run cts-04 |
| static IR drop per rail | 3% | not run | -- |
| idle power / full load | at most 15% | not run | -- |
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
--only lock,design,bench,mutants`, the testbench with the RTL's assertions
compiled in (`checks/bench_assert`), the four-state reset check
(`checks/xcheck`), the flow through placement with the floorplan check, and
`signoff run --early` on the placed database. It ends with one line
`ci: N passed, M failed`. CI (`.ci/run`) calls it. A rehearsal from an empty
checkout and an empty HOME on commit 331b917 took about 29 minutes with
eight threads (25 of them in the flow) and ended `ci: 6 passed, 0 failed`.

`make signoff` builds the whole flow to GDS, runs the project's own clock,
gating and scan checks on the final database, and then `signoff run
signoff/risley_cpf.toml` with `--record`.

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
`make route` and `make final` (database and GDS) build into `build/flow`. `make scan-check`, `make gating-check` and
`make clock-check` run the project's own checks on a database.

The checks it makes are not
repeated by any script here; the project's own scripts cover only what it
does not measure (scan shift, clock gating, clock insertion and skew,
floorplan and scan targets, the four-state reset check).
