{
  "top": "risley_cpf",
  "files": [
    "rtl/cpf_pkg.sv",
    "rtl/cpf_clock_gate.sv",
    "rtl/cpf_sync.sv",
    "rtl/cpf_reset_sync.sv",
    "rtl/cpf_sram_bank.sv",
    "rtl/cpf_reciprocal.sv",
    "rtl/cpf_mac_lane.sv",
    "rtl/cpf_discriminator.sv",
    "rtl/cpf_estimator.sv",
    "rtl/cpf_ingest.sv",
    "rtl/cpf_scheduler.sv",
    "rtl/cpf_kalman.sv",
    "rtl/cpf_output.sv",
    "rtl/cpf_sideband.sv",
    "rtl/cpf_async_fifo.sv",
    "rtl/risley_cpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.219, "target_ns": 12.219},
    {"port": "clk_nav", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_nav_n", "active": "low", "sync": false}],
  "bench": {
    "top": "risley_cpf_tb",
    "files": ["tb/risley_cpf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=hazard",
      "+test=limits",
      "+test=cancellation",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_nav",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_adjacent",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpf_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": 32.0},
  "lineage": {"kind": "own", "documents": ["Bit-serial FIR filters with power-of-two coefficients"]}
}
