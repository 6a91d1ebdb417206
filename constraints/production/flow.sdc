# -----------------------------------------------------------------------------
# flow.sdc  Production revision, flow constraints with the test pins free
# -----------------------------------------------------------------------------
source constraints/flow.sdc
source constraints/production/limits.sdc
