# -----------------------------------------------------------------------------
# shift.sdc  Production revision, scan shift mode
# -----------------------------------------------------------------------------
source constraints/shift.sdc
source constraints/production/limits.sdc
