# -----------------------------------------------------------------------------
# expose.tcl  Both lanes cut open at their registers
# -----------------------------------------------------------------------------
yosys -import

set rtl  $::env(LANE_RTL)
set here $::env(LANE_TESTS)
set out  $::env(LANE_OUT)

read_slang $rtl/cpf_pkg.sv $here/cpf_mac_lane_ref.sv $rtl/cpf_mac_lane.sv \
    $here/cpf_clock_gate_model.sv --top cpf_mac_lane_ref,cpf_mac_lane

# Gate enable and multiplier operands as outputs
expose w:u_clock_gate.enable w:mant_a w:mant_b
yosys proc
memory
opt_clean

# Flops of the reworked lane by clock
tee -q -o $out/gated.txt select -list cpf_mac_lane/w:gclk {%co:+[CLK]} {t:$dff} %i {%co:+[Q]} w:* %i

# Multipliers kept whole in a copy for the product range check
copy cpf_mac_lane cpf_mac_lane_products
expose cpf_mac_lane_products/w:product_high cpf_mac_lane_products/w:product_low

# Products become free inputs, so the multipliers drop out and their
# operands are compared instead.
expose -input cpf_mac_lane_ref/w:product cpf_mac_lane/w:product_high \
    cpf_mac_lane/w:product_low

# Stage 2 of the reworked lane is cut where its signals are a function of
# the reference's stage register
expose -cut cpf_mac_lane/w:sum_term cpf_mac_lane/w:sum_w \
    cpf_mac_lane/w:sum_bound cpf_mac_lane/w:exp_sum cpf_mac_lane/w:far cpf_mac_lane/w:distance

# The miter applies the normalized-operand assertion as its assumption
chformal -remove

# Every flop becomes a state input and a next-state output
dffunmap
expose -evert-dff {t:$dff}
opt_clean
write_rtlil $out/lanes.il
