# -----------------------------------------------------------------------------
# grt_route.tcl  Global route of the repaired netlist and antennas
# -----------------------------------------------------------------------------
source flow/setup.tcl
read_db $out/grt_repaired.odb

set block [ord::get_db_block]
set_dont_use $dont_use_cells
source $platform/setRC.tcl

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/flow.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages] > 0} {
    error "constraints/flow.sdc names objects that are not in the design"
}

# =============================================================================
# Layers and capacity
# =============================================================================
# met1 and met2 keep the repair session's derating (flow/grt.tcl). met3 and
# met4 take their full capacity here: with 0.10 and 0.08 the repaired
# netlist of run place-10 overflowed by 84, in the band's centre and mostly on
# met3, while met4 was 39% used; without them the route had no overflow.
set_routing_layers -signal met1-met4 -clock met1-met4

set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# =============================================================================
# Global routing
# =============================================================================
# The stage fails at its end on any overflow that is left. With 30 rounds
# the route of run cts-12 kept one overflow, a tie net at a pin of est0 on
# the macro's top edge; 100 rounds cleared it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "no congestion total in the global router's report"
}
puts "grt: overflow $overflow"

# =============================================================================
# Antennas
# =============================================================================
# A margin of 30% covers the wire that detailed routing adds to each net
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect

check_antennas -report_file $out/grt_antenna.rpt
set antenna_nets [ant::antenna_violation_count]

# =============================================================================
# Checks and reports
# =============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -global_routing

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set metrics [open $out/grt_metrics.txt w]
puts $metrics [format "setup_wns_ss_ns  %.3f" $setup_wns]
puts $metrics [format "setup_tns_ss_ns  %.3f" $setup_tns]
puts $metrics [format "hold_wns_ff_ns   %.3f" $hold_wns]
puts $metrics [format "overflow         %d" $overflow]
puts $metrics [format "antenna_nets     %d" $antenna_nets]
close $metrics
puts [exec cat $out/grt_metrics.txt]

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/grt_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/grt_setup.rpt
write_guides $out/grt.guide

# A congested route is kept under its own name for inspection, so that make
# never takes it for a finished stage
if {$overflow > 0} {
    checkpoint grt_congested
    error "global routing left an overflow of $overflow"
}
checkpoint grt
