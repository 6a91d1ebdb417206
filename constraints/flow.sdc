# -----------------------------------------------------------------------------
# flow.sdc  Flow constraints with the test pins free
# -----------------------------------------------------------------------------
set cpf_mode flow
source constraints/risley_cpf.sdc
