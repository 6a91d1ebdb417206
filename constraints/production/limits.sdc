# -----------------------------------------------------------------------------
# limits.sdc  Production revision's hold uncertainty and transition limit
# -----------------------------------------------------------------------------
# Read after a mode's sample constraints, whose values these replace. The
# production stepping's qualification raises hold uncertainty from 40 to 60 ps
# on both clocks and lowers the maximum transition from 1.5 to 1.0 ns.

set_clock_uncertainty -hold 0.06 [get_clocks clk_core]
set_clock_uncertainty -hold 0.06 [get_clocks clk_nav]

set_max_transition 1.0 [current_design]
