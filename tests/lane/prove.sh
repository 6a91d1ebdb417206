#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove.sh  Runs the lane equivalence proof
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
rtl="${1:-rtl}"
out="${2:-build/lane_tests/proof}"
limit="${LANE_TIMEOUT:-600}"
for tool in yosys python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "prove: missing tool $tool"; exit 1; }
done
for file in "$rtl/cpf_pkg.sv" "$rtl/cpf_mac_lane.sv" tests/lane/cpf_mac_lane_ref.sv \
            tests/lane/cpf_clock_gate_model.sv tests/lane/expose.tcl tests/lane/miters.py tests/lane/prove.tcl; do
    [ -f "$file" ] || { echo "prove: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
export LANE_RTL="$rtl" LANE_TESTS=tests/lane LANE_OUT="$out" LANE_TIMEOUT="$limit"

yosys -q -l "$out/expose.log" -c tests/lane/expose.tcl > /dev/null 2>&1 ||
    { echo "prove: expose failed, see $out/expose.log"; exit 1; }
python3 tests/lane/miters.py "$out/lanes.il" "$out/gated.txt" "$out/miters.v" ||
    { echo "prove: miters not built"; exit 1; }

# Miters in turn, each with its own log
status=0
for miter in chain_check stage_check product_check gate_check; do
    log="$out/$miter.log"
    start=$SECONDS
    LANE_MITER="$miter" timeout $((limit + 60)) yosys -q -l "$log" -c tests/lane/prove.tcl > /dev/null 2>&1
    if grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
        echo "prove: $miter proved in $((SECONDS - start)) s"
    else
        grep -E "^ +\\\\check_\S+ +0 " "$log" | awk '{print "prove: " m " differs at", $1}' m="$miter"
        grep -q "TIMEOUT" "$log" && echo "prove: $miter undecided after $limit s"
        echo "prove: $miter FAIL, see $log"
        status=1
    fi
done
[ $status -eq 0 ] || { echo "prove: FAIL"; exit 1; }
echo "prove: PASS, every miter holds for every state and input"
