#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_test.sh  Steps of the project's test command
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_ok() {
    local log="$1"
    shift
    signoff run "$@" -j "$threads" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Reference model
step model python3 model/test_model.py

# Function: lock, design, bench, coverage (from RTL freeze on) and mutants
step function signoff_ok build/ci/function.log signoff/risley_cpf.toml \
    --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-function

# Production revision's configuration: the lock, where there is one, and
# the design's settings (lock alone judges nothing without a lock folder)
step prod-config signoff_ok build/ci/prod.log signoff/risley_cpf_prod.toml \
    --only lock,design --out build/signoff/ci-prod

# Unit benches
step unit make unit

# Proofs of the surviving mutants and of the estimator's contract, and
# every proof with a wrong copy or contract, which must fail
step proofs make proofs
step proofs-bad make proofs-bad

# Testbench with the RTL's assertions, and the four-state reset check
step assertions make bench-assert
step xcheck make xcheck

# Flow through placement with the floorplan check, then early sign-off
step flow make flow-ci THREADS="$threads"
step early signoff_ok build/ci/early.log signoff/risley_cpf.toml \
    --early build/flow/place.odb --out build/signoff/ci-early

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
