# -----------------------------------------------------------------------------
# expose.tcl  Both lanes cut open at their registers
# -----------------------------------------------------------------------------
yosys -import

set rtl  $::env(LANE_RTL)
set here $::env(LANE_TESTS)
set out  $::env(LANE_OUT)

read_slang $rtl/cpf_pkg.sv $here/cpf_mac_lane_ref.sv $rtl/cpf_mac_lane.sv \
    $here/cpf_clock_gate_model.sv $here/lane_gold.sv $here/lane_gate.sv \
    --top lane_gold,lane_gate

# Gate enable and multiplier operands as outputs
expose w:u.u_clock_gate.enable w:u.mant_a w:u.mant_b
yosys proc
opt_clean

# The product becomes a free input shared by both sides, so the multiplier
# is left out of the proof and its operands are compared instead.
expose -input w:u.product

# Every flop becomes a state input and a next-state output
dffunmap
expose -evert-dff {t:$dff}
opt_clean
write_rtlil $out/lanes.il
