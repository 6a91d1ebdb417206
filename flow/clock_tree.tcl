# -----------------------------------------------------------------------------
# clock_tree.tcl  Clustered clock trees and latency balancing
# -----------------------------------------------------------------------------
# Sourced by cts.tcl once the gates are cloned and the trunk is in. A gate
# drives its cloned box of sinks directly. Every other clock net gets the same
# structure: sinks in boxes of at most 16 pins and 60 um, each box behind a
# clkbuf_8 at its centre, then clkbuf_16 nodes that each drive at most four of
# the level below, grouped by location. Where a net has sinks of different
# gate depths, each depth gets such a tree under a class buffer of its own.
# Latencies are then balanced, first by stages ahead of the class buffers,
# then by padding the early leaves.

set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set node_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set pad_master  [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set leaf_count  16
set leaf_span   [ord::microns_to_dbu 60]
set node_count  4
set gate_span   [ord::microns_to_dbu 160]

proc item_xy {item} {
    if {[string match *dbITerm* $item]} {
        set item [$item getInst]
    }
    set box [$item getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of pins at the median of its longer side until every part fits
proc split_items {items span count} {
    set points [lmap item $items {item_xy $item}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {([llength $items] <= $count && max($width, $height) <= $span) || [llength $items] < 2} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach item $items point $points {
        lappend keyed [list [lindex $point $axis] $item]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                   [split_items [lrange $sorted $half end] $span $count]]
}

proc centre_of_items {items} {
    set x 0
    set y 0
    foreach item $items {
        lassign [item_xy $item] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A buffer at the centre of the pins it drives, on a net of its own
proc drive_group {block master name pins} {
    set buffer [odb::dbInst_create $block $master $name]
    lassign [centre_of_items $pins] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return [$buffer findITerm A]
}

# Gates drive their cloned sink boxes without buffers
proc gate_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

# Gate levels below a clock pin: 0 for a register or SRAM, 1 for a gate that
# drives registers, 2 for a gate that drives such gates
proc gate_depth {iterm} {
    global depth_of
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        return 0
    }
    set name [$inst getName]
    if {![info exists depth_of($name)]} {
        set depth 0
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$sink isOutputSignal]} {
                set depth [expr {max($depth, [gate_depth $sink])}]
            }
        }
        set depth_of($name) [expr {$depth + 1}]
    }
    return $depth_of($name)
}

# Leaf boxes and the levels of nodes above them; returns the top input pins
proc build_levels {block sinks tag} {
    global leaf_master node_master leaf_count leaf_span node_count
    set nodes {}
    set index 0
    foreach group [split_items $sinks $leaf_span $leaf_count] {
        lappend nodes [drive_group $block $leaf_master "clkleaf_${tag}_$index" $group]
        incr index
    }
    set level 1
    while {[llength $nodes] > $node_count} {
        set above {}
        set index 0
        foreach group [split_items $nodes [expr {1 << 40}] $node_count] {
            lappend above [drive_group $block $node_master "clknode_${tag}_${level}_$index" $group]
            incr index
        }
        set nodes $above
        incr level
    }
    return $nodes
}

# Sinks of each gate depth get a subtree of their own under a class buffer
# beside the net's driver, so that a whole depth is padded in one chain.
# Returns the number of buffers added.
proc build_tree {block net tag} {
    global node_master leaf_count leaf_span gate_span
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        return 0
    }
    if {[gate_driven $net] && [llength [split_items $sinks $gate_span $leaf_count]] == 1} {
        return 0
    }
    if {[llength [split_items $sinks $leaf_span $leaf_count]] == 1} {
        return 0
    }
    set classes {}
    foreach iterm $sinks {
        dict lappend classes [gate_depth $iterm] $iterm
    }
    set before [llength [$block getInsts]]
    if {[dict size $classes] == 1} {
        foreach pin [build_levels $block $sinks $tag] {
            $pin connect $net
        }
    } else {
        dict for {depth members} $classes {
            set top [build_levels $block $members ${tag}_$depth]
            set class [drive_group $block $node_master "clkclass_${tag}_$depth" $top]
            if {$driver ne ""} {
                set box [$driver getBBox]
                [$class getInst] setLocation [$box xMin] [$box yMin]
            }
            $class connect $net
        }
    }
    return [expr {[llength [$block getInsts]] - $before}]
}

# =============================================================================
# Trees, from the gates' outputs up to the roots
# =============================================================================
set tree_nets {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
lappend tree_nets [[$trunk_tap findITerm X] getNet] [[$nav_root findITerm X] getNet]

set tree_buffers 0
set tag 0
foreach net $tree_nets {
    incr tree_buffers [build_tree $block $net $tag]
    incr tag
}
puts "cts: [llength $tree_nets] clock nets, $tree_buffers tree buffers"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# =============================================================================
# Latency balancing
# =============================================================================
# Each register and SRAM clock pin is timed at ss, and every driver whose
# sinks are more than 0.3 ns early gets a chain of clkbuf_2 (0.17 ns each),
# aimed at least 0.1 ns short of the latest: ahead of a buffer, and behind a gate, so
# that the chain idles with the gate. A driver of other gates is never
# padded, since that would move the gates' trees too.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Drivers of register and SRAM clock pins, with those pins
proc sink_drivers {block} {
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set name [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![string match sky130_fd_sc_hd__sdlclkp_* $name] && ![string match sky130_fd_sc_hd__clkbuf_* $name]} {
                lappend sinks $iterm
            }
        }
        if {$driver ne "" && [llength $sinks] > 0} {
            dict set drivers [$driver getName] $sinks
        }
    }
    return $drivers
}

proc pin_latency {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc driver_input {inst} {
    return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc drives_gates {inst} {
    set output [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Clock port at the root of a clock net, traced back through the tree
proc root_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[driver_input $driver] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Latest latency of each driver's sinks, per clock
proc driver_latencies {block} {
    set latencies {}
    dict for {name sinks} [sink_drivers $block] {
        set late 0.0
        foreach iterm $sinks {
            set late [expr {max($late, [pin_latency $iterm])}]
        }
        dict set latencies $name $late
    }
    return $latencies
}

# Class buffer above a driver, found by tracing its clock back
proc class_of {inst} {
    for {set step 0} {$step < 40} {incr step} {
        set net [[driver_input $inst] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match clkclass_* [$driver getName]]} {
            return $driver
        }
        set inst $driver
    }
    return ""
}

# Whole depths first: each class buffer is padded with clkbuf_16 stages
# (about 0.3 ns each) to the latest class on the same net
set class_delay 0.3
for {set round 0} {$round < 2} {incr round} {
    set class_late {}
    dict for {name late} [driver_latencies $block] {
        set class [class_of [$block findInst $name]]
        if {$class ne ""} {
            set key [$class getName]
            if {![dict exists $class_late $key] || [dict get $class_late $key] < $late} {
                dict set class_late $key $late
            }
        }
    }
    set net_late {}
    dict for {key late} $class_late {
        set net [[[$block findInst $key] findITerm A] getNet]
        set net_key [$net getName]
        if {![dict exists $net_late $net_key] || [dict get $net_late $net_key] < $late} {
            dict set net_late $net_key $late
        }
    }
    set added 0
    dict for {key late} $class_late {
        set class [$block findInst $key]
        set class_target [dict get $net_late [[[$class findITerm A] getNet] getName]]
        set count [expr {int(round(($class_target - $late) / $class_delay))}]
        lassign [item_xy $class] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell [$node_master getName] -load_pins [get_pins $key/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkstage_${round}_$added -net_name clkstage_${round}_$added
            incr added
        }
    }
    puts "cts: class balancing round $round, [dict size $class_late] classes, $added stages"
    if {$added == 0} {
        break
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}

set pad_delay 0.17
set pad_tolerance 0.30
set pads 0
for {set round 0} {$round < 3} {incr round} {
    set latencies [driver_latencies $block]
    # The target is set in the first round only: a chain that overshoots
    # would otherwise raise it for every other driver. It is the 95th
    # percentile of the drivers' latencies, not the latest one: padding every
    # driver to the single latest took 4,098 pads (run cts-04), and the few
    # drivers above the percentile stay within the skew limit.
    dict for {name late} $latencies {
        set inst [$block findInst $name]
        set clock [root_port [[driver_input $inst] getNet]]
        dict set clock_of $name $clock
        if {$round == 0} {
            lappend clock_latencies($clock) $late
        }
    }
    if {$round == 0} {
        foreach clock [array names clock_latencies] {
            set sorted [lsort -real $clock_latencies($clock)]
            set target($clock) [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
        }
    }
    set added 0
    dict for {name late} $latencies {
        set inst [$block findInst $name]
        set clock [dict get $clock_of $name]
        set missing [expr {$target($clock) - $late}]
        if {$missing <= $pad_tolerance || [drives_gates $inst]} {
            continue
        }
        set count [expr {max(1, int(($missing - 0.1) / $pad_delay))}]
        lassign [item_xy $inst] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set gate [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        for {set i 0} {$i < $count} {incr i} {
            if {$gate} {
                # Behind a gate the chain sits on the gate's output, where it
                # stops with the gate, and its first buffer drives the sinks
                set output_net [[$inst findITerm GCLK] getNet]
                set cell [expr {[string match clkpad_* [$output_net getName]] ? [$pad_master getName] : "sky130_fd_sc_hd__clkbuf_4"}]
                insert_buffer -buffer_cell $cell -net [$output_net getName] -location $location \
                    -buffer_name clkpad_${round}_$pads -net_name clkpad_${round}_$pads
            } else {
                set input [driver_input $inst]
                insert_buffer -buffer_cell [$pad_master getName] \
                    -load_pins [get_pins $name/[[$input getMTerm] getName]] -location $location \
                    -buffer_name clkpad_${round}_$pads -net_name clkpad_${round}_$pads
            }
            incr pads
            incr added
        }
    }
    puts [format "cts: balancing round %d, target %.3f ns (clk_core) %.3f ns (clk_nav), %d pads" \
        $round $target(clk_core) $target(clk_nav) $added]
    if {$added == 0} {
        break
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}
