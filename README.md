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

![Routed layout of run route-02](runs/route-02.png)

The block is **not signed off**. A first routed layout exists (run
route-02): the global route of run cts-04 at the derating of commit 94911f6,
routed in detail with the route stage of commit abe9595 and stopped after
iteration 8 with 1,119 router violations, then streamed to GDS and signed off
in full in every mode and corner. Its tree nets were renamed apart from their
buffers by a short script, as `flow/route.tcl` now does, before that run.
The sign-off run (runs/signoff.csv) gives setup -7.11 ns and hold -1.09 ns
at ss in `func`, with misses in routing, antennas, DRC, LVS shorts, clocks,
electrical rules, crossings and the RTL comparison. Every miss stands in
`signoff/pending` with its figure.

The flow files of this commit carry the fixes that followed (placement
sizing after legalisation, latency pads at the 95th percentile, clocks on
met1 to met4, repair at global route in its own session, antenna rounds after
the detailed route, nets renamed before extraction, an ECO stage on the
routed database, hand-off views). They have run through the clock tree (runs
place-09 and cts-05) and through setup repair at global route; the split
global route, the route, ECO, GDS and view stages of this commit have not
run to their end. The production ECO has not started, and RTL freeze is not
declared.

## Targets and results

The targets of the specification are given against the measured results,
with the run or commit that gave each.

| Target | Limit | Measured | Source |
|---|---|---|---|
| update interval | at most 32 core cycles | 32.00 | bench workload run, commit 074aaab |
| testbench runs on RTL | all pass | 11 of 11 | sign-off run of route-02, commit 074aaab |
| line / branch coverage | 90% / 90% | 99.76% / 99.27% | sign-off run of route-02 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (25 of 30 by the main bench alone) | sign-off run of route-02, gating bench of commit 074aaab |
| MAC lane equal to its previous form | proved | proved (SAT), 10 M random issues agree | `make -C tests/lane`, commit 8b5d6d4 |
| gate-level runs on synthesized and final netlists | all pass | pass | sign-off run of route-02 |
| final netlist equal to the synthesized one | proved | proved (scan held at 0) | sign-off run of route-02 |
| scan shift through every chain | all chains, no SRAM write | 9 of 9, no word changed | run checks-01 (placed netlist) |
| cells at synthesis | at most 1.5 x 72,000 | 73,541 | sign-off run of route-02 |
| utilization at placement | 45% over usable area | 44.9% | run place-09 |
| band section density after placement | at most 62% | 51.8 / 47.7 / 60.4% | run place-09 |
| band section density after the tree | at most 62% | 56.0 / 53.3 / 67.7% | run cts-05 |
| setup at placement, func, ss | WNS at least -0.61 ns | -0.628 ns | run place-09 |
| hold at placement, ff | met | +0.012 ns | run place-09 |
| flops behind clock gates | at least 90% | 96.2% | `make gating-check` on the tree of run cts-04 |
| clock insertion, clk_core, ss | 3.5 ns | 4.37 ns | `checks/clock_check.tcl`, run cts-05 |
| clock skew, clk_core, ss / ff | 0.7 ns | 0.614 / 0.279 ns | `checks/clock_check.tcl`, run cts-05 |
| hold buffers | under 8% of cell area | 0.40% (257 buffers, before routing) | run cts-05 |
| setup at global route after repair, ss | met | -1.825 ns | run cts-05 |
| detailed-route violations | none | 1,119 after iteration 8 | run route-02 |
| setup / hold, func, ss, sign-off | met | -7.11 / -1.09 ns | sign-off run of route-02 |
| static IR drop per rail | 3% | passes | sign-off run of route-02 |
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
checkout and an empty HOME on commit 331b917 took about 29 minutes with
eight threads (25 of them in the flow) and ended `ci: 6 passed, 0 failed`.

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
