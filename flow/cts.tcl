# -----------------------------------------------------------------------------
# cts.tcl  Clock trunk, clock trees and timing repair
# -----------------------------------------------------------------------------
source flow/setup.tcl
read_db $out/place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# =============================================================================
# Constraints, read strictly
# =============================================================================
# Read once before the tree and again after it, when the port budgets move
# to the registers' mean clock arrival.
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc constraints/flow.sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages] > 0} {
        error "constraints/flow.sdc names objects that are not in the design"
    }
}
read_constraints

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# =============================================================================
# Clock gates
# =============================================================================
# Every gate drives the root of its own tree, so all are taken to the
# strongest size before the trees are built.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates at sdlclkp_4"
source flow/clock_gates.tcl

# =============================================================================
# clk_core trunk
# =============================================================================
# A clkbuf_16 at the south pin drives the trunk up the centre gap to a second
# clkbuf_16 at the centre of the band, where the tree starts.
set south_top    0
set north_bottom [[$block getDieArea] yMax]
set middle       [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}

set pin     [[$block findBTerm clk_core] getBBox]
set trunk_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set first_row_y [microns [expr {[[$block getCoreArea] yMin] + 1000}]]
set band_y  [microns [expr {($south_top + $north_bottom) / 2}]]

set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_buffer -net clk_core \
    -location [list $trunk_x $first_row_y] -buffer_name clk_core_trunk_root -net_name clk_core_tree]]
set tree_net [[$trunk_root findITerm X] getNet]
set trunk_tap [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_buffer -net [$tree_net getName] \
    -location [list $trunk_x $band_y] -buffer_name clk_core_trunk_tap -net_name clk_core_trunk]]
set trunk_net [[$trunk_root findITerm X] getNet]
puts [format "cts: trunk %s at x %.2f from %.2f to %.2f um" [$trunk_net getName] $trunk_x $first_row_y $band_y]

# Trunk at double width and spacing on every signal layer
create_ndr -name clock_trunk \
    -width   {met1 0.28 met2 0.28 met3 0.60 met4 0.60} \
    -spacing {met1 0.28 met2 0.28 met3 0.60 met4 0.60}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# =============================================================================
# clk_nav root
# =============================================================================
# The port's driver would otherwise see the whole wire to the tree's root
set pin [[$block findBTerm clk_nav] getBBox]
set nav_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_buffer -net clk_nav \
    -location [list [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] $first_row_y] \
    -buffer_name clk_nav_root -net_name clk_nav_tree]]

# =============================================================================
# Clock trees
# =============================================================================
source flow/clock_tree.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# =============================================================================
# Port budgets after the tree
# =============================================================================
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_latency -scenes slow > $out/cts_latency_ss.rpt
report_clock_latency -scenes fast > $out/cts_latency_ff.rpt

set setup_before [sta::worst_slack -max -corner slow]
set hold_before  [sta::worst_slack -min -corner fast]
puts [format "cts: after the tree, setup WNS %.3f ns at ss, hold WNS %.3f ns at ff" $setup_before $hold_before]

# =============================================================================
# Timing repair
# =============================================================================
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / 1e6}]
}

repair_design -slew_margin 10 -cap_margin 10

# Setup repair against the propagated clocks, before hold repair takes the
# slack that remains. Buffering is left out: here it strung up to 40 buf_1
# along one lane path, which legalisation then stretched (WNS -1.34 ns after
# repair, -3.77 ns after hold repair and detailed placement).
repair_timing -setup -setup_margin 0.0 -max_passes 100 -repair_tns 30 -skip_buffering

set area_before_hold [cell_area $block]
set instances_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
set hold_buffers [expr {[llength [$block getInsts]] - $instances_before_hold}]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# =============================================================================
# Checks and reports
# =============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement

set cell_area_after [cell_area $block]
set hold_area [expr {$cell_area_after - $area_before_hold}]
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set hold_wns_ss [sta::worst_slack -min -corner slow]

set metrics [open $out/cts_metrics.txt w]
puts $metrics [format "setup_wns_ss_ns       %.3f" $setup_wns]
puts $metrics [format "setup_tns_ss_ns       %.3f" $setup_tns]
puts $metrics [format "hold_wns_ff_ns        %.3f" $hold_wns]
puts $metrics [format "hold_wns_ss_ns        %.3f" $hold_wns_ss]
puts $metrics [format "hold_buffers          %d" $hold_buffers]
puts $metrics [format "hold_buffer_area_um2  %.1f" $hold_area]
puts $metrics [format "hold_buffer_area_pct  %.2f" [expr {100.0 * $hold_area / $cell_area_after}]]
puts $metrics [format "cell_area_um2         %.1f" $cell_area_after]
close $metrics
puts [exec cat $out/cts_metrics.txt]

report_clock_latency -scenes slow >> $out/cts_latency_ss.rpt
report_clock_latency -scenes fast >> $out/cts_latency_ff.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/cts_setup.rpt
checkpoint cts
