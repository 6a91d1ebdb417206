# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------
set cpf_mode shift
source constraints/risley_cpf.sdc
