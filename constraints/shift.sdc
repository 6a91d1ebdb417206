# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------
set cpf_mode shift
source constraints/risley_cpf.sdc

# The tester holds both resets released while it shifts: test_mode hands
# each domain's reset straight to its flops (cpf_reset_sync), so a reset
# edge during shift would clear the chains. Timed as data on the tester's
# clock, rst_core_n reached the clk_nav synchronizer of the core reset state
# under the crossings' 12 ns bound after its 16 ns tester budget (route-04
# sign-off: -14.71 ns), a path that shifting never exercises.
set_case_analysis 1 [get_ports {rst_core_n rst_nav_n}]
