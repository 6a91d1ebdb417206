# -----------------------------------------------------------------------------
# idle_power.tcl  Standard-cell power of the idle and workload runs
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram     sky130_sram_1kbyte_1rw1r_32x256_8

set_thread_count $::env(POWER_THREADS)

# Typical corner
# The SRAM has a typical Liberty only, and the ratio is a standby figure of
# ordinary operation, so both runs are taken at tt_025C_1v80.
read_db $::env(POWER_DATABASE)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_sdc constraints/func.sdc

set macros [get_cells -filter "ref_name == $sram"]
puts "power: macros [llength $macros]"
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram, found [llength $macros]"
}

# Parasitics
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(POWER_OUT)/extracted.spef
    read_spef $::env(POWER_OUT)/extracted.spef
} elseif {$parasitics eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}
puts "power: parasitics $parasitics"

# Power of each run
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    report_activity_annotation -report_unannotated > $::env(POWER_OUT)/$run.annotation.rpt
    report_power -digits 6 > $::env(POWER_OUT)/$run.power.rpt
    report_power -instances $macros -digits 6 > $::env(POWER_OUT)/$run.macros.rpt
    puts "power: $run reported"
}
