#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cosim.sh  Random co-simulation of the reworked and reference lanes
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
rtl="${1:-rtl}"
out="${2:-build/lane_tests/cosim}"
threads="${THREADS:-4}"
for tool in verilator timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "cosim: missing tool $tool"; exit 1; }
done
files=("$rtl/cpf_pkg.sv" "$rtl/cpf_clock_gate.sv" tests/models/sky130_fd_sc_hd__sdlclkp_2.v
       tests/lane/cpf_mac_lane_ref.sv "$rtl/cpf_mac_lane.sv" tests/lane/lane_cosim.sv)
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "cosim: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Assertions are built in, so the lane itself checks the multiply operands
if ! verilator --binary --timing --assert --x-initial unique -O3 -Wno-fatal -Wno-lint -Wno-style \
        -j "$threads" --top-module lane_cosim --Mdir "$out/obj" -o cosim "${files[@]}" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "cosim: build failed"
    exit 1
fi

# Flops start from random values, which reset and the first multiply must clear
timeout 600 "$out/obj/cosim" +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
grep "^COSIM" "$out/run.log"
[ $status -eq 124 ] && echo "cosim: timed out"
if [ $status -ne 0 ] || ! grep -q "^COSIM PASS" "$out/run.log"; then
    grep -m 3 -iE "assert|error" "$out/run.log"
    echo "cosim: FAIL, see $out/run.log"
    exit 1
fi
