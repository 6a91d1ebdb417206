# -----------------------------------------------------------------------------
# hold_buffers.tcl  Hold-buffer share of standard-cell area
# -----------------------------------------------------------------------------
# Usage: CHECK_DATABASE=build/flow/final.odb openroad -no_init -exit checks/hold_buffers.tcl
set limit_pct 8.0

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
    error "no database given in CHECK_DATABASE"
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$::env(CHECK_DATABASE) holds no block"
}

# Cell areas
# Taps, fill, decap and antenna diodes are no logic and are left out of the
# total. Hold repair names its buffers hold<N>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    if {[string match sky130_fd_sc_hd__decap_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0.0} {
    error "no standard cells in $::env(CHECK_DATABASE)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers          %d" $hold_count]
puts [format "hold_buffer_area_um2  %.1f" $hold_area]
puts [format "cell_area_um2         %.1f" $cell_area]
puts [format "hold_buffer_area_pct  %.2f (limit %.1f)" $share $limit_pct]
if {$share >= $limit_pct} {
    puts "check: hold buffers FAIL"
    exit 1
}
puts "check: hold buffers pass"
