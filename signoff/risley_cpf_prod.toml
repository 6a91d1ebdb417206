# -----------------------------------------------------------------------------
# risley_cpf_prod.toml  Sign-off configuration of the production revision
# -----------------------------------------------------------------------------
include = ["signoff/risley_cpf.limits.toml", "signoff/risley_cpf_design.toml"]

# The production ECO's folder and the sample's, which it starts from
[vars]
flow        = "build/flow/production"
base        = "build/flow"
constraints = "constraints/production"

# =============================================================================
# Production limits
# =============================================================================
# Hold uncertainty of 60 ps on both clocks. The lower transition limit of
# 1.0 ns is set in the production constraints, which the electrical check
# reads.
[[timing.clock]]
name           = ["clk_core"]
uncertainty_ns = [0.06, 0.35]

[[timing.clock]]
name           = ["clk_nav"]
uncertainty_ns = [0.06, 0.6]

# =============================================================================
# Frozen design
# =============================================================================
[frozen]
start  = "$base/final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the production revision is an ECO on the routed sample: buffers are added and cells resized, while the clock trees, SRAMs, pins and flops stay as they are"

# At most 2% of the sample's 78,330 instances may move
[[goal]]
figure = "cells_moved"
max    = 1566
