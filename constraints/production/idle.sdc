# -----------------------------------------------------------------------------
# idle.sdc  Production revision, idle mode, no epochs arriving
# -----------------------------------------------------------------------------
source constraints/idle.sdc
source constraints/production/limits.sdc
