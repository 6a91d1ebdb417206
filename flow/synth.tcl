# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis with clock gates and scan-ready flops
# -----------------------------------------------------------------------------
yosys -import

set top      $::env(FLOW_TOP)
set out      $::env(FLOW_OUT)
set cell_lib $::env(FLOW_SLOW_LIB)
set sram_lib $::env(FLOW_SRAM_LIB)
set dont_use {*lpflow* *probe* *sdf* *sdlclkp* *dlclkp* *clkbuf* *clkinv* *dlygate* *dlymetal*}

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# Sources
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Coarse synthesis, unit by unit
# Hierarchy is kept up to mapping so that equal registers of separate lanes
# are not merged into one flop that would then serve the whole band.
# Flops are kept out of memory read ports. A flop merged into a table comes
# back from memory_map on the far side of the table, without a name, and
# register-by-register equivalence with the RTL then fails.
synth -top $top -booth -nordff -run :fine
opt -purge

# Fine synthesis without adder cells
synth -top $top -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Leaf clock gates
# Yosys ties the test enable low here, and it is joined to scan_en after
# flattening, where that port is visible.
clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Register names
# Each flop is named after the register bit that it drives, so that scan,
# sign-off and equivalence see the RTL's names.
yosys rename -wire -suffix _reg {t:$_*FF*}

# Flops and logic
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args \
    -constr $out/abc.constr -D $::env(FLOW_PERIOD_PS)
setundef -zero
opt_clean -purge

# Per-unit report, before flattening
tee -q -o $out/synth_hierarchy.rpt stat -liberty $cell_lib -liberty $sram_lib -top $top

# Flatten and join the test enables
flatten
opt_clean -purge
yosys cd $top
foreach gate [split [string trim [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_*]] "\n"] {
    set name [lindex [split $gate /] end]
    connect -port $name SCE scan_en
}

# Ties and checks
yosys cd
splitnets
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
tee -o $out/synth_check.rpt check
check -assert -mapped

# Cells by unit
set hierarchy [open $out/synth_hierarchy.rpt]
set report [open $out/synth_units.rpt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set listing 0
foreach line [split [read $hierarchy] "\n"] {
    if {[string match "*design hierarchy*" $line]} {
        set listing 1
    } elseif {$listing && [string match "*Chip area*" $line]} {
        break
    }
    if {$listing && [regexp {^\s+(\d+)\s+(\S+)\s+\S+\$(\S+)$} $line -> count area path]} {
        set unit [string range $path [string length $top.] end]
        if {[string match $top.* $path] && [string first . $unit] < 0 && ![info exists reported($unit)]} {
            set reported($unit) 1
            puts $report [format "%-24s %8d %12.1f" $unit $count $area]
        }
    }
}
close $hierarchy
close $report
tee -q -o $out/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
