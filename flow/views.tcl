# -----------------------------------------------------------------------------
# views.tcl  Hand-off abstract, netlists and timing models
# -----------------------------------------------------------------------------
set top      $::env(FLOW_TOP)
set out      $::env(VIEWS_OUT)
set corner   $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef     $::env(VIEWS_SPEF)
set sdc      $::env(VIEWS_SDC)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram     sky130_sram_1kbyte_1rw1r_32x256_8

set_thread_count $::env(FLOW_THREADS)
file mkdir $out

# =============================================================================
# Abstract and netlists
# =============================================================================
if {$corner eq "physical"} {
    read_db $database

    # Every layer that the block uses is covered whole, met5 too, although
    # only the supply straps lie on met5. Its obstruction is taken out, because
    # the top can join those pins only with met5 shapes laid over them.
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    set channel [open $out/$top.lef]
    set abstract [read $channel]
    close $channel
    if {![regsub {(\n  OBS\n(?:    LAYER [^\n]*\n     RECT [^\n]*\n)*)    LAYER met5 ;\n     RECT [^\n]*\n} \
            $abstract {\1} abstract]} {
        error "views: no met5 obstruction found in $out/$top.lef"
    }
    set channel [open $out/$top.lef w]
    puts -nonewline $channel $abstract
    close $channel

    write_verilog $out/$top.v
    write_verilog -include_pwr_gnd $out/${top}_power.v
    exit
}

# =============================================================================
# Libraries of this corner alone
# =============================================================================
# With a second corner loaded, the fast model takes the slow clock-to-output
# times and hides hold misses at the top, so every session loads one corner.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_lib]} {
    error "views: no cell library for corner $corner ($cell_lib)"
}
read_liberty $cell_lib

# The SRAM has a typical view only, so it stands in at every corner
read_liberty $::env(FLOW_VIEWS)/${sram}_TT_1p8V_25C.lib

read_db $database

# =============================================================================
# Parasitics
# =============================================================================
if {$spef ne ""} {
    sta::redirect_string_begin
    read_spef $spef
    set messages [sta::redirect_string_end]
    if {[regexp -line {^\[WARNING STA-1652\].*} $messages first]} {
        error "views: $spef does not match the database ($first)"
    }
    report_parasitic_annotation
    set parasitics "parasitics from [file tail $spef]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}
puts "views: $corner, $parasitics"

# =============================================================================
# Functional constraints without input drivers
# =============================================================================
# write_timing_model folds the driving cell of the clock ports into every arc,
# and risley_cpf.sdc sets one on every input with no switch to leave it out.
# The command is made a no-op while the constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages] > 0} {
    error "views: $sdc names objects that are not in the design"
}

write_sdc $out/${top}_$corner.sdc

# =============================================================================
# Timing model
# =============================================================================
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# =============================================================================
# Supply pins and origin of the model
# =============================================================================
# write_timing_model lists VDD and VSS as signal inputs, which the top would
# see as unconnected ports, so they are rewritten as pg_pin groups.
set channel [open $out/${top}_$corner.lib]
set model [read $channel]
close $channel

if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> voltage]} {
    error "views: no nom_voltage in $out/${top}_$corner.lib"
}
regsub {comment\s*:\s*"";} $model "comment : \"$top $corner, $parasitics\";" model
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model \
    "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" model

foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
    set group   [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
    if {![regsub $pattern $model $group model]} {
        error "views: no $supply pin in $out/${top}_$corner.lib"
    }
}

set channel [open $out/${top}_$corner.lib w]
puts -nonewline $channel $model
close $channel
