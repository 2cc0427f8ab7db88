#!/usr/bin/env bash
# Sign-off from a clean build: release 1.0 to GDS with the sign-off command and
# the project's own checks, the release-1.1 ECO on that layout with its own
# sign-off configuration and the same checks, release 1.2, laid out afresh
# beside 1.0, with its own, and the release-1.3 metal-only ECO on the 1.2
# layout with its own, release 1.4, the 1.25 GHz grade laid out afresh,
# with its own, and release 1.5, the wide-bank derivative laid out afresh, with
# its own. Every step runs; any miss fails.
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores, 15 in all, and memory for one sign-off run at a time (about 20 GB
# each). The ECO stage keeps the flow's 8 threads, so that its routing repeats,
# and runs beside the 1.0 sign-off run on 7; the 1.1 run then takes 8 beside
# the own checks of 1.0.
jobs=${SIGNOFF_JOBS:-7}
eco_jobs=${SIGNOFF_ECO_JOBS:-8}
r12_jobs=${SIGNOFF_R12_JOBS:-8}
r13_jobs=${SIGNOFF_R13_JOBS:-8}
r14_jobs=${SIGNOFF_R14_JOBS:-8}
wide_jobs=${SIGNOFF_WIDE_JOBS:-8}
out=build/signoff/summer_llr
eco_out=build/signoff/summer_llr_eco1
r12_out=build/signoff/summer_llr_r12
r13_out=build/signoff/summer_llr_r13
r14_out=build/signoff/summer_llr_1250
wide_out=build/signoff/summer_llr_wide
log_dir=build/signoff-steps
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# Steps of the two lanes run side by side, so each keeps its verdict in NAME.result
step() {
    local name=$1
    shift
    local result=$log_dir/$name.result
    echo "FAIL $name: ended without a verdict" > "$result"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name" > "$result.new"
    else
        {
            echo "FAIL $name, last lines of $log_dir/$name.log:"
            tail -20 "$log_dir/$name.log" | sed 's/^/    /'
        } > "$result.new"
    fi
    mv "$result.new" "$result"
    flock "$log_dir/print.lock" cat "$result" || cat "$result"
}

# only SIGNOFF PASS signs off
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv, to be committed
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)

signoff_verdict() {
    local config=$1
    local dir=$2
    local threads=$3
    local verdict=$log_dir/verdict-$(basename "$config" .toml).txt
    signoff run "$config" -j "$threads" --out "$dir" "${record[@]}" | tee "$verdict"
    tail -1 "$verdict" | grep -q '^SIGNOFF PASS'
}

# Release 1.0 is laid out first, and its sign-off run starts as soon as its
# abstract stands; the layouts of 1.2, 1.3 (on 1.2's) and 1.4 go one after
# another beside it, each on the flow's 8 threads.
later_layouts() {
    step r12-layout make r12-flow
    step r13-layout make r13-flow
    step r14-layout make r14-flow
    step wide-layout make wide-flow
    # the abstracts and pin tables, which sign-off compares with the committed copies
    step r12-views-abstract make r12-views-abstract
    step r13-views-abstract make r13-views-abstract
    step r14-views-abstract make r14-views-abstract
    step wide-views-abstract make wide-views-abstract
}
later_layouts &
later_layouts_pid=$!
step layout make flow-final
step views-abstract make views-abstract

# release 1.0: the own checks on the final layout with the sign-off extraction
checks_10() {
    rm -f build/flow/reports/clock_check.rpt
    step clock-check make clock-check CLOCK_CHECK_SPEF="$PWD/$out/parasitics"
    step scan-sim make scan-sim SCAN_NETLIST=build/flow/final.odb
    step equiv make equiv EQUIV_DESIGN=build/flow/final.odb
    step occ-sim make occ-sim
    step xcheck make xcheck
    step vt-check make vt-check VT_DESIGN=build/flow/final.def
    step floorplan-check make floorplan-check PLACED_DEF=build/flow/final.def
    step ir-check make ir-check IR_SIGNOFF="$out"
    step worst-paths make worst-paths WORST_PATHS_SIGNOFF="$out"
    # hand-off views: timing models from the sign-off extraction, read back and compared
    step views make views VIEWS_PARASITICS=signoff VIEWS_SIGNOFF="$out"
    step lef-check-cases make lef-check-cases
}

# release 1.1: the same on the ECO's layout and the patched sources
checks_11() {
    rm -f build/eco1/reports/clock_check.rpt
    step eco1-clock-check make eco1-clock-check CLOCK_CHECK_SPEF="$PWD/$eco_out/parasitics"
    step eco1-scan-sim make eco1-scan-sim
    step eco1-equiv make eco1-equiv
    step eco1-occ-sim make eco1-occ-sim
    step eco1-xcheck make eco1-xcheck
    step eco1-vt-check make eco1-vt-check
    step eco1-floorplan-check make eco1-floorplan-check
    step eco1-ir-check make eco1-ir-check ECO_SIGNOFF="$eco_out"
    step eco1-worst-paths make eco1-worst-paths ECO_SIGNOFF="$eco_out"
    step eco1-views make eco1-views VIEWS_PARASITICS=signoff ECO_VIEWS_SIGNOFF="$eco_out"
    step eco1-lef-check-cases make eco1-lef-check-cases
}

# The own checks of a release laid out afresh by the 1.2 variant, PREFIX of its
# make rules (r12, r14): first those that need no sign-off run, then those that
# read its extraction, IR drop and timing, given the name of its sign-off folder
# variable and that folder
checks_laid_out_layout() {
    local prefix=$1 check
    for check in hold-check scan-sim equiv occ-sim xcheck vt-check floorplan-check lef-check-cases; do
        step "$prefix-$check" make "$prefix-$check"
    done
    step "$prefix-bench" make -k -j 4 "$prefix-bench"
}
checks_laid_out_signoff() {
    local prefix=$1 variable=$2 folder=$3
    rm -f "build/$prefix/reports/clock_check.rpt"
    step "$prefix-clock-check" make "$prefix-clock-check" CLOCK_CHECK_SPEF="$PWD/$folder/parasitics"
    step "$prefix-ir-check" make "$prefix-ir-check" "$variable=$folder"
    step "$prefix-worst-paths" make "$prefix-worst-paths" "$variable=$folder"
    step "$prefix-views" make "$prefix-views" VIEWS_PARASITICS=signoff "$variable=$folder"
}

# release 1.2: on its own layout and hooks, with the hold cell count
checks_12() {
    checks_laid_out_layout r12
    checks_laid_out_signoff r12 R12_SIGNOFF "$r12_out"
}

# release 1.3: the same on the ECO's layout, with the layers it changed, and the
# tag race seen failing on the 1.2 RTL
checks_13() {
    rm -f build/r13/reports/clock_check.rpt
    step r13-clock-check make r13-clock-check CLOCK_CHECK_SPEF="$PWD/$r13_out/parasitics"
    step r13-hold-check make r13-hold-check
    step r13-scan-sim make r13-scan-sim
    step r13-equiv make r13-equiv
    step r13-occ-sim make r13-occ-sim
    step r13-xcheck make r13-xcheck
    step r13-vt-check make r13-vt-check
    step r13-floorplan-check make r13-floorplan-check
    step r13-ir-check make r13-ir-check R13_SIGNOFF="$r13_out"
    step r13-worst-paths make r13-worst-paths R13_SIGNOFF="$r13_out"
    step r13-views make r13-views VIEWS_PARASITICS=signoff R13_SIGNOFF="$r13_out"
    step r13-lef-check-cases make r13-lef-check-cases
    step r13-gds-layers make r13-gds-layers
    step gds-layers-cases make gds-layers-cases
    step r13-bench make -k -j 4 r13-bench
    step r13-bench-fails-on-12 make r13-bench-fails-on-12
}

# release 1.4: the same on the grade's layout, with the 1.4 bench at 800 ps,
# its sweeps at seven seeds in both simulators (on the 1.3 RTL at 888.9 ps as
# well), its tag race failing on the 1.2 RTL, the 1.3 bench's sweeps at 800 ps
# with their bad input, and the path classes' bad inputs. The checks that need
# no sign-off run go beside the grade's sign-off run, the rest after it.
checks_14_layout() {
    checks_laid_out_layout r14
    step r14-sweep-seeds make -k -j 4 r14-sweep-seeds
    step r14-sweep-phase-cases make r14-sweep-phase-cases
    step r14-sweep-seeds-13 make -k -j 4 r14-sweep-seeds-13
    step r14-bench-fails-on-12 make r14-bench-fails-on-12
    step r14-bench-13-phases make r14-bench-13-phases-cases
    step path-classes-cases make path-classes-cases
}

# the 1.0 sign-off run beside the later layouts, then beside the ECO stage on
# the 1.0 database
step signoff signoff_verdict signoff/summer_llr.toml "$out" "$jobs" &
signoff_10=$!
wait "$later_layouts_pid"
step eco1-layout make eco1-flow ECO_SIGNOFF_JOBS=4 CLOCK_CHECK_SPEF=
step eco1-views-abstract make eco1-views-abstract
wait "$signoff_10"

# then the 1.1 sign-off run beside the own checks of 1.0
checks_10 &
checks_10_pid=$!
step eco1-signoff signoff_verdict signoff/summer_llr_eco1.toml "$eco_out" "$eco_jobs"
wait "$checks_10_pid"

# then the 1.2 sign-off run beside the own checks of 1.1
checks_11 &
checks_11_pid=$!
step r12-signoff signoff_verdict signoff/summer_llr_r12.toml "$r12_out" "$r12_jobs"
wait "$checks_11_pid"

# then the 1.3 sign-off run beside the own checks of 1.2
checks_12 &
checks_12_pid=$!
step r13-signoff signoff_verdict signoff/summer_llr_r13.toml "$r13_out" "$r13_jobs"
wait "$checks_12_pid"

# then the 1.4 sign-off run beside the own checks of 1.3 and those of 1.4 that
# need no sign-off run
checks_13_and_14() {
    checks_13
    checks_14_layout
}
checks_13_and_14 &
checks_13_pid=$!
step r14-signoff signoff_verdict signoff/summer_llr_1250.toml "$r14_out" "$r14_jobs"
wait "$checks_13_pid"

# release 1.5: its own checks that need no sign-off run, and those of 1.4 that
# read the grade's run, beside the derivative's sign-off run, then the ones
# that read the derivative's run
checks_15_layout() {
    local check
    for check in hold-check scan-sim equiv occ-sim xcheck vt-check floorplan-check lane lane-cases; do
        step "wide-$check" make "wide-$check"
    done
    step r13-lane make r13-lane
    step wide-bench make -k -j 4 wide-bench
    step wide-column-step make wide-column-step
    step wide-column-step-cases make wide-column-step-cases
}
checks_14_signoff_and_15() {
    checks_laid_out_signoff r14 R14_SIGNOFF "$r14_out"
    checks_15_layout
}
checks_14_signoff_and_15 &
checks_14_pid=$!
step wide-signoff signoff_verdict signoff/summer_llr_wide.toml "$wide_out" "$wide_jobs"
wait "$checks_14_pid"
rm -f build/wide/reports/clock_check.rpt
step wide-clock-check make wide-clock-check CLOCK_CHECK_SPEF="$PWD/$wide_out/parasitics"
step wide-ir-check make wide-ir-check WIDE_SIGNOFF="$wide_out"
step wide-views make wide-views VIEWS_PARASITICS=signoff WIDE_SIGNOFF="$wide_out"

for config in summer_llr summer_llr_eco1 summer_llr_r12 summer_llr_r13 summer_llr_1250 summer_llr_wide; do
    [ -f "$log_dir/verdict-$config.txt" ] && echo "$config: $(tail -1 "$log_dir/verdict-$config.txt")"
done
passed=$(grep -l '^PASS' "$log_dir"/*.result | wc -l)
failures=($(grep -l '^FAIL' "$log_dir"/*.result | xargs -r -n 1 basename | sed 's/\.result$//'))
failed=${#failures[@]}
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
