# -----------------------------------------------------------------------------
# sram_views.tcl  Run-time SRAM Liberty and LEF for the flow
# -----------------------------------------------------------------------------
# Usage: tclsh flow/sram_views.tcl OUTPUT_FOLDER

set out    [lindex $argv 0]
set macro  sky130_sram_1kbyte_1rw1r_32x256_8
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Liberty without the 0.04 ns pin slew limit
# No sky130hd cell drives that fast at the slow corner, so repair_design stops
# on it (RSZ-0090). The SDC's 1.5 ns limit holds these pins instead.
set liberty [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $liberty "" liberty]
if {$removed == 0} {
    error "no 0.04 ns max_transition found in the kit's $macro Liberty"
}
spill $out/${macro}_TT_1p8V_25C.lib $liberty

# LEF with a gate area on every input
# The kit's LEF has no antenna figures, so check_antennas would pass nets into
# the macro that break the rule in the layout.
set lef [slurp $kit/lef/$macro.lef]
set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef "\\1\n\\2ANTENNAGATEAREA 0.06 ;" lef]
if {$added == 0} {
    error "no input pins found in the kit's $macro LEF"
}
spill $out/$macro.lef $lef
puts "sram_views: $removed slew limits removed, $added inputs given a gate area"
