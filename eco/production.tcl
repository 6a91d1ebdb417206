# -----------------------------------------------------------------------------
# production.tcl  Production revision ECO on the routed sample
# -----------------------------------------------------------------------------
# One round reads $out/$ECO_FROM.odb with its corner parasitics and writes
# $out/$ECO_TO.odb with the same files. The first round starts from the
# sample's routed database ahead of its metal patch (eco2; the revision's
# last stage is the same patch), each later one from the round before, because every
# net that a round buffers or resizes is routed again and only the next
# round sees its new wire.
source flow/setup.tcl
source flow/rc.tcl
source flow/antennas.tcl
foreach name {ECO_FROM ECO_TO} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
foreach file [list $out/$from.odb $out/${from}_max.spef $out/${from}_min.spef] {
    if {![file exists $file]} {
        error "$file not found"
    }
}
read_db $out/$from.odb

set block [ord::get_db_block]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

proc read_parasitics {stage sdc} {
    global out
    read_spef -corner slow $out/${stage}_max.spef
    read_spef -corner fast $out/${stage}_min.spef
    set ::clock_tree_built 1
    read_sdc $sdc
}

proc report_slack {label} {
    set wns  [sta::worst_slack -max -corner slow]
    set tns  [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    puts [format "production: %-12s setup WNS %.3f ns, TNS %.1f ns at ss; hold WNS %.3f ns at ff; %d slew and %d capacitance violations" \
        $label $wns $tns $hold $slew $cap]
    return [list $wns $tns $hold $slew $cap]
}

# The production revision's constraints, unless a round names others: the
# sample's third ECO round (flow/flow.mk, run eco-02) runs this script under
# the sample's own constraints
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set func_sdc [setting ECO_FUNC_SDC constraints/production/func.sdc]
set flow_sdc [setting ECO_FLOW_SDC constraints/production/flow.sdc]
read_parasitics $from $func_sdc
set before [report_slack "before"]
report_check_types -max_slew -max_capacitance -violators > $out/${to}_before_electrical.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/${to}_before_hold.rpt

# =============================================================================
# Frozen cells
# =============================================================================
# The clock trees, the flops and the SRAMs are frozen. The trees are traced
# from the clock ports through buffers, inverters and clock gates to the
# clock pins of flops and SRAMs. Their nets are kept from repair, and so are
# their buffers and inverters. Flops, latches and clock gates are kept from
# resizing by barring every sequential cell, because a cell that is kept from
# repair also blocks a buffer ahead of its inputs (RSZ-3006 on a flop's D
# input in the first try). An SRAM has no other size and keeps its place.
# Every frozen cell is compared with its start after legalisation.
proc clock_tree_cells {block} {
    set cells {}
    set nets {}
    set queue {}
    foreach port {clk_core clk_nav} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list [dict values $cells] [dict values $nets]]
}

lassign [clock_tree_cells $block] tree_cells tree_nets
set frozen {}
foreach inst $tree_cells {
    dict set frozen [$inst getName] $inst
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set frozen [$inst getName] $inst
    }
}
set sequential {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential]} {
            lappend sequential [$master getName]
        }
    }
}
foreach name $sequential {
    set_dont_use [get_lib_cells */$name]
}
puts "production: [dict size $frozen] cells frozen, [llength $tree_cells] of them in the clock trees on [llength $tree_nets] nets; [llength $sequential] sequential cells barred"

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# =============================================================================
# Repair
# =============================================================================
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                sky130_fd_sc_hd__fill_1}
remove_fill $fill_cells

# A repair_antennas that stops with an error leaves every cell FIRM (run
# clean-01, round 2: all 99,037 cells of its database), and the detailed
# placer of the next round then takes a FIRM cell that is resized as fixed
# and leaves it overlapping its neighbours (round 3: DPL-0033, 11 cells).
# Standard cells are therefore set PLACED at the start and after each
# antenna repair; the SRAMs and the tap cells keep their status.
proc release_firm_cells {block label} {
    set released 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "production: $released FIRM standard cells set PLACED $label"
}
release_firm_cells $block "at the start"
set state_before [cell_state $block]
set existing [dict size $state_before]

# The sample's ECO took the die margin's blockages out, and without them the
# global router takes the empty ring as a free detour: in the first two
# tries a 190 um net behind an a22oi_4 went round the west and south of the
# die (0.87 pF, 9 ns of slew, -5.8 ns of setup). The blockages are put back
# for each global route and taken out again ahead of the detailed route,
# whose guides then stay inside the core.
proc block_margins {} {
    set block [ord::get_db_block]
    set before {}
    foreach obstruction [$block getObstructions] {
        dict set before $obstruction 1
    }
    source flow/margins.tcl
    set added {}
    foreach obstruction [$block getObstructions] {
        if {![dict exists $before $obstruction]} {
            lappend added $obstruction
        }
    }
    return $added
}

proc open_margins {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "production: [llength $obstructions] margin blockages taken out again"
}

# The global router of this version takes every wire in the database as a
# blockage when it starts, and a wire destroyed after that still blocks its
# own net: in prod-01 the nets routed again by an incremental route went
# round their own old wires (net11972, 517 um between its pins, got a guide
# of 7,183 um across the die and 0.97 pF). The round therefore makes its
# edits with no global route open, destroys the wires of every net that
# they touch, and then runs a global route, which routes only the nets with
# no wire, against the wires that stay.

# Transition and capacitance
# repair_design judges every net that it touches without wire (EST-0027):
# in the first run it put a clkbuf_1 beside a driver to carry a 300 um
# wire and sized drivers of long nets down, and the routed result read
# 9 ns slews and -3.6 ns of setup. The violations are therefore mended
# here one net at a time from the extraction: a driver that may be resized
# takes the size that the slew calls for, and a net whose driver is frozen
# or at its largest size gets a buf_8 halfway between the driver and its
# loads' centre. The target leaves 15% of margin for the new routes.
set slew_target [setting ECO_SLEW_TARGET 0.85]

proc electrical_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - pin limit value]} {
            lappend pins $pin [expr {$value / $limit}]
        } elseif {[string match *VIOLATED* $line]} {
            error "production: unread line in the electrical report: $line"
        }
    }
    return $pins
}

# The next size of the same function with at least ratio times the drive.
# A size-0 cell (o21ai_0, o311ai_0) counts as size 1 here: taken as 0, any
# size passed, and rounds 1 to 4 of run prod-02 and prod-03 replaced such
# drivers by themselves, so that they were neither resized nor buffered.
proc larger_master {master ratio} {
    global sequential
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] - base size]} {
        return NULL
    }
    set wanted [expr {max($size, 1) * $ratio}]
    set best NULL
    set best_size 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp {^(.*_)([0-9]+)$} $name - other other_size]} {
                continue
            }
            if {$other ne $base || $other_size <= $size || $other_size < $wanted || $other_size > 16} {
                continue
            }
            if {$name in $sequential || [string match *lpflow* $name] ||
                [llength [get_lib_cells -quiet */$name]] == 0} {
                continue
            }
            if {$best eq "NULL" || $other_size < $best_size} {
                set best $candidate
                set best_size $other_size
            }
        }
    }
    return $best
}

# A resized cell's input nets are routed again too, and in prod-01 such
# nets came back far longer (net11972, 517 um between its pins, went from
# 0.16 to 0.97 pF only because one of its loads was resized). A driver is
# therefore resized only when none of its input nets spans more than
# 50 um; otherwise its net is buffered.
set resize_span 50.0

# The closing round (ECO_CLOSING=1) mends what three rounds left (run
# prod-02): weak drivers that each round buffered again because of a long
# input net, and the nets of round 3's own buffers, which the global route
# took up to 2.2 mm for 0.75 mm between their pins. There every driver may
# be resized whatever its input nets span, and a net whose driver is an
# earlier round's buffer is routed again rather than buffered twice: that
# buffer is a buf_8 beside the old driver, so a second one beside it would
# change nothing but the route. Where only some of such a net's loads are
# over the limit (run prod-03, round 5: the seven pins 250 to 480 um east
# of a buf_16 on a net of 18 loads), a buffer takes those loads alone.
set eco_closing [expr {[info exists ::env(ECO_CLOSING)] && $::env(ECO_CLOSING) eq "1"}]
if {$eco_closing} {
    set resize_span 1e9
}
set reroute_nets {}
proc input_span {inst} {
    set span 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [[$iterm getNet] getITerms] {
            set box [$other getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set hpwl [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        set span [expr {max($span, $hpwl)}]
    }
    return $span
}

# Macro outputs near their limit. The violator list of this version leaves
# out an SRAM output that its verbose report and sign-off show over the
# limit (run prod-03, round 5: u_bank_cov3.u_macro/dout1[19] at 28.23 fF
# against 27.56 fF, with no capacitance violation counted), so the closing
# rounds take every macro output whose net reaches the given share of the
# SRAM view's lowest max_capacitance, from the extraction at the slow corner.
proc macro_output_pins {block share} {
    global views sram
    set lib $views/${sram}_TT_1p8V_25C.lib
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set limits [lmap {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {set value}]
    if {[llength $limits] == 0} {
        error "production: no max_capacitance in $lib"
    }
    set limit [expr {[tcl::mathfunc::min {*}$limits] * 1e-12}]
    set corner [sta::find_scene slow]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "production: macro output $name not found in the timing graph"
            }
            set ratio [expr {[[$pin net] capacitance $corner max] / $limit}]
            if {$ratio >= $share} {
                lappend pins $name $ratio
            }
        }
    }
    puts "production: [expr {[llength $pins] / 2}] macro outputs at [expr {round(100 * $share)}]% of [expr {$limit * 1e15}] fF or more"
    return $pins
}

proc mend_electrical {block frozen target pass} {
    set nets {}
    set late {}
    set pins [electrical_pins]
    if {$::eco_closing} {
        lappend pins {*}[macro_output_pins $block 0.95]
    }
    foreach {name ratio} $pins {
        # SRAM address and mask pins are left to buffer_sram_pins
        if {[regexp {^u_bank_[a-z0-9]+\.u_macro/(addr0|addr1|wmask0)\[} $name]} {
            continue
        }
        set iterm [find_iterm $block $name]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set key [$net getName]
        if {![dict exists $nets $key] || [lindex [dict get $nets $key] 1] < $ratio} {
            dict set nets $key [list $net $ratio]
        }
        if {[$iterm isInputSignal]} {
            dict lappend late $key $iterm
        }
    }
    set resized 0
    set buffered 0
    set skipped 0
    set index 0
    dict for {key value} $nets {
        lassign $value net ratio
        # Half as much drive again as the ratio, since the wire's own delay
        # does not scale with the driver
        set ratio [expr {1.5 * $ratio}]
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0} {
            incr skipped
            continue
        }
        set inst [$driver getInst]
        set larger NULL
        if {![dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch] &&
            [input_span $inst] <= $::resize_span} {
            set larger [larger_master [$inst getMaster] $ratio]
        }
        if {$larger ne "NULL"} {
            replace_cell [sta::find_instance [$inst getName]] [$larger getName]
            incr resized
            continue
        }
        # Closing rounds: behind an earlier round's buffer at its largest
        # size, a buffer takes only the loads over the limit, where they are
        # some of the net's loads; otherwise the net is routed again
        if {$::eco_closing && [string match production_slew_buffer_* [$inst getName]]} {
            set far [expr {[dict exists $late $key] ? [lsort -unique [dict get $late $key]] : {}}]
            if {[llength $far] == 0 || [llength $far] >= [llength $loads]} {
                dict set ::reroute_nets $key $net
                continue
            }
            set loads $far
        }
        set x 0
        set y 0
        set pins {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set pin [$driver getBBox]
        set driver_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set driver_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set x [expr {($driver_x + $x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $y / [llength $loads]) / 2}]
        incr index
        # Exact lookups, since a pattern takes the brackets of bus-bit
        # register names as a character class (15 load pins missed so in the
        # second try)
        set load_pins [lmap pin $pins {sta::find_pin $pin}]
        if {"" in $load_pins || "NULL" in $load_pins} {
            error "production: a load pin of net $key was not found"
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [sta::find_net $key] -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name production_slew_buffer_${pass}_$index -net_name production_slew_net_${pass}_$index
        incr buffered
    }
    puts "production: pass $pass, [dict size $nets] nets over the limits: $resized drivers resized, $buffered buffered, [dict size $::reroute_nets] to route again, $skipped left"
    return [dict size $nets]
}

# SRAM address and mask pins
# The flow's SRAM view holds addr0, addr1 and wmask0 to 0.10 ns, and the
# sign-off's own check to 0.10 ns at ss and the kit's 0.04 ns at ff
# (checks/sram_pins.tcl). A buf_8 halfway between a driver and its loads'
# centre left such a pin 400 um from its buffer (run clean-05, third ECO
# round: u_bank_cov0.u_macro/addr1[4] from 0.10 to 0.66 ns). Each of these
# pins over the target at ss (0.07 ns, so that the fast corner's wire and
# drive stay under 0.04 ns) gets a buf_12 of its own 4 um in front of the
# pin, as in flow/grt.tcl, which the legaliser places close by. A pin that
# a buffer within 20 um already drives alone is left and counted: a larger
# size would be legalised among locked neighbours up to 100 um away.
set sram_pin_target [setting ECO_SRAM_PIN_TARGET 0.07]
proc sram_pin_location {iterm} {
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
    return [list $x $y {*}$location]
}

proc buffer_sram_pins {block target pass} {
    set buffered 0
    set left 0
    set worst 0.0
    foreach pin [get_pins {u_bank_*.u_macro/addr0* u_bank_*.u_macro/addr1* u_bank_*.u_macro/wmask0*}] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0 || [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set db_net [$iterm getNet]
        if {[$db_net isDoNotTouch]} {
            incr left
            continue
        }
        lassign [sram_pin_location $iterm] pin_x pin_y x y
        set driver [sta::sta_to_db_pin [lindex $drivers 0]]
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        lassign [$driver_inst getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads == 1 && $distance <= 20.0 && [string match sky130_fd_sc_hd__buf_* $driver_master]} {
            incr left
            continue
        }
        incr buffered
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_full_name $net] -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name production_sram_buffer_${pass}_$buffered -net_name production_sram_net_${pass}_$buffered
    }
    puts [format "production: SRAM address and mask pins, worst %.3f ns at ss: %d over %.2f ns buffered, %d left" \
        $worst $buffered $target $left]
}

# One pass only: a buffered net keeps its whole extracted wire on the
# driver's side until it is routed again, so a second pass would buffer it
# twice. The second round mends what is left. The SRAM pins come first, so
# that the general pass sees their new buffers as loads.
buffer_sram_pins $block $sram_pin_target 1
set_max_transition $slew_target [current_design]
mend_electrical $block $frozen $slew_target 1
read_parasitics $from $func_sdc
report_check_types -max_slew -max_capacitance -violators > $out/${to}_repaired_electrical.rpt

# Setup, by sizing against the extraction in rounds, since a resized cell
# keeps its wires and its extraction
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin 0.05 -max_passes 50 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_size_down
    read_parasitics $from $func_sdc
    report_slack "setup $round"
}

# Hold under the production uncertainty, with the flow's constraints so that
# the test pins' paths are held too
read_parasitics $from $flow_sdc
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
read_parasitics $from $func_sdc
report_slack "hold"

# =============================================================================
# Legalisation
# =============================================================================
# Only new and resized cells move: every other cell is locked while the new
# ones are legalised, and placed again after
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
# Should locked neighbours leave no room within 100 um, the cells that are
# left over are placed once more within 400 um by 200 um. The check runs
# without the tie cells' padding, which locked tie cells beside their
# neighbours break (run clean-02, round 3: 27 padding failures, all of
# locked cells).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {[catch {check_placement -verbose} message]} {
    puts "production: legalisation within 100 um left cells unplaced ($message); once more within 400 um"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement -max_displacement {400 200}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changes against the start: at most 2% of the existing cells may move, and
# no frozen cell may change
set added 0
set resized 0
set moved 0
set touched {}
set state_after [cell_state $block]
dict for {name value} $state_after {
    if {![dict exists $state_before $name]} {
        incr added
    } else {
        set old [dict get $state_before $name]
        if {$old eq $value} {
            continue
        }
        if {[lindex $old 0] ne [lindex $value 0]} {
            incr resized
        }
        if {[lrange $old 1 end] ne [lrange $value 1 end]} {
            incr moved
        }
        if {[dict exists $frozen $name]} {
            error "production: frozen cell $name changed from $old to $value"
        }
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name value} $state_before {
    if {![dict exists $state_after $name]} {
        incr removed
        if {[dict exists $frozen $name]} {
            error "production: frozen cell $name removed"
        }
    }
}
# Nets of earlier rounds' buffers that the closing round routes again
dict for {name net} $reroute_nets {
    dict set touched $name $net
}
set moved_percent [expr {100.0 * $moved / $existing}]
puts [format "production: %d cells added, %d resized, %d moved (%.2f%% of %d), %d removed; %d nets to route again" \
    $added $resized $moved $moved_percent $existing $removed [dict size $touched]]
if {$moved_percent > 2.0} {
    error "production: $moved cells moved, over 2% of $existing"
}
foreach net $tree_nets {
    if {[dict exists $touched [$net getName]]} {
        error "production: clock net [$net getName] touched"
    }
}

# Global routing capacity: the wires that stay are the blockages, so the
# layers keep their full capacity (no adjustment). With the flow's
# adjustments of 0.5 and 0.3 on met1 and met2, three nets of 1,367 um
# between their pins got 4,112 um of global route in a trial on the start;
# with none, 3,284 um.
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
}
proc route_unwired {label} {
    set margin_obstructions [block_margins]
    global_route -allow_congestion -verbose
    open_margins $margin_obstructions
    puts "production: $label routed globally"
}
proc free_nets {nets} {
    set freed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
        $net clearGuides
    }
    return $freed
}
puts "production: [free_nets [dict values $touched]] wires destroyed"
route_unwired "the changed nets"

# =============================================================================
# Routing, antennas and fill
# =============================================================================
# As in the sample's ECO (flow/eco.tcl): should the router stop on a net
# under a non-default rule (DRT-0206), those nets lose their wires and the
# route runs once more. The diode round allows congestion, and is taken back
# if the router stops on it.
proc route_detailed {block report} {
    if {[catch {detailed_route -output_drc $report -droute_end_iter 16 -verbose 1} message]} {
        set rule_nets {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
                lappend rule_nets $net
            }
        }
        puts "production: route stopped ($message); [free_nets $rule_nets] nets under a non-default rule routed again"
        if {[llength $rule_nets] == 0} {
            error "production: route stopped ($message)"
        }
        route_unwired "the nets under a non-default rule"
        detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
    }
}
route_detailed $block $out/${to}_drc.rpt

write_db $out/${to}_drt.odb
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

# Diode rounds: each detailed route of a round routes nets again, which can
# break the rule anew (prod-01 left 7 nets after its one round), so up to
# three rounds run while any net breaks it.
for {set diode_round 1} {$diode_round <= 3} {incr diode_round} {
    check_antennas
    set antenna_count [ant::antenna_violation_count]
    puts "production: $antenna_count nets break an antenna rule ahead of diode round $diode_round"
    if {$antenna_count == 0} {
        break
    }
    set before_diodes {}
    foreach inst [$block getInsts] {
        dict set before_diodes [$inst getName] 1
    }
    set margin_obstructions [block_margins]
    # A net that the detailed router took up and routed again can break the
    # rule, clock nets too, and a dont_touch net refuses the diode: in run
    # clean-01, round 2, the repair stopped on clk_core_trunk17020
    # (ODB-0373), left it open, and the trunk was routed again from
    # nothing. The clock nets are released for the repair alone, so that
    # a diode may join them; their cells stay frozen.
    foreach net $tree_nets {
        $net setDoNotTouch 0
    }
    set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -allow_congestion} message]
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
    open_margins $margin_obstructions
    release_firm_cells $block "after diode round $diode_round"
    if {$failed} {
        puts "production: diode round $diode_round taken back ($message), [remove_new_diodes $block $before_diodes] diodes removed"
        break
    }
    global_connect
    if {[catch {detailed_route -output_drc $out/${to}_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
        puts "production: route of diode round $diode_round stopped ($message), [remove_new_diodes $block $before_diodes] diodes removed"
        break
    }
}
check_antennas -report_file $out/${to}_antenna.rpt
# Fill: the count is checked, since the placer of this version can place
# none without an error (run clean-01, round 2, after the failed diode
# round: "Placed 0 filler instances", and the round's database had no fill)
proc place_fill {block fill_cells} {
    filler_placement $fill_cells
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            incr count
        }
    }
    if {$count == 0} {
        error "production: no decap or fill cell placed"
    }
    puts "production: $count decap and fill cells placed"
}
place_fill $block $fill_cells
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
set antenna_nets [ant::antenna_violation_count]

checkpoint $to

# =============================================================================
# Extraction and reports
# =============================================================================
# Typical rules for the views and the power check, the kit's maximum and
# minimum rules for the figures
proc extract_all {to} {
    global out platform func_sdc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$to.spef
    rc_extract max $out/${to}_max.spef
    rc_extract min $out/${to}_min.spef
    read_parasitics $to $func_sdc
}

extract_all $to
set opens [open_nets $block]
puts "production: [llength $opens] open nets after the route: [lmap net $opens {$net getName}]"
# A clock net found open is routed again like any other, which moves its
# arrival; the count stands in the round's figures
set tree_names [lmap tree $tree_nets {$tree getName}]
set open_clock_nets 0
foreach net $opens {
    if {[$net getName] in $tree_names} {
        incr open_clock_nets
    }
}
puts "production: $open_clock_nets of them clock nets"
# The fill stays in place: once this session's fill was removed, the
# placer placed none again (run clean-02, round 3, "no decap or fill cell
# placed" after the open net _000164_ was routed again).
if {[llength $opens] > 0} {
    puts "production: [free_nets $opens] open nets lose their wires"
    route_unwired "the open nets"
    route_detailed $block $out/${to}_drc.rpt
    global_connect
    check_placement -verbose
    set violations [detailed_route_num_drvs]
    check_antennas -report_file $out/${to}_antenna.rpt
    set antenna_nets [ant::antenna_violation_count]
    checkpoint $to
    extract_all $to
    set opens [open_nets $block]
    puts "production: [llength $opens] open nets after routing them again: [lmap net $opens {$net getName}]"
}
set after [report_slack "after"]
report_check_types -max_slew -max_capacitance -violators > $out/${to}_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/${to}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/${to}_hold.rpt

set metrics [open $out/${to}_metrics.txt w]
foreach label {before after} figures [list $before $after] {
    lassign $figures wns tns hold slew cap
    puts $metrics [format "%-7s setup_wns_ss_ns %.3f setup_tns_ss_ns %.3f hold_wns_ff_ns %.3f slew_violations %d cap_violations %d" \
        $label $wns $tns $hold $slew $cap]
}
puts $metrics [format "cells_added      %d" $added]
puts $metrics [format "cells_resized    %d" $resized]
puts $metrics [format "cells_moved      %d" $moved]
puts $metrics [format "moved_percent    %.2f" $moved_percent]
puts $metrics [format "nets_rerouted    %d" [dict size $touched]]
puts $metrics [format "drc_violations   %d" $violations]
puts $metrics [format "antenna_nets     %d" $antenna_nets]
puts $metrics [format "open_nets        %d" [llength $opens]]
puts $metrics [format "open_clock_nets  %d" $open_clock_nets]
close $metrics
puts [exec cat $out/${to}_metrics.txt]
