#!/usr/bin/env bash
# The testbench over several seeds at one speed grade's period: every test in poppy's four-state simulator, and
# in a two-state build made by 'poppy verilate' with the options of the sign-off command's bench check
# (--binary --timing, unique X initial values). Writes OUT/table.csv (test, seed, grade, simulator, result,
# first error) and fails if any run failed or printed no verdict.
#
# usage: tools/bench_seeds.sh OUT GRADE PERIOD_NS "TESTS" "SEEDS_4STATE" "SEEDS_2STATE" JOBS
# CELL_MODELS in the environment: the kit's cell models that the RTL instantiates.
set -euo pipefail
out=$1 grade=$2 period=$3 tests=$4 seeds4=$5 seeds2=$6 jobs=$7
: "${CELL_MODELS:?CELL_MODELS not set}"
rm -rf "$out"
mkdir -p "$out/4state" "$out/2state"

# Two-state build, once
if ! poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --top-module ponoka_dpm_tb -Mdir "$out/2state/obj" -o bench -j "$jobs" -Itb -f rtl/files.f -f rtl/models.f \
        $CELL_MODELS tb/dpm_model_pkg.sv tb/ponoka_dpm_tb.sv > "$out/2state/build.log" 2>&1; then
    tail -20 "$out/2state/build.log"
    echo "bench-seeds: the two-state build failed, see $out/2state/build.log"
    exit 1
fi

# One run: prints its table row. A run passes with exit status 0, BENCH PASS as its last verdict and no BENCH FAIL.
run_one() {
    local sim=$1 test=$2 seed=$3 log status verdict first
    log=$out/$sim/$test.seed$seed.log
    status=0
    if [ "$sim" = 4state ]; then
        poppy sim --threads 1 --build-threads 1 --seed 1 -f rtl/files.f -f rtl/models.f $CELL_MODELS -f tb/bench.f \
            --top ponoka_dpm_tb +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1 || status=$?
    else
        "$out/2state/obj/bench" +verilator+seed+$seed +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1 \
            || status=$?
    fi
    verdict=$(grep -oE '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    first=$(grep -m1 -E '^ERROR|BENCH FAIL' "$log" | tr ',' ';' | cut -c1-200 || true)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo "$test,$seed,$grade,$sim,pass,"
    else
        echo "$test,$seed,$grade,$sim,FAIL,exit $status; ${verdict:-no verdict}; $first"
    fi
}
export -f run_one
export out grade period CELL_MODELS

{
    for seed in $seeds4; do for test in $tests; do echo "4state $test $seed"; done; done
    for seed in $seeds2; do for test in $tests; do echo "2state $test $seed"; done; done
} | xargs -P "$jobs" -n 3 bash -c 'run_one "$@"' _ > "$out/rows.csv"

{ echo "test,seed,grade,simulator,result,first error"; sort -t, -k4,4 -k1,1 -k2,2n "$out/rows.csv"; } > "$out/table.csv"
runs=$(wc -l < "$out/rows.csv")
failed=$(grep -c ',FAIL,' "$out/rows.csv" || true)
expected=$(( ($(wc -w <<< "$seeds4") + $(wc -w <<< "$seeds2")) * $(wc -w <<< "$tests") ))
grep ',FAIL,' "$out/table.csv" || true
echo "bench-seeds grade $grade at $period ns: $failed of $runs runs failed (four-state seeds: $seeds4; two-state seeds: $seeds2)"
[ "$runs" -eq "$expected" ] || { echo "bench-seeds: $runs rows for $expected runs"; exit 1; }
[ "$failed" -eq 0 ]
