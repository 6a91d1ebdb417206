# -----------------------------------------------------------------------------
# clock_check.tcl  Clock insertion delay and skew at ss and ff
# -----------------------------------------------------------------------------
# Usage: FLOW_CLOCK_DB=build/flow/cts.odb openroad -no_init -exit checks/clock_check.tcl
# (with the flow's environment, as make clock-check sets it)
#
# Latency runs from the clock port to each register and SRAM clock pin, rising
# edge, without the 5% derates. Skew is the spread of those latencies over the
# whole clock.

set insertion_limit 3.5
set skew_limit      0.7
set failures 0

proc result {name figure pass} {
    global failures
    puts [format "check: %-34s %-24s %s" $name $figure [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

if {![info exists ::env(FLOW_CLOCK_DB)] || ![file readable $::env(FLOW_CLOCK_DB)]} {
    error "no readable database in FLOW_CLOCK_DB"
}
source flow/setup.tcl
read_db $::env(FLOW_CLOCK_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
unset_timing_derate

set clocks [lsort [lmap clock [sta::all_clocks] {sta::get_name $clock}]]
if {[llength $clocks] == 0} {
    error "the constraints define no clock"
}

foreach corner {slow fast} label {ss ff} {
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 3
        set report [sta::redirect_string_end]

        # First block of the report is rise to rise: min and max latency
        if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $report -> early late]} {
            result "$clock $label" "no register found" 0
            continue
        }
        if {![[sta::find_clock $clock] is_propagated] || $late == 0.0} {
            result "$clock $label" "no clock tree" 0
            continue
        }
        set skew [expr {$late - $early}]
        result "$clock $label insertion delay" [format "%.3f ns" $late] [expr {$late <= $insertion_limit}]
        result "$clock $label skew" [format "%.3f ns" $skew] [expr {$skew <= $skew_limit}]
    }
}

if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: clock tree passes"
