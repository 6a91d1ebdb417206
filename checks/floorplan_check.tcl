# -----------------------------------------------------------------------------
# floorplan_check.tcl  Placed layout against floorplan and scan targets
# -----------------------------------------------------------------------------
# Usage: FLOW_PLACED=build/flow/place.odb [FLOW_STAGE=tree|route] openroad -no_init -exit checks/floorplan_check.tcl

set target_utilization 0.45
set utilization_tolerance 0.02
set section_limit 0.62
set failures 0

proc result {name figure pass} {
    global failures
    puts [format "check: %-34s %-40s %s" $name $figure [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

proc setting {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
        error "setting $name not found in $file"
    }
    return $value
}

proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

proc clip {boxes x0 x1} {
    set clipped {}
    foreach box $boxes {
        lassign $box a b c d
        set a [expr {max($a, $x0)}]
        set c [expr {min($c, $x1)}]
        if {$c > $a} {
            lappend clipped [list $a $b $c $d]
        }
    }
    return $clipped
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# =============================================================================
# Inputs
# =============================================================================
if {![info exists ::env(FLOW_PLACED)] || ![file exists $::env(FLOW_PLACED)]} {
    error "no placed database given in FLOW_PLACED"
}
read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$::env(FLOW_PLACED) holds no block"
}

set flow_utilization [setting flow/floorplan.tcl utilization]
set halo             [setting flow/floorplan.tcl halo]
set macro_gap        [setting flow/floorplan.tcl macro_gap]
set tie_strip        [setting flow/floorplan.tcl tie_strip]
set write_channel    [setting flow/floorplan.tcl write_channel]

# =============================================================================
# Flow settings
# =============================================================================
result "flow utilization setting" $flow_utilization [expr {$flow_utilization == $target_utilization}]
result "flow halo, gap, strip, channel" "$halo $macro_gap $tie_strip $write_channel" \
    [expr {$halo == 10.0 && $macro_gap == 115.0 && $tie_strip == 15.0 && $write_channel == 30.0}]

set channel [open flow/place.tcl]
set place_text [read $channel]
close $channel
set layers_set [regexp -line {^set_routing_layers\s+-signal\s+(\S+)} $place_text -> signal_layers]
result "flow signal layers" [expr {$layers_set ? $signal_layers : "unset"}] [expr {$layers_set && $signal_layers eq "met1-met4"}]

# =============================================================================
# Banks and orientations
# =============================================================================
set expected {
    cov0 MX  cov1 MX  cov2 R0  cov3 R0
    config R90  state MYR90  est0 MXR90  est1 R270
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank_([a-z0-9]+)} [$inst getName] -> bank]} {
        set box [$inst getBBox]
        dict set banks $bank [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
result "banks found" [dict size $banks] [expr {[dict size $banks] == 8}]
dict for {bank orient} $expected {
    if {![dict exists $banks $bank]} {
        error "bank $bank not found in the database"
    }
    set actual [lindex [dict get $banks $bank] 0]
    result "orientation $bank" $actual [expr {$actual eq $orient}]
}

# Rows: turned banks 15 um off both outer edges, upright banks 30 um off the edge
proc bank_box {bank} {
    global banks
    return [lrange [dict get $banks $bank] 1 end]
}
foreach {bank side} {state sw config nw est1 se est0 ne} {
    lassign [bank_box $bank] x0 y0 x1 y1
    set edge_x [expr {[string index $side 1] eq "w" ? $x0 - $core_x0 : $core_x1 - $x1}]
    set edge_y [expr {[string index $side 0] eq "s" ? $y0 - $core_y0 : $core_y1 - $y1}]
    result "tie strips $bank" [format "%.2f %.2f um" $edge_x $edge_y] \
        [expr {abs($edge_x - $tie_strip) < 0.5 && abs($edge_y - $tie_strip) < 1.4}]
}
foreach {bank side} {cov2 s cov3 s cov0 n cov1 n} {
    lassign [bank_box $bank] x0 y0 x1 y1
    set edge [expr {$side eq "s" ? $y0 - $core_y0 : $core_y1 - $y1}]
    result "write channel $bank" [format "%.2f um" $edge] [expr {abs($edge - $write_channel) < 1.4}]
}
foreach row {{state cov2 cov3 est1} {config cov0 cov1 est0}} {
    for {set i 0} {$i < 3} {incr i} {
        set west [lindex $row $i]
        set east [lindex $row [expr {$i + 1}]]
        set gap [expr {[lindex [bank_box $east] 0] - [lindex [bank_box $west] 2]}]
        result "gap $west-$east" [format "%.2f um" $gap] [expr {abs($gap - $macro_gap) < 0.5}]
    }
}

# =============================================================================
# Halos and keep-outs
# =============================================================================
set keepouts {}
dict for {bank entry} $banks {
    lassign [bank_box $bank] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$blockage isSoft]} {
        lappend soft $rect
    } else {
        lappend hard $rect
    }
}
# Two soft blockages in the centre gap, and one in each outer gap from the
# place stage; none elsewhere
set centre 0
foreach rect $soft {
    lassign $rect x0 - x1
    set in_centre [expr {$x0 >= [lindex [bank_box cov2] 2] - 0.01 && $x1 <= [lindex [bank_box cov3] 0] + 0.01}]
    set in_west [expr {$x0 >= [lindex [bank_box state] 2] - 0.01 && $x1 <= [lindex [bank_box cov2] 0] + 0.01}]
    set in_east [expr {$x0 >= [lindex [bank_box cov3] 2] - 0.01 && $x1 <= [lindex [bank_box est1] 0] + 0.01}]
    incr centre $in_centre
    result "soft blockage x" [format "%.1f-%.1f um" $x0 $x1] [expr {$in_centre || $in_west || $in_east}]
}
result "soft blockages in the centre gap" $centre [expr {$centre == 2}]

set intruders 0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "cell [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach zone [concat $keepouts $hard] {
        lassign $zone x0 y0 x1 y1
        lassign $rect a b c d
        if {$a < $x1 - 0.001 && $c > $x0 + 0.001 && $b < $y1 - 0.001 && $d > $y0 + 0.001} {
            incr intruders
            break
        }
    }
    # Fill and decap that routing adds are no logic and are left out
    if {[$master getType] eq "CORE_SPACER" || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
        continue
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
        set added [regexp {^(place|load_slew|wire|max_cap|max_length|split|rebuffer|fanout|input|output|clkbuf|clkpad|clkleaf|clknode|clkgate|clkclass|clkstage|hold|ANTENNA)_?\d+} [$inst getName]]
        set added [expr {$added || [$master getName] eq "sky130_fd_sc_hd__conb_1"}]
        lappend cells [list [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] [expr {([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}] $added]
    }
}
result "cells in halos or hard keep-outs" $intruders [expr {$intruders == 0}]

# =============================================================================
# Utilization over usable area
# =============================================================================
set excluded [concat $keepouts $hard $soft]
set usable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area [clip $excluded $core_x0 $core_x1]]}]
# DR-7 sizes the outline from the netlist's own cells, so buffers and ties
# that repair adds are counted apart; the band sections below include them.
set netlist_area 0.0
set placed_area 0.0
foreach cell $cells {
    lassign $cell x size added
    set placed_area [expr {$placed_area + $size}]
    if {!$added} {
        set netlist_area [expr {$netlist_area + $size}]
    }
}
# Utilization is the starting one, so it is judged on a placed database
# only. Gate clones and tree cells count as netlist cells after the tree.
set utilization [expr {$netlist_area / $usable}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "placement"}]
if {$stage ni {placement tree route}} {
    error "FLOW_STAGE must be placement, tree or route, not '$stage'"
}
set figure [format "%.1f%% (%.0f / %.0f um2)" [expr {100 * $utilization}] $netlist_area $usable]
if {$stage eq "placement"} {
    result "utilization over usable area" $figure [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
} else {
    puts [format "check: %-34s %-40s %s" "utilization over usable area" $figure "not judged after placement"]
}
puts [format "check: %-34s %.1f%% with repair buffers and ties" "utilization after repair" [expr {100 * $placed_area / $usable}]]
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result "outline aspect, 1.3 to 1.5" [format "%.3f (die %.2f x %.2f um, core %.3f)" $die_aspect \
    [um [$die dx]] [um [$die dy]] [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]] \
    [expr {$die_aspect >= 1.3 && $die_aspect <= 1.5}]

# Band sections: west end up to the middle of the west gap, centre up to the
# middle of the east gap, east end beyond
set west_cut [expr {([lindex [bank_box state] 2] + [lindex [bank_box cov2] 0]) / 2}]
set east_cut [expr {([lindex [bank_box cov3] 2] + [lindex [bank_box est1] 0]) / 2}]
foreach {section x0 x1} [list west $core_x0 $west_cut centre $west_cut $east_cut east $east_cut $core_x1] {
    set area 0.0
    foreach cell $cells {
        lassign $cell x size
        if {$x >= $x0 && $x < $x1} {
            set area [expr {$area + $size}]
        }
    }
    set room [expr {($x1 - $x0) * ($core_y1 - $core_y0) - [union_area [clip $excluded $x0 $x1]]}]
    set density [expr {$area / $room}]
    result "density $section section" [format "%.1f%%" [expr {100 * $density}]] [expr {$density <= $section_limit}]
}

# =============================================================================
# Pins
# =============================================================================
set die [$block getDieArea]
set band_low  [lindex [bank_box state] 3]
set band_high [lindex [bank_box config] 1]
set sides {
    left   {cor_* side_*}
    right  {nav_*}
    bottom {clk_* rst_* scan_* test_mode}
}
set misplaced {}
set wrong_layer {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        error "port $name has no pin shape"
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$layer ni {met2 met3}} {
        lappend wrong_layer $name
    }
    set side ""
    if {$x <= [um [$die xMin]] + 1.0} {
        set side left
    } elseif {$x >= [um [$die xMax]] - 1.0} {
        set side right
    } elseif {$y <= [um [$die yMin]] + 1.0} {
        set side bottom
    }
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$side ne $wanted || ($side in {left right} && ($y < $band_low || $y > $band_high))} {
        lappend misplaced "$name ($side)"
    }
    if {$name eq "clk_core" && ($x < [lindex [bank_box cov2] 2] || $x > [lindex [bank_box cov3] 0])} {
        lappend misplaced "clk_core outside the centre gap"
    }
    incr count
}
result "ports on their edges" "$count ports, [llength $misplaced] off [lrange $misplaced 0 2]" [expr {$count > 0 && [llength $misplaced] == 0}]
result "ports on met2 or met3" "[llength $wrong_layer] off" [expr {[llength $wrong_layer] == 0}]

# =============================================================================
# Routing layers
# =============================================================================
# Levels count li1 as the first routing layer, so met4 is level 5 here
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
result "signal nets routed above met4" $high_wires [expr {$high_wires == 0}]

# =============================================================================
# Scan chains
# =============================================================================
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
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                        set port [clock_port [$input getNet]]
                    }
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Repair buffers and hold delay cells may stand on chain nets and on the
# scan enable
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(\w*buf|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]
}

proc buffered {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[buffered [$output getNet]]
                }
            }
        }
    }
    return $nets
}
proc source_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_buffer $inst]} {
            return [source_port [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
for {set index 0} {$index < 9} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan port $index is missing or unconnected"
    }
    set net [$input getNet]
    set clocks {}
    set length 0
    set last NULL
    set enables_ok 1
    while {1} {
        set next NULL
        foreach reached [buffered $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        set last $next
        dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
        if {[source_port [[$next findITerm SCE] getNet]] ne "scan_en"} {
            set enables_ok 0
        }
        set net [[$next findITerm Q] getNet]
        if {$length > $scan_flops} {
            error "scan chain $index loops"
        }
    }
    if {$last eq "NULL"} {
        result "scan chain $index" "no flops" 0
        continue
    }
    set ends [expr {[$output getNet] in [buffered $net]}]
    set expected_clock [expr {$index == 8 ? "clk_nav" : "clk_core"}]
    result "scan chain $index" "$length flops, [dict keys $clocks]" \
        [expr {$length > 0 && $ends && $enables_ok && [dict keys $clocks] eq $expected_clock}]

    # Last flop must not be a synchroniser's first stage
    set d_net [[$last findITerm D] getNet]
    set first_stage 0
    foreach bterm [$d_net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
            set first_stage 1
        }
    }
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            if {[clock_port [[[$iterm getInst] findITerm CLK] getNet]] ne $expected_clock} {
                set first_stage 1
            }
        }
    }
    result "scan chain $index end" [$last getName] [expr {!$first_stage}]
    incr chained $length
    if {$index < 8} {
        lappend lengths $length
    }
}
result "scan flops in chains" "$chained of $scan_flops" [expr {$chained == $scan_flops}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "clk_core chain balance" "$spread flops apart" [expr {$spread <= 2}]

# =============================================================================
# Verdict
# =============================================================================
if {$failures > 0} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
