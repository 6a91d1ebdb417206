# -----------------------------------------------------------------------------
# clock_tree.tcl  Clustered clock trees and latency balancing
# -----------------------------------------------------------------------------
# Sourced by cts.tcl once the gates are cloned and the trunk is in. The sinks
# of a root net are split into sectors no wider than 300 um across the band.
# In each sector every gate depth gets a tree of its own: leaf buffers over
# boxes of sinks, then clkbuf_16 nodes that each drive at most six of the
# level below, grouped by location. The deepest depth hangs straight off the
# root through clkbuf_16 arms, because its path already holds two gates. The
# shallower depths each get a class buffer, and share one buffer a sector.
# A gate drives its clkbuf_8 leaves, or the gates of its box, itself when
# they are four or fewer, and through one clkbuf_16 otherwise.
# Latencies are then balanced, first by stages ahead of the class buffers,
# then by padding the early leaves.

set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set node_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set pad_master  [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set stage_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set leaf_count  16
set leaf_span   [ord::microns_to_dbu 60]
set node_count  6
set gate_count  12
# A gate with more loads than this drives them through one clkbuf_16 at
# their centre. Driving its 14 to 23 leaves over up to 240 um itself, a
# sdlclkp_4 (the largest) saw 230 to 322 fF and gave 1.04 to 1.44 ns of
# slew at ss on the eight heaviest gate nets of run clean-06 (152 pins over
# the production revision's 1.0 ns, in a tree that the revision may not
# change); with the buffer, on that run's placement, no gate output passed
# 0.55 ns, the balancing target of clk_core fell from 5.27 to 4.61 ns and
# its padding from 6,276 to 2,279 clkbuf_2 (runs/prod-04.rst).
set gate_load_count 4
set gate_span   [ord::microns_to_dbu 300]
set sector_width [ord::microns_to_dbu 300]
set arm_width   [ord::microns_to_dbu 500]

# A pin's own position, so that an SRAM's clock is reached at its pin and
# not at the centre of the macro
proc item_xy {item} {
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

# Sectors split across the band only, because the banks' clock pins at the
# core edges would otherwise make every part too tall
proc split_sectors {items width} {
    set keyed [lsort -integer -index 0 [lmap item $items {list [lindex [item_xy $item] 0] $item}]]
    if {[lindex $keyed end 0] - [lindex $keyed 0 0] <= $width || [llength $items] < 2} {
        return [list $items]
    }
    set sorted [lmap pair $keyed {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sectors [lrange $sorted 0 [expr {$half - 1}]] $width] \
                   [split_sectors [lrange $sorted $half end] $width]]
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

proc is_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Gate levels below a clock pin: 0 for a register or SRAM, 1 for a gate that
# drives registers, 2 for a gate that drives such gates
proc gate_depth {iterm} {
    global depth_of
    set inst [$iterm getInst]
    if {![is_gate $inst]} {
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

# Leaf boxes, clkbuf_16 over gates and clkbuf_8 over registers and SRAMs
proc build_leaves {block sinks tag} {
    global leaf_master node_master leaf_count leaf_span gate_count gate_span
    set leaves {}
    set index 0
    if {[gate_depth [lindex $sinks 0]] > 0} {
        set master $node_master
        set groups [split_items $sinks $gate_span $gate_count]
    } else {
        set master $leaf_master
        set groups [split_items $sinks $leaf_span $leaf_count]
    }
    foreach group $groups {
        lappend leaves [drive_group $block $master "clkleaf_${tag}_$index" $group]
        incr index
    }
    return $leaves
}

# Leaves and the levels of nodes above them; returns the top input pins
proc build_levels {block sinks tag} {
    global node_master node_count
    set nodes [build_leaves $block $sinks $tag]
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

# A gate feeds its leaves, or the gates that it drives, directly up to
# gate_load_count of them and through one clkbuf_16 above that. A root net
# gets a class buffer for each gate depth
# in each sector. Returns the number of buffers added.
proc build_tree {block net tag} {
    global node_master node_count sector_width arm_width gate_load_count
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        return 0
    }
    set before [llength [$block getInsts]]
    set driver [net_driver $net]
    if {$driver ne "" && [is_gate $driver]} {
        if {[gate_depth [$driver findITerm CLK]] == 1} {
            set leaves [build_leaves $block $sinks $tag]
            if {[llength $leaves] > $gate_load_count} {
                set leaves [list [drive_group $block $node_master "clkgate_${tag}" $leaves]]
            }
            foreach pin $leaves {
                $pin connect $net
            }
        } elseif {[llength $sinks] > $gate_load_count} {
            [drive_group $block $node_master "clkgate_${tag}" $sinks] connect $net
        }
        return [expr {[llength [$block getInsts]] - $before}]
    }
    set deepest 0
    foreach iterm $sinks {
        set deepest [expr {max($deepest, [gate_depth $iterm])}]
    }
    set roots {}
    set sector 0
    foreach part [split_sectors $sinks $sector_width] {
        set classes {}
        foreach iterm $part {
            dict lappend classes [gate_depth $iterm] $iterm
        }
        set early {}
        dict for {depth members} $classes {
            set top [build_levels $block $members ${tag}_${sector}_$depth]
            if {$depth == $deepest} {
                lappend roots {*}$top
            } else {
                lappend early [drive_group $block $node_master "clkclass_${tag}_${sector}_$depth" $top]
            }
        }

        # Shallower classes are padded to the deepest anyway, so in each
        # sector they share one buffer, which keeps the root net light
        if {[llength $early] > 1} {
            lappend roots [drive_group $block $node_master "clkshared_${tag}_$sector" $early]
        } else {
            lappend roots {*}$early
        }
        incr sector
    }

    # Arms across the band, each feeding the sector roots within 500 um
    if {[llength $roots] > $node_count} {
        set arms {}
        set index 0
        foreach group [split_sectors $roots $arm_width] {
            lappend arms [drive_group $block $node_master "clkarm_${tag}_$index" $group]
            incr index
        }
        set roots $arms
    }
    foreach pin $roots {
        $pin connect $net
    }
    return [expr {[llength [$block getInsts]] - $before}]
}

# =============================================================================
# Trees, from the gates' outputs up to the roots
# =============================================================================
set tree_nets {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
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
# sinks are more than 0.3 ns early gets a chain of clkbuf_2 (0.17 ns each)
# at its input, aimed at least 0.1 ns short of the target. Leaves behind a
# gate are padded behind it, so the chain idles with the gate. A driver of
# other gates is never padded, since that would move the gates' trees too.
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

# Whole depths first: each class buffer is padded with clkbuf_4 stages
# (about 0.3 ns each) towards the latest driver of its clock, never past it.
# A stage drives one class buffer, and as clkbuf_16 the stages took 1.1 mW
# of the idle power (run cts-13).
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
    set clock_late {}
    dict for {name late} [driver_latencies $block] {
        set clock [root_port [[driver_input [$block findInst $name]] getNet]]
        if {![dict exists $clock_late $clock] || [dict get $clock_late $clock] < $late} {
            dict set clock_late $clock $late
        }
    }
    dict for {key late} $class_late {
        dict set class_clock $key [root_port [[[$block findInst $key] findITerm A] getNet]]
    }
    set added 0
    dict for {key late} $class_late {
        set class [$block findInst $key]
        set class_target [dict get $clock_late [dict get $class_clock $key]]
        set count [expr {int(($class_target - $late) / $class_delay)}]
        lassign [item_xy $class] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell [$stage_master getName] -load_pins [get_pins $key/A] \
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
        set input [driver_input $inst]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell [$pad_master getName] \
                -load_pins [get_pins $name/[[$input getMTerm] getName]] -location $location \
                -buffer_name clkpad_${round}_$pads -net_name clkpad_${round}_$pads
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
