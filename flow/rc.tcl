# -----------------------------------------------------------------------------
# rc.tcl  Extraction with the kit's corner rules
# -----------------------------------------------------------------------------
# The platform's extraction rules are a single typical set. The kit ships
# OpenRCX rules for maximum and minimum RC, which the slow and the fast corner
# take. The technology LEF gives the cuts no resistance, so each cut takes the
# kit's typical contact resistance, in ohms (rcl1 is the li1 to met1 contact).
# Extraction changes the session's wiring (the router's patches are dropped),
# so it runs only on a database that is written already, or in a session of
# its own.
proc rc_rules {rc} {
    if {$rc ni {max min}} {
        error "rc corner '$rc' is not max or min"
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    if {![file exists $rules]} {
        error "$rules not found"
    }
    return $rules
}

proc rc_cut_resistances {} {
    set rcfile $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
    if {![file exists $rcfile]} {
        error "$rcfile not found"
    }
    set channel [open $rcfile]
    set text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    foreach {layer name} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
        if {![regexp "\\+\\s*$name\\s*=\\s*(\[0-9.eE+-\]+)" $text - ohms]} {
            error "$name not found in $rcfile"
        }
        [$tech findLayer $layer] setResistance $ohms
    }
}

proc rc_extract {rc spef} {
    set rules [rc_rules $rc]
    rc_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "rc: $spef written with the $rc rules"
}

# Pin of the database by its STA name
proc find_iterm {block name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return NULL
    }
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "rc: no instance for pin $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Opens: a net whose driver reaches only part of its loads in the
# extraction. The detailed router rips up and routes again nets beside the
# changed ones, dont_touch clock nets too, and can write one back with a
# piece missing. Every such piece seen was on clk_core_trunk17020, the net
# under the non-default rule, as a path of a single point (the sample's
# first ECO round of trial cts-13 d lost 532 um of its met2, run clean-04).
# An open net loses its wires and is routed once more. Drivers with no wire
# at all (tie cells) are not opens.
proc open_nets {block} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set start [string first "partially unannotated drivers." $text]
    if {![regexp {Found ([0-9]+) partially unannotated drivers\.} $text - count] || $start < 0} {
        error "rc: no count of partly annotated drivers in the annotation report"
    }
    set nets {}
    foreach line [lrange [split [string range $text $start end] \n] 1 end] {
        if {[regexp {^ (\S+)$} $line - pin]} {
            set iterm [find_iterm $block $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "rc: no net for the partly annotated driver $pin"
            }
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
            error "rc: unread line in the annotation report: $line"
        }
    }
    if {[dict size $nets] != $count} {
        error "rc: $count partly annotated drivers counted, [dict size $nets] nets read"
    }
    return [dict values $nets]
}
