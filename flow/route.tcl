# -----------------------------------------------------------------------------
# route.tcl  Decap, detailed routing, antenna check and fill
# -----------------------------------------------------------------------------
source flow/setup.tcl
read_db $out/grt.odb

set block [ord::get_db_block]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_routing_layers -signal met1-met4 -clock met1-met4
read_guides $out/grt.guide

# =============================================================================
# Net names
# =============================================================================
# The tree's buffers and their output nets were given one name each. A
# Verilog reader cannot hold a net and an instance of the same name, and a
# SPEF reader takes the net's nodes for the instance's pins, so such a net
# takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "net ${name}_net exists already"
        }
        $net rename ${name}_net
        incr renamed
    }
}
puts "route: $renamed nets renamed apart from instances"

# =============================================================================
# Decap and fill
# =============================================================================
# Decap cells take the free rows ahead of routing, and plain fill closes the
# gaps that remain. Neither has a signal pin, so the guides stay valid.
# One call takes both lists, because decap cells alone cannot close every
# gap (DPL-0002 on a 29-site gap beside a tap).
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed routing
# =============================================================================
# The count fell to about 800 by the twelfth iteration and then by 1% to 10%
# an iteration, most of the rest at the pins of the turned banks (run
# route-02), so the stage stops after iteration 16 and reports what is left.
detailed_route \
    -output_drc $out/route_drc.rpt \
    -droute_end_iter 16 \
    -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# =============================================================================
# Antennas
# =============================================================================
# The routed database is kept ahead of the antenna rounds, so that a stage
# that stops there can be taken up again without a new detailed route
checkpoint route_drt
source flow/antennas.tcl
# One round here and one in the ECO stage: each round reruns the router's
# first passes over the whole block
antenna_rounds 1 $fill_cells $out/route_drc.rpt
set violations [detailed_route_num_drvs]

# =============================================================================
# Checks and reports
# =============================================================================
check_antennas -report_file $out/route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Extraction drops the router's patches, so the database is written first
checkpoint route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef -corner slow $out/route.spef
read_spef -corner fast $out/route.spef

# Port budgets count from the mean clock arrival, which the parasitics move
read_sdc constraints/flow.sdc

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set metrics [open $out/route_metrics.txt w]
puts $metrics [format "drc_violations   %d" $violations]
puts $metrics [format "antenna_nets     %d" $antenna_nets]
puts $metrics [format "setup_wns_ss_ns  %.3f" $setup_wns]
puts $metrics [format "setup_tns_ss_ns  %.3f" $setup_tns]
puts $metrics [format "hold_wns_ff_ns   %.3f" $hold_wns]
close $metrics
puts [exec cat $out/route_metrics.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/route_hold.rpt
