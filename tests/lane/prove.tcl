# -----------------------------------------------------------------------------
# prove.tcl  One-step equivalence of the reworked and reference lanes
# -----------------------------------------------------------------------------
yosys -import

set out $::env(LANE_OUT)

read_rtlil $out/lanes.il
read_verilog -sv $out/step_check.v
hierarchy -top step_check
flatten
opt -fast
set shown {}
foreach name [split [string trim [read [open $out/step_check.show]]]] {
    lappend shown -show $name
}
sat -verify -prove ok 1 -set-def-inputs -show-inputs {*}$shown step_check
