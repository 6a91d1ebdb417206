# -----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# -----------------------------------------------------------------------------
set cpf_mode func
source constraints/risley_cpf.sdc
