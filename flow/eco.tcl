# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# -----------------------------------------------------------------------------
# One round reads $out/$ECO_FROM.odb with its corner parasitics
# (${ECO_FROM}_max.spef, ${ECO_FROM}_min.spef), its router markers
# (${ECO_FROM}_drc.rpt) and its antenna report (${ECO_FROM}_antenna.rpt), and
# writes the same files for $ECO_TO. The first round (eco) runs on the route
# stage, the second (eco2) on the first round's result: every net that a round resizes or
# buffers is routed again, and in a crowded spot the new route can be longer
# (route-06, first round: a resized nand3's output net went from 45 to 88 fF),
# which only the next round sees.
source flow/setup.tcl
foreach name {ECO_FROM ECO_TO} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
read_db $out/$from.odb

set block [ord::get_db_block]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# =============================================================================
# Net names
# =============================================================================
# The route stage renamed every net that shared an instance's name; one that
# still does stops the stage
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] shares its name with an instance"
    }
}

# =============================================================================
# Extracted parasitics
# =============================================================================
# The slow corner reads the route stage's extraction with the kit's maximum
# RC rules and the fast corner the one with its minimum rules, both made in
# sessions of their own (flow/extract.tcl), since extraction drops the
# router's patches from the session's database. Port budgets count from the
# mean clock arrival, so the constraints are read again once the parasitics
# are in.
source flow/rc.tcl
proc read_parasitics {stage {sdc constraints/flow.sdc}} {
    global out
    read_spef -corner slow $out/${stage}_max.spef
    read_spef -corner fast $out/${stage}_min.spef
    set ::clock_tree_built 1
    read_sdc $sdc
}

proc report_slack {label} {
    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    puts [format "eco: %-14s setup WNS %.3f ns, TNS %.1f ns at ss; hold WNS %.3f ns at ff" $label $wns $tns $hold]
    return [list $wns $tns $hold]
}

read_parasitics $from
set before [report_slack "before"]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/${to}_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/${to}_before_hold.rpt

# =============================================================================
# Repair
# =============================================================================
# Every standard cell except the new ones keeps its place: the state of each
# instance is taken before repair, and the nets of every cell that was added,
# resized or moved lose their wires, so that the router connects them again.
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# =============================================================================
# Pins inside the die
# =============================================================================
# A pin placed with its centre on the die's edge reaches half its length
# outside (clk_core on the south edge, 1 um). Its shape is moved inward by
# that much; the routed wire meets the part that stays.
set die [$block getDieArea]
set pins_moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
            set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
            if {$dx == 0 && $dy == 0} {
                continue
            }
            set layer [$box getTechLayer]
            set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$rect
            puts "eco: pin [$bterm getName] moved by [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] um into the die"
            incr pins_moved
        }
    }
}

# Die margins
# The obstructions of flow/margins.tcl kept the global router out of the die
# margins. They reach the core's edge, so the detailed router marks the met1
# pins of the cells in the last sites against them (16 markers at the east
# edge in run route-05). They are removed before the ECO's route.
set core [$block getCoreArea]
set margins 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
        [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr margins
    }
}
puts "eco: $margins margin obstructions removed"

set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                sky130_fd_sc_hd__fill_1}
source flow/antennas.tcl
remove_fill $fill_cells
set state_before [cell_state $block]
global_route -start_incremental

# =============================================================================
# Port buffers
# =============================================================================
# Every port that meets logic needs a buffer between (sign-off's electrical
# check: 82 ports without one on route-06, 78 on route-05). A database that
# has none yet gets them here, next to its pins; the clock ports keep their
# trees.
set port_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        incr port_buffers
    }
}
if {$port_buffers == 0} {
    set before_ports [llength [$block getInsts]]
    buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
    set port_buffers [expr {[llength [$block getInsts]] - $before_ports}]
    foreach clock {clk_core clk_nav} {
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]]} {
                error "buffer_ports buffered clock port $clock"
            }
        }
    }
    puts "eco: $port_buffers port buffers inserted"
} else {
    puts "eco: $port_buffers port buffers already in place"
}

# =============================================================================
# Antenna buffers
# =============================================================================
# The route stage's antenna round leaves the nets that diodes did not mend
# (route-06: 38 nets, 30 of them at SRAM input pins on met4, whose ratio the
# diodes already on the net cannot bring down, GRT-0243). Each such pin gets a
# buffer of its own beside it, so that the long wire ends on the buffer's
# gate and the pin keeps a short stub. Beside an SRAM the buffer stands 4 um
# outside the macro's nearest edge.
proc antenna_pins {report} {
    set pins {}
    if {![file exists $report]} {
        error "$report not found"
    }
    set channel [open $report]
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Net:} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line - name]} {
            set pin $name
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            dict set pins $pin 1
        }
    }
    close $channel
    return [dict keys $pins]
}

proc beside_macro {inst iterm} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 4.0]
    set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    set best ""
    foreach {distance point} $edges {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set location $point
        }
    }
    return $location
}

set antenna_buffers 0
foreach name [antenna_pins $out/${from}_antenna.rpt] {
    # The database keeps some names with their escapes, as the report gives
    # them, and others without
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "antenna pin $name: no such instance"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "antenna pin $name: no such pin or net"
    }
    if {[[$inst getMaster] isBlock]} {
        set location [beside_macro $inst $iterm]
    } else {
        set location [$inst getLocation]
    }
    lassign $location x y
    incr antenna_buffers

    # The SRAM's address and mask pins are held to 0.10 ns of slew at ss,
    # which only a strong buffer close by meets
    set buffer_cell sky130_fd_sc_hd__buf_2
    if {[regexp {u_macro/(addr[01]|wmask0)} $name]} {
        set buffer_cell sky130_fd_sc_hd__buf_12
    }
    insert_buffer -buffer_cell $buffer_cell -net [[$iterm getNet] getName] \
        -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${to}_antenna_buffer_$antenna_buffers -net_name ${to}_antenna_net_$antenna_buffers
}
puts "eco: $antenna_buffers antenna buffers inserted"

# Setup is repaired by sizing against the extraction, in rounds. Every net
# that a repair touches loses its parasitics and is timed by wire-load
# models, that is with almost no wire (EST-0027): route-05's repair, with
# buffering, read -0.622 ns that way after resizing 1,904 cells. A resized
# cell keeps its wires, so the extraction is read again after each round,
# and the next round sees each resized path with its wire. Under the fitted
# wire model (flow/wire_rc.tcl) the repair stopped on global-route errors
# (GRT-0703, RSZ-0074), since the routed database has no global route.
# The first three rounds read the functional constraints. Under the flow's
# constraints the worst path is scan_en's own budget (24 ns, route-06: -1.37
# ns through 40 buffers in series), which sign-off does not time, since each
# mode holds scan_en by case analysis; repair would spend its passes there
# and leave the register paths (route-06: -0.14 ns in func) unsized. The
# last round reads the flow's constraints, so that the test pins' budget
# is sized too.
repair_design -slew_margin 10 -cap_margin 10
for {set round 1} {$round <= 4} {incr round} {
    set sdc [expr {$round < 4 ? "constraints/func.sdc" : "constraints/flow.sdc"}]
    read_parasitics $from $sdc
    report_slack "round $round [file rootname [file tail $sdc]]"
    repair_timing -setup -setup_margin 0.05 -max_passes 50 -repair_tns 100 -skip_buffering -skip_gate_cloning
}
read_parasitics $from constraints/func.sdc
report_slack "sized, func"
read_parasitics $from
report_slack "sized"

# Sign-off also times hold at tt, which the flow does not load (route-06:
# -0.039 ns at tt, -0.047 ns at ff on the same path), hence the margin.
# Hold buffers' own nets are timed without wire, which reads them faster
# than they are and errs on the safe side for hold
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
report_slack "repaired"

# Only new and resized cells move: every cell that kept its master and place
# is locked while the new ones are legalised, and placed again after
set locked {}
dict for {name value} [cell_state $block] {
    if {[dict exists $state_before $name] && [dict get $state_before $name] eq $value} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {100 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The padding binds the cells that the legaliser moves. Tie cells that the
# route stage's antenna round left beside a locked neighbour are not moved
# here, and failed the padding check (28 cells in run route-05), so the
# check is made without it; npc.2 beside them is left to sign-off's DRC.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

set touched {}
set changed 0
set state_after [cell_state $block]
dict for {name value} $state_after {
    if {[dict exists $state_before $name] && [dict get $state_before $name] eq $value} {
        continue
    }
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets at the route stage's last markers are routed again from scratch
set marked 0
if {[file exists $out/${from}_drc.rpt]} {
    set channel [open $out/${from}_drc.rpt]
    set report [read $channel]
    close $channel
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr marked
        }
    }
}
puts "eco: $marked more nets at the route stage's markers to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells added, resized or moved; [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# =============================================================================
# Routing, antennas and fill
# =============================================================================
# Eight iterations left route-05's ECO at 6,292 markers (28,952 after the
# first), so it takes the route stage's sixteen
# (route-06's ECO: 2,774 after the first, 27 from the ninth on)
# The router rips up neighbouring wires too, and can leave a net broken that
# the round did not touch: in the second round on route-06 it stopped in its
# last check on the clock trunk (DRT-0206, "clk_core_trunk17020 1 pin not
# visited"), the net under the non-default rule from the root at the south
# pin to the tap. Should the route stop so, the nets under a non-default
# rule lose their wires and the route runs once more, with them new.
if {[catch {detailed_route -output_drc $out/${to}_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
    set rule_nets 0
    global_route -start_incremental
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rule_nets
        }
    }
    puts "eco: route stopped ($message); $rule_nets nets under a non-default rule routed again"
    if {$rule_nets == 0} {
        error "eco: route stopped ($message)"
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $out/${to}_drc.rpt -droute_end_iter 16 -verbose 1
}

# Rerouted nets can break antenna rules again (19 nets on route-06's ECO).
# The routed database is kept ahead of the diode round. The ECO's incremental
# global route ends congested (GRT-0115, allowed), and a diode repair that
# does not allow congestion marks the guides so that the router stops before
# routing (DRT-0352 in this stage's first run on route-06, with 48 diodes
# placed). The repair therefore allows congestion; should the router still
# stop, the round's diodes are taken out again and the nets stay over the
# ratio for sign-off to report.
write_db $out/${to}_drt.odb
check_antennas
set antenna_before [ant::antenna_violation_count]
puts "eco: $antenna_before nets break an antenna rule after the route"
if {$antenna_before > 0} {
    set before_diodes {}
    foreach inst [$block getInsts] {
        dict set before_diodes [$inst getName] 1
    }
    proc remove_new_diodes {block before_diodes} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![dict exists $before_diodes [$inst getName]] &&
                [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        return $removed
    }
    if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -allow_congestion} message]} {
        puts "eco: diode round taken back ($message), [remove_new_diodes $block $before_diodes] diodes removed"
    } else {
        global_connect
        if {[catch {detailed_route -output_drc $out/${to}_drc.rpt -droute_end_iter 8 -verbose 1} message]} {
            puts "eco: route of the diode round stopped ($message), [remove_new_diodes $block $before_diodes] diodes removed"
        }
    }
}
check_antennas -report_file $out/${to}_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
set antenna_nets [ant::antenna_violation_count]

checkpoint $to

# =============================================================================
# Checks and reports
# =============================================================================
# The typical extraction is the hand-off views' and the power check's; the
# figures below are taken on the kit's maximum and minimum RC, as the repair
# was
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$to.spef
rc_extract max $out/${to}_max.spef
rc_extract min $out/${to}_min.spef
read_parasitics $to constraints/func.sdc

# Opens
# A net left open by the route (flow/rc.tcl, open_nets) is routed again
# from nothing, against the wires that stay, as in the production rounds.
# Without this the round's database kept a broken trunk, and the next round
# repaired against a clock tap 0.23 ns early (trial cts-13 d, run clean-04).
# The global route sees the wires that stay as blockages, so the layers
# keep their full capacity, and the die margins are blocked again for it
# alone. Without them the trunk's first reroute took 25 minutes of overflow
# iterations and 4,595 um of guide for its 777 um (run clean-04). The router here runs after an
# extraction in the same session; from a database read without a route
# first it stopped on wires that the extraction had rewritten (DRT-1010,
# non-orthogonal wire), so a stop leaves the written database as it is.
set opens [open_nets $block]
puts "eco: [llength $opens] open nets after the route: [lmap net $opens {$net getName}]"
if {[llength $opens] > 0} {
    foreach net $opens {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    foreach layer {met1 met2 met3 met4} {
        set_global_routing_layer_adjustment $layer 0
    }
    source flow/margins.tcl
    set failed [catch {global_route -allow_congestion -verbose} message]
    set margins 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
            [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr margins
        }
    }
    puts "eco: $margins margin obstructions removed again"
    if {$failed || [catch {detailed_route -output_drc $out/${to}_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
        puts "eco: route of the open nets stopped ($message); the round's database keeps them"
        set opens [open_nets $block]
    } else {
        global_connect
        check_placement -verbose
        set violations [detailed_route_num_drvs]
        check_antennas -report_file $out/${to}_antenna.rpt
        set antenna_nets [ant::antenna_violation_count]
        checkpoint $to
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/$to.spef
        rc_extract max $out/${to}_max.spef
        rc_extract min $out/${to}_min.spef
        read_parasitics $to constraints/func.sdc
        set opens [open_nets $block]
        puts "eco: [llength $opens] open nets after routing them again: [lmap net $opens {$net getName}]"
    }
}
set after_func [report_slack "after, func"]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/${to}_func_setup.rpt
read_parasitics $to
set after [report_slack "after"]
set metrics [open $out/${to}_metrics.txt w]
foreach label {before after after_func} figures [list $before $after $after_func] {
    lassign $figures wns tns hold
    puts $metrics [format "%-7s setup_wns_ss_ns %.3f setup_tns_ss_ns %.3f hold_wns_ff_ns %.3f" $label $wns $tns $hold]
}
puts $metrics [format "pins_moved       %d" $pins_moved]
puts $metrics [format "port_buffers     %d" $port_buffers]
puts $metrics [format "antenna_buffers  %d" $antenna_buffers]
puts $metrics [format "cells_changed    %d" $changed]
puts $metrics [format "nets_rerouted    %d" [dict size $touched]]
puts $metrics [format "drc_violations   %d" $violations]
puts $metrics [format "antenna_nets     %d" $antenna_nets]
puts $metrics [format "open_nets        %d" [llength $opens]]
close $metrics
puts [exec cat $out/${to}_metrics.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/${to}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/${to}_hold.rpt
