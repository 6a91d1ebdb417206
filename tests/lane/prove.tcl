# -----------------------------------------------------------------------------
# prove.tcl  SAT proof of one lane miter
# -----------------------------------------------------------------------------
yosys -import

set out    $::env(LANE_OUT)
set miter  $::env(LANE_MITER)
set limit  $::env(LANE_TIMEOUT)

read_rtlil $out/lanes.il
read_verilog -sv $out/miters.v
hierarchy -top $miter
flatten
opt -fast

set shown {}
foreach line [split [read [open $out/miters.show]] "\n"] {
    if {[lindex $line 0] eq $miter} {
        foreach name [lrange $line 1 end] {
            lappend shown -show $name
        }
    }
}

# A time-out is an error of -verify, so an undecided proof never passes
sat -verify -timeout $limit -prove ok 1 -set-def-inputs -show-inputs {*}$shown $miter
