#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove.sh  Runs the lane equivalence proof
# -----------------------------------------------------------------------------
set -eu
cd "$(dirname "$0")/../.."
rtl="${1:-rtl}"
out="${2:-build/lane_tests/proof}"
for tool in yosys python3; do
    command -v "$tool" >/dev/null 2>&1 || { echo "prove: missing tool $tool"; exit 1; }
done
for file in "$rtl/cpf_pkg.sv" "$rtl/cpf_mac_lane.sv"; do
    [ -f "$file" ] || { echo "prove: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
export LANE_RTL="$rtl" LANE_TESTS=tests/lane LANE_OUT="$out"

yosys -q -l "$out/expose.log" -c tests/lane/expose.tcl > /dev/null || { echo "prove: expose failed, see $out/expose.log"; exit 1; }
python3 tests/lane/step_check.py "$out/lanes.il" "$out/step_check.v"
if yosys -q -l "$out/prove.log" -c tests/lane/prove.tcl > /dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log"; then
    echo "prove: PASS, every output and next state equal for every state and input"
else
    grep -E "^ +\\\\check_" "$out/prove.log" | awk '$NF != 1 {print "prove: differs", $1}'
    echo "prove: FAIL, see $out/prove.log"
    exit 1
fi
