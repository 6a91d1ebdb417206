# -----------------------------------------------------------------------------
# grt.tcl  Global route and repair with its parasitics
# -----------------------------------------------------------------------------
source flow/setup.tcl
read_db $out/cts.odb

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
# Clocks take every signal layer. Held to met3 and met4, where the band's
# horizontal tracks are full, the global router took a class net of the tree
# round the die's edge (4.5 mm for an 830 um span). On met1 to met4 the same
# tree read -3.45 ns of setup and -0.45 ns of hold before repair, against
# -4.05 and -0.62 ns.
set_routing_layers -signal met1-met4 -clock met1-met4

# Pin access takes tracks on met1 and met2. Adjustments of 0.60 and 0.45
# there overflowed far more than these values. Eased to 0.35 on met1, the
# route had no overflow but handed the detailed router so much met1 that it
# left 50,827 violations, two thirds met1 shorts (run route-01). At 0.50 on
# met1 and 0.10 on met3 the same tree still routes globally without
# overflow, with 17,000 tracks of demand moved from met1 to met3.
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.08

# Die margins
source flow/margins.tcl

# =============================================================================
# Global routing
# =============================================================================
# Congestion is allowed to remain so that the stage always reports it, and
# the stage fails at its end on any overflow that is left.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Overflow from the congestion total of the router's own report
proc route_overflow {route_log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
        error "no congestion total in the global router's report"
    }
    return $overflow
}

proc full_route {} {
    global out
    utl::teeStringBegin
    global_route -congestion_iterations 30 -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose
    return [route_overflow [utl::teeStringEnd]]
}

set overflow [full_route]
puts "grt: overflow $overflow"

# =============================================================================
# Repair with global-route parasitics
# =============================================================================
# The placed estimate missed the routed wire: the tree's repair ended at
# -0.742 ns and the same netlist read -3.574 ns with global-route parasitics
# (run cts-04), its worst cells each driving a long wire at a slew of over
# 1.3 ns. A trial of slew repair and sizing without buffering here reached
# -1.79 ns. Every repair below is followed by legalisation and an
# incremental route of the nets it touched.
proc report_slack {label} {
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "grt: %-22s setup WNS %.3f ns, TNS %.1f ns at ss; hold WNS %.3f ns at ff" $label $wns $tns $hold]
}

proc incremental_route {} {
    global overflow
    global_route -start_incremental
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    # Repeaters on a net across an SRAM land on the macro, up to 240 um
    # from the nearest row, beyond the legaliser's default reach
    detailed_placement -max_displacement {600 600}
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose
    set overflow [route_overflow [utl::teeStringEnd]]
    puts "grt: overflow $overflow after the incremental route"
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_slack "global route"

# The production revision holds every net to 1.0 ns of transition. The base
# is repaired to that limit here, so that slow edges on long wires cost no
# delay and the revision starts from nets that already meet it.
set_max_transition 1.0 [current_design]
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# SRAM address and mask pins
# repair_design leaves some of these pins near their 0.10 ns limit behind
# small repeaters, and with 0.06 ns left 100 of them at up to 0.57 ns behind
# a buf_1 (run clean-05). Each pin over 0.054 ns at ss gets a buf_12 of its
# own, 4 um in front of the pin, which the legaliser places close by.
set sram_pin_limit 0.054
set sram_buffers 0
foreach pin [get_pins {u_bank_*.u_macro/addr0* u_bank_*.u_macro/addr1* u_bank_*.u_macro/wmask0*}] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 0} {
        continue
    }
    if {[get_property $pin slew_max] <= $sram_pin_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$macro getBBox]
    set gap [ord::microns_to_dbu 4.0]
    set best ""
    foreach {distance point} [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]] {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set location $point
        }
    }
    incr sram_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_full_name $net] -load_pins $pin \
        -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
}
puts "grt: $sram_buffers SRAM address and mask pins buffered"
incremental_route
report_slack "after slew repair"

# Setup repair may buffer here: the long wires want repeaters, not larger
# drivers alone
repair_timing -setup -setup_margin 0.0 -max_passes 100 -repair_tns 30 -max_buffer_percent 5
incremental_route
report_slack "after setup repair"

# Hold is left to the ECO stage on extracted parasitics. Here 8 hold
# buffers and 25 resized cells were followed by a legalisation that moved
# cells by 46,000 um in all, an overflow of 2,718 and setup at -19.2 ns
# (run cts-05). The route of the repaired netlist is made afresh in a
# session of its own (flow/grt_route.tcl).
write_db $out/grt_repaired.odb
