# -----------------------------------------------------------------------------
# scan_enable.tcl  Budget of the test controls on a routed database
# -----------------------------------------------------------------------------
# Usage: CHECK_DATABASE=DB CHECK_OUT=DIR openroad -no_init -exit checks/scan_enable.tcl
# (with the flow's environment, as make scan-enable-check sets it)
#
# scan_en and test_mode switch only between shift cycles, so the flow's
# constraints (constraints/flow.sdc) hold every path from them to 24 ns, the
# 40 ns shift period less the tester's 16 ns. Sign-off sets both by case
# analysis in every mode and does not time them. This check times the
# database in the flow mode at ss on the extraction with the kit's maximum RC
# rules and fails on a negative slack from either pin, or when no path from
# a pin is found. CHECK_SCAN_MARGIN (ns, default 0) is the slack that is
# asked for.
foreach name {CHECK_DATABASE CHECK_OUT FLOW_VIEWS FLOW_THREADS PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set margin 0.0
if {[info exists ::env(CHECK_SCAN_MARGIN)] && $::env(CHECK_SCAN_MARGIN) ne ""} {
    set margin $::env(CHECK_SCAN_MARGIN)
    if {![string is double -strict $margin]} {
        error "CHECK_SCAN_MARGIN '$margin' is not a number"
    }
}
if {![file readable $::env(CHECK_DATABASE)]} {
    error "$::env(CHECK_DATABASE) not found"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set_thread_count $::env(FLOW_THREADS)
source flow/rc.tcl
read_db $::env(CHECK_DATABASE)
if {[ord::get_db_block] eq "NULL"} {
    error "$::env(CHECK_DATABASE) holds no block"
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

file mkdir $::env(CHECK_OUT)
set spef $::env(CHECK_OUT)/scan_enable_max.spef
rc_extract max $spef
read_spef $spef

set status 0
foreach port {scan_en test_mode} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "check: scan enable $port: no timed path"
        set status 1
        continue
    }
    # One path for each path group (each clock and the unclocked ends of the
    # maximum delay): the worst of them
    set slack ""
    set end ""
    set bad 0
    foreach path $paths {
        set path_slack [get_property $path slack]
        if {$path_slack eq "" || ![string is double -strict $path_slack]} {
            puts "check: scan enable $port: slack '$path_slack' not a number"
            set bad 1
            break
        }
        set path_end [get_full_name [get_property $path endpoint]]
        puts [format "check: scan enable %-9s group worst %+.3f ns at %s" $port $path_slack $path_end]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
            set end $path_end
        }
    }
    if {$bad} {
        set status 1
        continue
    }
    puts [format "check: scan enable %-9s worst slack %+.3f ns at %s, %d groups" $port $slack $end [llength $paths]]
    if {$slack < $margin} {
        set status 1
    }
}
report_checks -from [get_ports {scan_en test_mode}] -path_delay max -format full_clock_expanded \
    > $::env(CHECK_OUT)/scan_enable.rpt
if {$status} {
    puts [format "check: scan enable FAIL (slack asked: %.3f ns)" $margin]
    exit 1
}
puts [format "check: scan enable pass (slack asked: %.3f ns)" $margin]
