# -----------------------------------------------------------------------------
# idle_power_breakdown.tcl  Power of every instance in the idle and workload
#                           runs of checks/idle_power, and the clock network's
#                           cells in front of and behind the clock gates
# -----------------------------------------------------------------------------
# Called by scripts/idle_power_breakdown.py, which sets the environment:
#   BREAKDOWN_DB      routed database that checks/idle_power measured
#   BREAKDOWN_POWER   that check's output folder (extracted.spef, *.saif)
#   BREAKDOWN_OUT     folder for this script's reports
# It reads the same libraries, constraints, parasitics and activity as
# checks/idle_power.tcl, at the same corner (tt_025C_1v80).

set kit  $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set in   $::env(BREAKDOWN_POWER)
set out  $::env(BREAKDOWN_OUT)

set placement [expr {[info exists ::env(BREAKDOWN_PLACEMENT)] && $::env(BREAKDOWN_PLACEMENT)}]
set inputs [list $in/idle.saif $in/workload.saif]
if {!$placement} {
    lappend inputs $in/extracted.spef
}
foreach file $inputs {
    if {![file exists $file]} {
        error "breakdown: $file not found (run checks/idle_power on the database first)"
    }
}

set_thread_count 1
read_db $::env(BREAKDOWN_DB)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
# A trial tree's database has no routing and other buffers than the netlist
# that was simulated: its wires are estimated from the placement, and only
# the nets that it shares with that netlist take simulated activity
if {$placement} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$placement} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    source flow/wire_rc.tcl
    estimate_parasitics -placement
    puts "breakdown: parasitics estimated from the placement"
} else {
    read_spef $in/extracted.spef
}

# =============================================================================
# Clock network: each buffer or gate reached from a clock port
# =============================================================================
# From each clock port the walk follows buffers and inverters. A clock
# gate's CLK input is a gate of the network, and the walk goes on behind it
# from its output. Flops, SRAMs and any other cell end the walk.
set block [ord::get_db_block]
set classes [open $out/classes.txt w]
set visited [dict create]
proc walk {net place} {
    global classes visited
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set visited $name 1
                puts $classes "gate $name"
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    walk $next behind
                }
            }
        } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate4sd)[a-z0-9]*_} $master]} {
            dict set visited $name 1
            puts $classes "$place $name"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk [$output getNet] $place
                }
            }
        }
    }
}
set ports 0
foreach {port place} {clk_core ahead clk_nav nav} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "breakdown: no clock port $port"
    }
    walk [$bterm getNet] $place
    incr ports
}
close $classes
set masters [open $out/masters.txt w]
foreach inst [$block getInsts] {
    puts $masters "[$inst getName] [[$inst getMaster] getName]"
}
close $masters
puts "breakdown: clock network of $ports ports, [dict size $visited] cells"

# =============================================================================
# Power of every instance in each run
# =============================================================================
set cells [get_cells *]
foreach run {idle workload} {
    read_saif -scope risley_cpf_tb/dut $in/$run.saif
    report_power -digits 6 > $out/$run.total.rpt
    report_power -instances $cells -digits 6 > $out/$run.instances.rpt
    puts "breakdown: $run reported"
}
