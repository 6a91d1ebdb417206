# -----------------------------------------------------------------------------
# idle.sdc  Idle mode constraints, no epochs arriving
# -----------------------------------------------------------------------------
set cpf_mode idle
source constraints/risley_cpf.sdc
