# -----------------------------------------------------------------------------
# sram_pins.tcl  SRAM address and mask pin slew at one corner
# -----------------------------------------------------------------------------
# Usage: CHECK_DATABASE=DB CHECK_CORNER=slow|fast CHECK_OUT=DIR openroad -no_init -exit checks/sram_pins.tcl
# (with the flow's environment, as make sram-pin-check sets it)
#
# The kit limits addr0, addr1 and wmask0 to 0.04 ns, the top of the macro's
# characterized input slew. No sky130hd cell meets that at ss, so the flow
# repairs these pins to 0.10 ns there. At ff the kit's limit holds.
set limits {slow 0.10 fast 0.04}
set rules  {slow max fast min}

foreach name {CHECK_DATABASE CHECK_CORNER CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $limits $corner]} {
    error "corner '$corner' is not slow or fast"
}
if {![file readable $::env(CHECK_DATABASE)]} {
    error "$::env(CHECK_DATABASE) not found"
}
# One corner only, so that each pin's slew is that corner's
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $cell_libs/$cell_lib
read_liberty $::env(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set_thread_count $::env(FLOW_THREADS)
source flow/rc.tcl
read_db $::env(CHECK_DATABASE)
if {[ord::get_db_block] eq "NULL"} {
    error "$::env(CHECK_DATABASE) holds no block"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics of the routed wires
file mkdir $::env(CHECK_OUT)
set spef $::env(CHECK_OUT)/sram_pins_$corner.spef
rc_extract [dict get $rules $corner] $spef
read_spef $spef

# Worst slew over each bank's pins
set pins [get_pins -quiet {u_bank_*.u_macro/addr0* u_bank_*.u_macro/addr1* u_bank_*.u_macro/wmask0*}]
if {[llength $pins] != 8 * 20} {
    error "expected 160 SRAM address and mask pins, found [llength $pins]"
}
set limit [dict get $limits $corner]
set worst 0.0
set worst_pin ""
set over 0
set driven 0
foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0 || [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        continue
    }
    incr driven
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
if {$driven == 0} {
    error "no SRAM address or mask pin has a driver"
}
set tied [expr {[llength $pins] - $driven}]
puts [format "check: SRAM pin slew %-5s %d pins driven, %d tied, worst %.4f ns at %s, %d over %.2f ns" \
    $corner $driven $tied $worst $worst_pin $over $limit]
if {$over > 0} {
    puts "check: SRAM pin slew $corner FAIL"
    exit 1
}
puts "check: SRAM pin slew $corner pass"
