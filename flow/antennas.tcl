# -----------------------------------------------------------------------------
# antennas.tcl  Antenna rounds on a detailed route
# -----------------------------------------------------------------------------
# Each round puts diodes in the fill's place and routes their nets again.
# The legaliser inside repair_antennas can fail to place diodes (DPL-0036, 183
# of 874 on the first try of run route-03), which ends the session. Such a
# round is taken back: its diodes are removed, the fill is put back, and the
# nets stay over the ratio for sign-off to report.
# Decap and fill cells of the given masters are removed by name, because
# remove_fillers leaves the decap cells in place, and the rows stay full
# (route-04: 50,187 of 81,426 left)
proc remove_fill {fill_cells} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "antennas: $removed decap and fill cells removed"
}

proc antenna_rounds {rounds fill_cells drc_report} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        check_antennas
        set antenna_nets [ant::antenna_violation_count]
        puts "antennas: $antenna_nets nets break a rule before round $round"
        if {$antenna_nets == 0} {
            return
        }

        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        remove_fill $fill_cells
        if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1} message]} {
            set removed 0
            foreach inst [$block getInsts] {
                if {![dict exists $before [$inst getName]] &&
                    [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            puts "antennas: round $round taken back ($message), $removed diodes removed"
            filler_placement $fill_cells
            global_connect
            check_placement -verbose
            return
        }
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
    }
}
