# -----------------------------------------------------------------------------
# func.sdc  Production revision, functional mode
# -----------------------------------------------------------------------------
source constraints/func.sdc
source constraints/production/limits.sdc
