#!/usr/bin/env bash
# CI steps in order. Every step runs even after a failure, so that one run reports them all.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
design=${DESIGN:-ponoka_dpm}
make=${MAKE:-make}
logs=build/ci
mkdir -p "$logs"

steps=(
    "function:signoff run signoff/$design.toml --only lock,design,bench,mutants --out build/signoff/ci-function"
    "flow:$make ci-flow"
    "floorplan-case:$make check-floorplan-case"
    "equiv:$make equiv"
    "equiv-case:$make equiv-case"
    "scan-shift:$make scan-shift SCAN_SHIFT_NETLIST=$build/detail_place/$design.v"
    "scan-shift-case:$make scan-shift-case SCAN_SHIFT_NETLIST=$build/detail_place/$design.v"
    "reset-4state:$make reset-4state"
    "early:signoff run signoff/$design.toml --early $build/detail_place/$design.def --out build/signoff/ci-early"
)

passed=0
failed=0
results=()
for step in "${steps[@]}"; do
    name=${step%%:*}
    command=${step#*:}
    log=$logs/$name.log
    start=$SECONDS
    echo "== $name: $command"
    $command 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}

    # A sign-off verdict of FAIL fails the step whatever the exit status
    if [ "$status" -eq 0 ] && grep -q '^SIGNOFF FAIL' "$log"; then
        status=1
    fi
    if [ "$status" -eq 0 ]; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    results+=("$(printf '%s  %-15s exit %d, %d s, log %s' "$result" "$name" "$status" $((SECONDS - start)) "$log")")
    echo "${results[-1]}"
done

# Summary
printf '%s\n' "${results[@]}" "$passed passed, $failed failed" | tee "$logs/summary.txt"
[ "$failed" -eq 0 ]
