# -----------------------------------------------------------------------------
# tree_trial_power.tcl  Power of the clock network in front of the clock gates
# -----------------------------------------------------------------------------
# Called by scripts/tree_trial.sh with TRIAL_DB, a tree-stage database. The
# network from clk_core to each gate's CLK pin runs in every cycle, so its
# power needs no simulation: the clocks' own activity and the placement's
# wire estimate give it (tt_025C_1v80, as checks/idle_power). On the
# sample's tree this read 6.338 mW, against 6.324 mW from the routed
# database with the idle run's activity (run power-01).
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count 2
read_db $::env(TRIAL_DB)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source flow/wire_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set visited [dict create]
set front {}
set gates {}
proc walk {net} {
    global visited front gates
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { dict set visited $name 1; lappend gates $name }
        } elseif {[regexp {__(clkbuf|buf|clkinv|inv)[a-z0-9]*_} $master]} {
            dict set visited $name 1
            lappend front $name
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { walk [$o getNet] }
            }
        }
    }
}
walk [[$block findBTerm clk_core] getNet]
if {[llength $front] == 0 || [llength $gates] == 0} {
    error "trial: no clock network found in front of the gates"
}
puts "trial: front cells [llength $front], gates fed by them [llength $gates]"
# Only the network in front of the gates is reported. The gates' own power
# would take the default activity on their enables, which is no idle figure.
foreach {label list} [list front $front] {
    sta::redirect_string_begin
    report_power -instances [get_cells $list] -digits 6
    set text [sta::redirect_string_end]
    set sum 0.0
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+\S+} $line - a b c d]} {
            set sum [expr {$sum + $d}]
            incr rows
        }
    }
    if {$rows != [llength $list]} {
        error "trial: $rows rows of power read for [llength $list] $label cells"
    }
    puts [format "trial: %s power %.3f mW" $label [expr {$sum * 1e3}]]
}
