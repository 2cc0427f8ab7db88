#!/usr/bin/env bash
# Landing checks, each run to its end; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# a sign-off run passes here only with its expected verdict on the last line
signoff_step() {
    local out=$1
    shift
    local verdict="$log_dir/$(basename "$out").txt"
    signoff run signoff/summer_llr.toml --out "$out" "$@" | tee "$verdict"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$verdict" | grep -qE 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# function: the bench in both simulators, the own simulations
step bench make bench
step sram-wrapper sh tests/sram/run.sh tb/models build/ci/sram
step occ-sim make occ-sim
step xcheck make xcheck
step check-cases make check-cases

# sign-off function checks on the sources
step signoff-function signoff_step build/signoff/ci-function --only lock,design,bench,mutants,coverage -j "$jobs"

# layout through placement, its checks, equivalence and the early sign-off run
step flow make ci-flow place
step floorplan-check make floorplan-check
step vt-check make vt-check
step equiv make equiv
step scan-sim make scan-sim
step equiv-scan-cases make equiv-scan-cases
step signoff-early signoff_step build/signoff/ci-early --early build/flow/early.def -j "$jobs"

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
