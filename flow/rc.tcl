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
