#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# lane_stages.sh  Stage slack of the MAC lane synthesized alone
# -----------------------------------------------------------------------------
set -eu
cd "$(dirname "$0")/.."
rtl="${1:-rtl}"
out="$(realpath -m "${2:-build/lane_stages}")"
for tool in yosys sta; do
    command -v "$tool" >/dev/null 2>&1 || { echo "lane_stages: missing tool $tool"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Synthesis with the flow's own script
export FLOW_TOP=cpf_mac_lane FLOW_OUT="$out" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" FLOW_DIR=flow
export FLOW_PERIOD_PS=12219
export FLOW_SLOW_LIB="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
export FLOW_SRAM_LIB="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
export FLOW_RTL="$rtl/cpf_pkg.sv $rtl/cpf_clock_gate.sv $rtl/cpf_mac_lane.sv"
env TMPDIR=/tmp yosys -c flow/synth.tcl > "$out/synth.log" 2>&1 || { echo "lane_stages: synthesis failed, see $out/synth.log"; exit 1; }

# Ideal clock, inputs 0.5 ns after the edge as from the issue registers,
# no wire. Registers are grouped by the prefix of their stage.
cat > "$out/sta.tcl" <<EOT
read_liberty $FLOW_SLOW_LIB
read_verilog $out/synth.v
link_design cpf_mac_lane
create_clock -name clk -period 12.219 [get_ports clk]
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.01 [all_outputs]
foreach group {prod_ rows_ sum_ gain_r out_r} {
    set registers [get_cells -quiet \${group}*]
    if {[llength \$registers] == 0} {
        continue
    }
    set path [find_timing_paths -to [get_pins -of_objects \$registers -filter "direction==input"] -group_path_count 1]
    puts [format "lane_stages: %-8s slack %7.3f ns at %s" \$group [get_property \$path slack] [get_full_name [get_property \$path endpoint]]]
}
EOT
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || { echo "lane_stages: timing failed, see $out/sta.log"; exit 1; }
grep "^lane_stages:" "$out/sta.log" || { echo "lane_stages: no stage reported, see $out/sta.log"; exit 1; }
