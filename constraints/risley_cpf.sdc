# -----------------------------------------------------------------------------
# risley_cpf.sdc  Clocks, port budgets and crossings for every mode
# -----------------------------------------------------------------------------
# The mode file sets cpf_mode to func, idle, shift or flow before sourcing this.

# =============================================================================
# Clocks
# =============================================================================
if {$cpf_mode eq "shift"} {
    set core_period 40.0
    set nav_period  40.0
} else {
    set core_period 12.219
    set nav_period  20.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_nav  -period $nav_period  [get_ports clk_nav]

set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold  0.04 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_nav]
set_clock_uncertainty -hold  0.04 [get_clocks clk_nav]

# =============================================================================
# Mode settings
# =============================================================================
switch $cpf_mode {
    func {
        # Functional mode: scan shift and the reset bypass are off
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    idle {
        # Functional mode with no epochs arriving, for idle power and timing
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports cor_valid]
    }
    shift {
        # Scan shift: every flop loads from its scan input and the tester drives the resets
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
    }
    default {
        error "cpf_mode must be func, idle, shift or flow, not $cpf_mode"
    }
}

# =============================================================================
# Drivers, loads and limits
# =============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {nav_valid nav_data*}]
set_max_transition 1.5 [current_design]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries the wider derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set nav_arrival  [at_mean_arrival clk_nav]

set cor_inputs   [get_ports {cor_valid cor_config cor_channel* cor_data*}]
set cor_outputs  [get_ports {cor_ready side_valid side_channel* side_cn0* side_lock*}]
set nav_inputs   [get_ports nav_ready]
set nav_outputs  [get_ports {nav_valid nav_data*}]
set test_inputs  [get_ports {scan_en test_mode}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set nav_scan_in  [get_ports {scan_in[8]}]
set nav_scan_out [get_ports {scan_out[8]}]

if {$cpf_mode eq "shift"} {
    # Tester pins, 40% of the 40 ns shift cycle on every port
    set_input_delay  {*}$core_arrival -max 16.0 [concat $cor_inputs $test_inputs $core_scan_in]
    set_input_delay  {*}$core_arrival -min 0.0  [concat $cor_inputs $test_inputs $core_scan_in]
    set_input_delay  {*}$core_arrival -max 16.0 [get_ports rst_core_n]
    set_input_delay  {*}$core_arrival -min 0.0  [get_ports rst_core_n]
    set_input_delay  {*}$nav_arrival  -max 16.0 [concat $nav_inputs $nav_scan_in [get_ports rst_nav_n]]
    set_input_delay  {*}$nav_arrival  -min 0.0  [concat $nav_inputs $nav_scan_in [get_ports rst_nav_n]]
    set_output_delay {*}$core_arrival -max 16.0 [concat $cor_outputs $core_scan_out]
    set_output_delay {*}$core_arrival -min 0.0  [concat $cor_outputs $core_scan_out]
    set_output_delay {*}$nav_arrival  -max 16.0 [concat $nav_outputs $nav_scan_out]
    set_output_delay {*}$nav_arrival  -min 0.0  [concat $nav_outputs $nav_scan_out]
} else {
    # West edge, correlator stream and sideband
    set_input_delay  {*}$core_arrival -max 4.9  $cor_inputs
    set_input_delay  {*}$core_arrival -min 0.0  $cor_inputs
    set_output_delay {*}$core_arrival -max 5.5  $cor_outputs
    set_output_delay {*}$core_arrival -min 0.0  $cor_outputs

    # East edge, navigation processor
    set_input_delay  {*}$nav_arrival  -max 10.0 $nav_inputs
    set_input_delay  {*}$nav_arrival  -min 0.0  $nav_inputs
    set_output_delay {*}$nav_arrival  -max 10.0 $nav_outputs
    set_output_delay {*}$nav_arrival  -min 0.0  $nav_outputs

    # South edge, test pins at a third of the core period. scan_en and
    # test_mode come straight from tester registers and fan out to every flop
    # and reset mux, so they are given the first sixth of the cycle.
    set_input_delay  {*}$core_arrival -max 2.0  $test_inputs
    set_input_delay  {*}$core_arrival -min 0.0  $test_inputs
    set_input_delay  {*}$core_arrival -max 4.0  $core_scan_in
    set_input_delay  {*}$core_arrival -min 0.0  $core_scan_in
    set_input_delay  {*}$nav_arrival  -max 4.0  $nav_scan_in
    set_input_delay  {*}$nav_arrival  -min 0.0  $nav_scan_in
    set_output_delay {*}$core_arrival -max 4.0  $core_scan_out
    set_output_delay {*}$core_arrival -min 0.0  $core_scan_out
    set_output_delay {*}$nav_arrival  -max 4.0  $nav_scan_out
    set_output_delay {*}$nav_arrival  -min 0.0  $nav_scan_out

    # Reset pins start their paths at zero; the bound below is what holds them
    set_input_delay  {*}$core_arrival 0.0 [get_ports rst_core_n]
    set_input_delay  {*}$nav_arrival  0.0 [get_ports rst_nav_n]

    # The resets are asynchronous at the pins and enter through cpf_reset_sync,
    # so only a bound on their wire to the first stage is kept
    set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_nav_n}] \
        -to [get_pins {u_core_reset.q1_reg/D u_nav_reset.q1_reg/D}]
    # No hold check on asynchronous reset pins, whose edges have no clock
    set_false_path -hold -from [get_ports {rst_core_n rst_nav_n}]
}

if {$cpf_mode eq "flow"} {
    # With the test pins free, they also launch on clk_nav for that domain's flops
    set_input_delay  {*}$nav_arrival  -max 2.0  -add_delay $test_inputs
    set_input_delay  {*}$nav_arrival  -min 0.0  -add_delay $test_inputs
    # The test pins hold still while either clock runs, so a launch on one
    # clock is not timed into the other clock's flops and ports
    set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks clk_nav]
    set_false_path -from [get_clocks clk_nav] -through $test_inputs -to [get_clocks clk_core]
    # The test controls switch only between shift cycles, so the flow holds
    # them to the shift period less the tester's 16 ns rather than to a core
    # cycle
    set_max_delay 24.0 -from $test_inputs
}

# =============================================================================
# Crossings between clk_core and clk_nav
# =============================================================================
# Every path between the two clocks enters a cpf_sync first stage (Gray
# pointers, reset states) or a clk_nav register that the synchronized write
# pointer qualifies (FIFO data), so each is bounded to under one core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_nav]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_nav] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, so it is not checked on the crossings
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_nav]
set_false_path -hold -from [get_clocks clk_nav] -to [get_clocks clk_core]
