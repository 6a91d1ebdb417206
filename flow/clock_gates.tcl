# -----------------------------------------------------------------------------
# clock_gates.tcl  Clock gate cloning by sink location
# -----------------------------------------------------------------------------
# Sourced by cts.tcl on the placed database. Synthesis gives each enable one
# gate, whose registers can spread over half the band. Each gate is cloned
# until its sinks fit a box of 128 registers in 250 um, which it drives
# through its own clkbuf_8 leaves, or of 16 gates in 300 um, which it drives
# directly. Every clone sits at the centre of its own sinks with the
# original's enable and test enable. A gate drives no register directly,
# because sdlclkp_4 gives over 120 ps of slew at tt into 16 registers, and
# each clone adds a clock pin that toggles while the block is idle. The
# boxes are large for that reason: with 64 registers in 150 um and 8 gates
# in 200 um the network in front of the gates took three quarters of the
# idle power (runs power-01, cts-13). Leaf gates are split first, so that a
# unit gate then sees their clones.

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc drives_gate {gate} {
    foreach iterm [gate_sinks $gate] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc sink_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a sink list at the median of its longer side until every part fits
proc split_sinks {sinks span count} {
    set xs [lmap iterm $sinks {lindex [sink_xy $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [sink_xy $iterm] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {([llength $sinks] <= $count && max($width, $height) <= $span) || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [sink_xy $a] $axis] - [lindex [sink_xy $b] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                   [split_sinks [lrange $sorted $half end] $span $count]]
}

proc centre_of {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [sink_xy $iterm] sx sy
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc clone_gate {block gate span count} {
    set gates {}
    set registers {}
    foreach iterm [gate_sinks $gate] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    set parts {}
    foreach sinks [list $gates $registers] {
        if {[llength $sinks] > 0} {
            set parts [concat $parts [split_sinks $sinks $span $count]]
        }
    }
    set name [$gate getName]
    set out_net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block [$gate getMaster] "${name}_clone$index"]
            foreach pin {CLK GATE SCE} {
                [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$out_net getName]_clone$index"]
            $net setSigType CLOCK
            [$target findITerm GCLK] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [centre_of $part] x y
        $target setLocation $x $y
        $target setPlacementStatus PLACED
        incr index
    }
    return [llength $parts]
}

# Leaf gates first, then the unit gates that drive them
set gates_before 0
set gates_after 0
foreach level {leaf unit} span {250 300} count {128 16} {
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            continue
        }
        if {[drives_gate $inst] != ($level eq "unit")} {
            continue
        }
        incr gates_before
        incr gates_after [clone_gate $block $inst [ord::microns_to_dbu $span] $count]
    }
}
puts "cts: $gates_before clock gates cloned into $gates_after"
