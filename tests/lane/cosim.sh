#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cosim.sh  Random co-simulation of the reworked and reference lanes
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
rtl="${1:-rtl}"
out="${2:-build/lane_tests/cosim}"
threads="${THREADS:-4}"
command -v verilator >/dev/null 2>&1 || { echo "cosim: missing tool verilator"; exit 1; }
files=("$rtl/cpf_pkg.sv" "$rtl/cpf_clock_gate.sv" tests/models/sky130_fd_sc_hd__sdlclkp_2.v
       tests/lane/cpf_mac_lane_ref.sv "$rtl/cpf_mac_lane.sv" tests/lane/lane_cosim.sv)
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "cosim: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
        --top-module lane_cosim --Mdir "$out/obj" -o cosim "${files[@]}" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "cosim: build failed"
    exit 1
fi

"$out/obj/cosim" +verilator+seed+"${SEED:-1}" > "$out/run.log" 2>&1
grep "^COSIM" "$out/run.log"
grep -q "^COSIM PASS" "$out/run.log" || { echo "cosim: FAIL, see $out/run.log"; exit 1; }
