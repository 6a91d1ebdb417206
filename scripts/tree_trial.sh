#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tree_trial.sh  Clock tree trials on a placed database, judged at the tree
# -----------------------------------------------------------------------------
# Usage: scripts/tree_trial.sh VARIANT PLACED_DB OUT [THREADS]
#
# Builds the clock tree of flow/cts.tcl on PLACED_DB in the folder OUT with
# one of these changes to copies of the committed scripts (run cts-13):
#   base  no change
#   a     gate clones to boxes of 128 registers in 250 um and of 16 gates
#         in 300 um (flow/clock_gates.tcl: 64 in 150 and 8 in 200)
#   b     as a, with clkbuf_8 in place of clkbuf_16 for the leaves over gates
#   c     clkbuf_4 in place of clkbuf_16 for the class balancing stages
#   d     as a, with the stages of c
#   e     the stages of c, with the leaf gates' clones alone to 128 registers
#         in 250 um
#   f     the stages of c, with the unit gates' clones alone to 16 gates in
#         300 um
# then runs the clock check and the floorplan check's tree stage on the
# result, the power of the clock network in front of the gates with clock
# activity alone (scripts/tree_trial_power.tcl), and the idle and workload
# power with the activity that checks/idle_power simulated on the final
# netlist (scripts/idle_power_breakdown.py --placement; TRIAL_POWER names
# that check's folder, default build/power/idle_power). The flow's own
# stages and build folder are not touched. It stops when an edit does not
# apply or a step fails.

set -euo pipefail
variant=${1:?variant}
placed=$(realpath "${2:?placed database}")
out=${3:?output folder}
threads=${4:-6}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out"
out=$(realpath "$out")
ln -sfn "$placed" "$out/place.odb"

edit() {  # file, old text, new text: a literal replacement that must apply
    python3 - "$@" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit(f'tree_trial: edit does not apply to {path}: {old}')
open(path, 'w').write(text.replace(old, new))
EOF
}

cp flow/clock_gates.tcl "$out/clock_gates.tcl"
cp flow/clock_tree.tcl "$out/clock_tree.tcl"
case $variant in
    base) ;;
    a|b|d)
        edit "$out/clock_gates.tcl" 'span {150 200} count {64 8}' 'span {250 300} count {128 16}' ;;&
    b)
        edit "$out/clock_tree.tcl" $'> 0} {\n        set master $node_master' $'> 0} {\n        set master $leaf_master' ;;
    e)
        edit "$out/clock_gates.tcl" 'span {150 200} count {64 8}' 'span {250 200} count {128 8}' ;;&
    f)
        edit "$out/clock_gates.tcl" 'span {150 200} count {64 8}' 'span {150 300} count {64 16}' ;;&
    c|d|e|f)
        edit "$out/clock_tree.tcl" 'insert_buffer -buffer_cell [$node_master getName] -load_pins [get_pins $key/A]' \
            'insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $key/A]' ;;
    a) ;;
    *) echo "tree_trial: unknown variant $variant" >&2; exit 1 ;;
esac
sed -e "s|source flow/clock_gates.tcl|source $out/clock_gates.tcl|" \
    -e "s|source flow/clock_tree.tcl|source $out/clock_tree.tcl|" flow/cts.tcl > "$out/cts.tcl"
grep -q "source $out/clock_gates.tcl" "$out/cts.tcl"
grep -q "source $out/clock_tree.tcl" "$out/cts.tcl"

kit=${PDK_ROOT:-/opt/pdk}
export FLOW_TOP=risley_cpf FLOW_OUT="$out" FLOW_VIEWS=${FLOW_VIEWS:-build/flow/views} FLOW_THREADS=$threads \
       FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=$kit FLOW_PERIOD_PS=12219 FLOW_DIR=flow \
       FLOW_SLOW_LIB=$kit/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
openroad -no_init -exit "$out/cts.tcl" > "$out/cts.log" 2>&1 || { tail -n 20 "$out/cts.log"; exit 1; }
grep '^cts:' "$out/cts.log"
cat "$out/cts_metrics.txt"
# The two checks report their misses with a failing status, which is a
# result here, not a stop
FLOW_CLOCK_DB="$out/cts.odb" openroad -no_init -exit checks/clock_check.tcl > "$out/clock_check.rpt" 2>&1 || true
grep -q 'check: clk_core ss insertion delay' "$out/clock_check.rpt"
grep 'check: clk_' "$out/clock_check.rpt"
FLOW_STAGE=tree FLOW_PLACED="$out/cts.odb" openroad -no_init -exit checks/floorplan_check.tcl > "$out/section.rpt" 2>&1 || true
grep -q 'check: density east section' "$out/section.rpt"
grep 'check: density' "$out/section.rpt"
TRIAL_DB="$out/cts.odb" openroad -no_init -exit scripts/tree_trial_power.tcl > "$out/power.log" 2>&1
grep -q 'trial: front power' "$out/power.log"
grep 'trial:' "$out/power.log"
scripts/idle_power_breakdown.py "$out/cts.odb" --placement --power "${TRIAL_POWER:-build/power/idle_power}" \
    --out "$out/breakdown" > "$out/breakdown.txt"
grep -E '^(clock in front|clock gates|standard cells|idle_to_workload)' "$out/breakdown.txt"
