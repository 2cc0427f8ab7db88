#!/usr/bin/env bash
# Landing checks, each run to its end; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores, 15 in all. The sign-off function checks of release 1.0 are the
# longest step and take 10 throughout, and the lock and design checks of
# release 1.3 on its patched copy 1. The mutant draws of the patched copies took 1,455 s in a fresh
# clone (1.2), against 1,016 s for 1.0's, and did not go faster on more cores,
# so CI leaves them to make signoff. Releases 1.1 and 1.2 have the RTL of 1.3
# but for one line, and benches that the later patches only extend, so their
# sign-off function checks are left to make signoff too; CI runs their benches
# in the simulator. The flows take 2 while the benches and the own simulations
# take 2. Then the early sign-off runs of 1.0, of the 1.25 GHz grade and of the
# wide-bank derivative take 2 each and the other checks of the placed designs 1
# each. The 1.4 and 1.5 flows stop after placement here; their trees, routing,
# sign-off runs and own checks are left to make signoff and make wide-flow.
signoff_jobs=10
patched_signoff_jobs=1
bench_jobs=2
export FLOW_THREADS=2
early_jobs=2
export EQUIV_THREADS=1

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# Steps run side by side, so each keeps its verdict in NAME.result and prints it whole as it ends
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=$log_dir/$name.result
    echo "FAIL $name: ended without a verdict" > "$result"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "$result.new"
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
            tail -25 "$log_dir/$name.log" | sed 's/^/    /'
        } > "$result.new"
    fi
    mv "$result.new" "$result"
    flock "$log_dir/print.lock" cat "$result" || cat "$result"
}

# a sign-off run passes here only with its expected verdict on the last line
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    local verdict="$log_dir/$(basename "$out").txt"
    signoff run "$config" --out "$out" "$@" | tee "$verdict"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$verdict" | grep -qE 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# sign-off function checks on the sources
step signoff-function signoff_step signoff/summer_llr.toml build/signoff/ci-function \
    --only lock,design,bench,mutants,coverage -j "$signoff_jobs" &
signoff_pid=$!

# The lock and design checks on release 1.3, whose patched copy holds every
# patch of 1.2 and the 1.3 RTL and bench patches. The 1.2 copy differs from it
# by the one RTL line and the tag race, so its sign-off function checks are left
# to make signoff. So are the bench and coverage checks of the 1.3 copy: the
# sign-off bench compiles the bench's one long function at -Os, which took 24
# minutes beside the other steps, while its runs took seconds. The same runs
# go through our own build of the 1.3 bench in both simulators below (step
# r13-bench), with the white-box monitors that the sign-off bench leaves out.
r13_function() {
    make r13-sources && signoff_step signoff/summer_llr_r13.toml build/signoff/ci-r13-function \
        --only lock,design -j "$patched_signoff_jobs"
}
step r13-signoff-function r13_function &
r13_signoff_pid=$!

# function: the bench in both simulators, the own simulations
function_group() {
    step bench make -k -j "$bench_jobs" bench-sim bench-verilator-extra BENCH_BUILD_JOBS=1
    step eco1-bench make -k -j "$bench_jobs" eco1-bench-sim
    step r12-bench make -k -j "$bench_jobs" r12-bench-sim
    step r13-bench make -k -j "$bench_jobs" r13-bench BENCH_BUILD_JOBS=2
    step r13-bench-fails-on-12 make r13-bench-fails-on-12 BENCH_BUILD_JOBS=2
    step r12-hold-check-cases make r12-hold-check-cases
    step sram-wrapper sh tests/sram/run.sh tb/models build/ci/sram
    step occ-sim make occ-sim
    step r14-occ-sim make r14-occ-sim
    step path-classes-cases make path-classes-cases
    step xcheck make xcheck
    step check-cases make check-cases
    step ir-check-cases make ir-check-cases
    step ir-sources-check make ir-sources-check
}
function_group &
function_pid=$!

# Layouts through placement, one after another, each early sign-off run
# starting as soon as its placement stands. The other checks of the placed
# designs run one after another after them: each make call rehashes the flow's
# inputs, which two calls at once would race on.
step flow make ci-flow place
step signoff-early signoff_step signoff/summer_llr.toml build/signoff/ci-early --early build/flow/early.def -j "$early_jobs" &
early_pid=$!
step r12-flow make r12-place
# the 1.25 GHz grade on its own placement, with its own constraints
step r14-flow make r14-place r14-ci-flow
step r14-signoff-early signoff_step signoff/summer_llr_1250.toml build/signoff/ci-r14-early --early build/r14/early.def \
    -j "$early_jobs" &
r14_early_pid=$!
# the wide-bank derivative on its own placement
step wide-flow make wide-place wide-ci-flow
step wide-signoff-early signoff_step signoff/summer_llr_wide.toml build/signoff/ci-wide-early --early build/wide/early.def \
    -j "$early_jobs" &
wide_early_pid=$!
lost=()
wait "$function_pid" || lost+=("function-group, ended early")
step floorplan-check make floorplan-check
step vt-check make vt-check
step equiv make equiv
step scan-sim make scan-sim
step equiv-scan-cases make equiv-scan-cases
step r12-equiv make r12-equiv R12_EQUIV_DESIGN=build/r12/6_placed.odb
step r12-floorplan-check make r12-floorplan-check R12_LAYOUT=build/r12/6_placed.def
step r14-equiv make r14-equiv R12_EQUIV_DESIGN=build/r14/6_placed.odb
step r14-floorplan-check make r14-floorplan-check R12_LAYOUT=build/r14/6_placed.def
step wide-equiv make wide-equiv R12_EQUIV_DESIGN=build/wide/6_placed.odb
step wide-floorplan-check make wide-floorplan-check WIDE_LAYOUT=build/wide/6_placed.def
wait "$early_pid" "$r14_early_pid" "$wide_early_pid" "$signoff_pid" "$r13_signoff_pid"

passed=$(grep -l '^PASS' "$log_dir"/*.result | wc -l)
failures=($(grep -l '^FAIL' "$log_dir"/*.result | xargs -r -n 1 basename | sed 's/\.result$//'))
failures+=("${lost[@]}")
failed=${#failures[@]}

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
