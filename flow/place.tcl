# -----------------------------------------------------------------------------
# place.tcl  Timing-driven placement, repair and scan stitching
# -----------------------------------------------------------------------------
source flow/setup.tcl
read_db $out/pdn.odb

set block [ord::get_db_block]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# =============================================================================
# Constraints, read strictly
# =============================================================================
# A constraint that names nothing only warns in OpenSTA, so the warnings are
# caught and the stage stops on them.
sta::redirect_string_begin
read_sdc constraints/flow.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages] > 0} {
    error "constraints/flow.sdc names objects that are not in the design"
}

# =============================================================================
# Macros and supplies
# =============================================================================
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        error "macro [$inst getName] is off the 5 nm manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "place: [llength $macros] macros fixed, inside the core and apart"

proc check_supplies {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
check_supplies $block

# =============================================================================
# Global placement
# =============================================================================
# At a target of 0.60 the Kalman engine packed the band's centre, and global
# routing overflowed there (3,362 after the tree on place-04). A flat 0.50
# pushed logic into the gaps between the SRAMs and overflowed more (9,631).
# At 0.60 the east section filled to 60% and the tree and repair took it to
# 68%, where the routed layout kept its shorts (route-02), so the target is
# 0.55, and the placer inflates the cells where its own congestion estimate
# runs high.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.55

# =============================================================================
# Scan chains
# =============================================================================
# Nine chains: eight on clk_core and one on clk_nav, stitched by location.
# Scan flops with an enable (sedfxtp) join the chains like the others.
# Each flop's clock is traced back through clock gates and buffers to its
# port, so that no chain mixes clocks.
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                set name [[$input getMTerm] getName]
                if {[$input isInputSignal] && $name in {CLK A} && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__s*df* $master]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$port ni {clk_core clk_nav}} {
        error "scan flop [$inst getName] is clocked from '$port', not from a clock port"
    }
    dict lappend scan_flops $port $inst
}

# A synchroniser's first stage takes its D from another clock's flop or from
# a reset pin, and must not end a chain.
proc first_stage {inst port} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]]} {
            set source_clock [[[$iterm getInst] findITerm CLK] getNet]
            if {$source_clock ne "NULL" && [clock_port $source_clock] ne $port} {
                return 1
            }
        }
    }
    return 0
}

# Chains by clock: clk_core flops are cut into eight slices of equal count
# from west to east; each slice runs north in its west half and back south in
# its east half, so that both ends sit near the south edge.
proc order_slice {flops} {
    set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} [lrange $sorted $half end]]
    return [concat $west $east]
}

set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $scan_flops clk_core]]
set chains {}
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
    set length [expr {[llength $core_flops] / 8 + ($chain < [llength $core_flops] % 8)}]
    lappend chains [list clk_core [order_slice [lrange $core_flops $first [expr {$first + $length - 1}]]]]
    incr first $length
}
lappend chains [list clk_nav [order_slice [dict get $scan_flops clk_nav]]]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block scan_en]
set report [open $out/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s" chain clock flops last]
set index 0
foreach entry $chains {
    lassign $entry clock flops
    if {[llength $flops] == 0} {
        error "scan chain $index on $clock has no flops"
    }

    # End on a flop that is no synchroniser's first stage
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [first_stage [lindex $flops $last] $clock]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan chain $index holds only synchroniser first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm Q] connect $previous
        }
    }

    # The RTL ties scan_out low; the tie is replaced by the chain's last flop
    set output [$block findBTerm "scan_out\[$index\]"]
    set tie [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
        if {[llength [lsearch -all -not -exact [lmap iterm [$tie_cell getITerms] {$iterm getNet}] NULL]] <= 2} {
            odb::dbInst_destroy $tie_cell
        }
    }
    puts $report [format "%-6d %-9s %6d  %-40s" $index $clock [llength $flops] [[lindex $flops end] getName]]
    incr index
}
close $report
puts "place: scan chains"
puts [exec cat $out/scan_chains.rpt]

# =============================================================================
# Repair and legalisation
# =============================================================================
estimate_parasitics -placement

# scan_en and the reset nets reach thousands of pins; a fanout limit in this
# session makes repair_design build them as trees rather than chains
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
global_connect

# Setup repair on the placed netlist: sizing and buffering of the lanes'
# high-fanout op selects took WNS from -2.78 to -1.44 ns in a trial (run place-03)
repair_timing -setup -setup_margin 0.0 -max_passes 200

# Rebuffering can string tens of buf_1 along a side branch that later becomes
# critical (33 in series on a lane's stage-1 path in place-04). Runs of three
# or more such buffers are removed, and the paths are sized again without
# buffering.
proc buffer_runs {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set run [list $inst]
        foreach side {A X} {
            set current $inst
            while 1 {
                set net [[$current findITerm $side] getNet]
                set next ""
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other ne $current && [string match rebuffer* [$other getName]] &&
                        [[$iterm getMTerm] getName] eq [expr {$side eq "A" ? "X" : "A"}] &&
                        [llength [$net getITerms]] == 2} {
                        set next $other
                    }
                }
                if {$next eq "" || $next in $run} {
                    break
                }
                lappend run $next
                set current $next
            }
        }
        if {[llength $run] >= 3} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set runs [buffer_runs $block]
puts "place: [llength $runs] buffers in runs of three or more"
if {[llength $runs] > 0} {
    remove_buffers {*}$runs
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -max_passes 100 -skip_buffering
}
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# Legalisation cost the repaired paths about 0.1 ns (-0.631 to -0.727 ns in
# place-08), so they are sized again on the legal placement, and the cells
# that grew are legalised once more.
# Buffers that drive a single load are taken off the violating paths first.
# The placer's own repair leaves them behind on nets that later became
# critical: route-05's worst path passed 14 buffers (3.7 ns), 6 of them
# with one load. On run place-13 the 322 such buffers were removed, and
# sizing then took setup from -1.81 to -1.12 ns (TNS -414 to -246 ns).
proc single_load_buffers {} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL" || ![$cell is_buffer]} {
                continue
            }
            set output [get_pins -of_objects $inst -filter "direction == output"]
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            if {[llength $loads] == 1} {
                dict set names [get_full_name $inst] 1
            }
        }
    }
    return [dict keys $names]
}
estimate_parasitics -placement
set single [single_load_buffers]
puts "place: [llength $single] buffers with a single load on violating paths"
if {[llength $single] > 0} {
    remove_buffers {*}$single
    estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0.0 -max_passes 100 -skip_buffering
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Checks and reports
# =============================================================================
check_supplies $block
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts -nonewline $unconstrained
if {[string trim $unconstrained] ne ""} {
    error "unconstrained endpoints after placement"
}

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set metrics [open $out/place_metrics.txt w]
puts $metrics [format "setup_wns_ss_ns %.3f\nsetup_tns_ss_ns %.3f\nhold_wns_ff_ns  %.3f" $setup_wns $setup_tns $hold_wns]
close $metrics
puts [format "place: setup WNS %.3f ns, TNS %.3f ns at ss; hold WNS %.3f ns at ff" $setup_wns $setup_tns $hold_wns]
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place_setup.rpt
checkpoint place
