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

![Placement of run place-04, registers coloured by unit](runs/place-04.png)

The block is **not signed off**. The flow is complete and checked through
placement, where setup still misses by 1.96 ns at ss (run place-04). The
clock-tree and global-route stages exist and were tried once on an earlier
placement (run cts-01), where insertion delay, skew and overflow all missed.
Detailed routing, GDS, the hand-off views and the production ECO have not
been run. RTL freeze is not declared. Every open check stands in
`signoff/pending`.

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | bench workload run, commit 56ac835 |
| testbench runs on RTL | all pass | 10 of 10 | `signoff --only bench`, commit 56ac835 |
| testbench runs with RTL assertions | all pass | 10 of 10 | `checks/bench_assert`, commit 56ac835 |
| line / branch coverage | 90% / 90% | 99.27% / 98.72% | `signoff --only coverage`, commit 13cbab8 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 24 of 30 / 18 of 20 | `signoff --only mutants`, commit 56ac835 |
| gate-level runs on the synthesized netlist | all pass | 10 of 10 | `signoff --only gatesim`, commit 47d1d71 |
| scan shift through every chain | all chains, no SRAM write | 9 of 9, no word changed | run checks-01 |
| cells at synthesis | at most 1.5 x 72,000 | 72,543 | run synth-01 |
| utilization at placement | 45% over usable area | 44.7% | run place-04 |
| band section density | at most 62% | 47.0 / 54.2 / 45.9% | run place-04 |
| setup at placement, func, ss | WNS at least -0.61 ns | -1.958 ns | run place-04 |
| hold at placement, ff | met | +0.012 ns | run place-04 |
| flops behind clock gates | at least 90% | 96.4% (6,220 of 6,449) | run checks-01 |
| clock insertion / skew, clk_core, ss | 3.5 ns / 0.7 ns | 8.47 ns / 3.07 ns | run cts-01 |
| hold buffers | under 8% of cell area | 3.66% (before routing) | run cts-01 |
| global-route overflow | none | 3,473 | run cts-01 |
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
`signoff run --early` on the placed database. A full run took about 21
minutes here with eight threads before the place stage gained its setup
repair, which adds about seven. It ends with one line
`ci: N passed, M failed`. CI (`.ci/run`) calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | case generator, generated cases, unit benches, four-state check bench |
| `constraints/` | SDC for the modes `func`, `idle`, `shift` and the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `checks/` | floorplan check and four-state reset check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, physical design, review |
| `runs/` | run table and records |

Stages are redone when the content of their inputs changes. `make synth`,
`make floorplan`, `make pdn`, `make place`, `make cts` and `make grt` build
into `build/flow`. `make scan-check`, `make gating-check` and
`make clock-check` run the project's own checks on a database.

The sign-off command's `signoff run signoff/risley_cpf.toml` has not been run
in full, since there is no routed database. The checks it makes are not
repeated by any script here; the project's own scripts cover only what it
does not measure (scan shift, clock gating, clock insertion and skew,
floorplan and scan targets, the four-state reset check).
