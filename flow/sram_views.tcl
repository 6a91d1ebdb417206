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

# Liberty with the address and mask pins' slew limit at 0.10 ns
# The kit gives these pins 0.04 ns, the top of the macro's characterized
# input slew, which no sky130hd cell meets at the slow corner (buf_12 into one
# pin alone gives 0.042 ns), so repair_design stops on it (RSZ-0090). A buf_12
# in front of each pin gives 0.06 to 0.09 ns there once placed (run clean-05),
# so the flow holds them to 0.10 ns.
set pin_slew 0.10
set liberty [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
set replaced [regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $liberty "\\1$pin_slew\\2" liberty]
if {$replaced != 3} {
    error "expected 3 max_transition limits of 0.04 ns in the kit's $macro Liberty, found $replaced"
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
puts "sram_views: $replaced slew limits set to $pin_slew ns, $added inputs given a gate area"
