# -----------------------------------------------------------------------------
# risley_cpf.toml  Sign-off configuration of the sample revision
# -----------------------------------------------------------------------------
include = ["signoff/risley_cpf.limits.toml", "signoff/risley_cpf_design.toml"]

# The flow's build folder; -D flow=FOLDER signs off a copy of another stage
[vars]
flow        = "build/flow"
constraints = "constraints"
