#!/usr/bin/env bash
# The testbench at REFIT_LANES values other than the default, in poppy's four-state simulator at seed 1. The
# bench overrides no parameter, so each value gets a copy of rtl/ponoka_dpm.sv whose parameter default is that
# value, with the bench's DPM_REFIT_LANES set to match. A run that MISSES lists (lanes, test, reason) must fail;
# every other run must pass. Writes OUT/table.csv (lanes, test, grade, result, first error) and fails if an
# unlisted run failed, a listed one passed, a run printed no verdict or a line of MISSES could not be read.
#
# usage: tools/bench_lanes.sh OUT GRADE PERIOD_NS "LANES" "TESTS" MISSES JOBS
# Run from the root of the sources. CELL_MODELS in the environment: the kit's cell models that the RTL instantiates.
set -euo pipefail
out=$1 grade=$2 period=$3 lanes=$4 tests=$5 misses=$6 jobs=$7
: "${CELL_MODELS:?CELL_MODELS not set}"
rm -rf "$out"
mkdir -p "$out"

# Listed misses: LANES TEST REASON, with # comments and blank lines
[ -f "$misses" ] || { echo "bench-lanes: no list of misses at $misses"; exit 1; }
: > "$out/misses.txt"
while IFS= read -r line || [ -n "$line" ]; do
    case "$line" in ''|'#'*) continue ;; esac
    if ! [[ "$line" =~ ^(16|32|64)[[:space:]]+([a-z_0-9]+)[[:space:]]+(.+)$ ]]; then
        echo "bench-lanes: cannot read this line of $misses: $line"
        exit 1
    fi
    echo "${BASH_REMATCH[1]} ${BASH_REMATCH[2]}" >> "$out/misses.txt"
done < "$misses"

# One copy of the top and one file list for each value
for n in $lanes; do
    dir=$out/lanes$n
    mkdir -p "$dir"
    grep -c '^  parameter int REFIT_LANES = 16$' rtl/ponoka_dpm.sv > /dev/null \
        || { echo "bench-lanes: rtl/ponoka_dpm.sv has no line 'parameter int REFIT_LANES = 16'"; exit 1; }
    sed "s/^  parameter int REFIT_LANES = 16$/  parameter int REFIT_LANES = $n/" rtl/ponoka_dpm.sv > "$dir/ponoka_dpm.sv"
    changed=$(diff rtl/ponoka_dpm.sv "$dir/ponoka_dpm.sv" | grep -c '^>' || true)
    if [ "$n" != 16 ] && [ "$changed" -ne 1 ]; then
        echo "bench-lanes: the copy for $n lanes changes $changed lines, where one is meant"
        exit 1
    fi
    sed "s|^rtl/ponoka_dpm.sv$|$dir/ponoka_dpm.sv|" rtl/files.f > "$dir/files.f"
    grep -qx "$dir/ponoka_dpm.sv" "$dir/files.f" || { echo "bench-lanes: rtl/files.f does not list rtl/ponoka_dpm.sv"; exit 1; }
done

# One run: prints its table row. A run passes with exit status 0, BENCH PASS as its last verdict and no BENCH FAIL.
run_one() {
    local n=$1 test=$2 log status verdict first result listed
    log=$out/lanes$n/$test.log
    status=0
    poppy sim --threads 1 --build-threads 1 --seed 1 -f "$out/lanes$n/files.f" -f rtl/models.f $CELL_MODELS \
        +define+DPM_REFIT_LANES=$n -f tb/bench.f --top ponoka_dpm_tb +test=$test +seed=1 +period_ns=$period \
        > "$log" 2>&1 || status=$?
    verdict=$(grep -oE '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    first=$(grep -m1 -E '^ERROR|BENCH FAIL' "$log" | tr ',' ';' | cut -c1-200 || true)
    listed=0
    grep -qx "$n $test" "$out/misses.txt" && listed=1
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        result=pass
        [ $listed -eq 1 ] && result="FAIL (listed as a miss but passed)"
    elif [ "$verdict" = "BENCH FAIL" ] && [ $listed -eq 1 ]; then
        result="miss (listed)"
    else
        result=FAIL
    fi
    echo "$n,$test,$grade,$result,exit $status; ${verdict:-no verdict}; $first"
}
export -f run_one
export out grade period CELL_MODELS

for n in $lanes; do for test in $tests; do echo "$n $test"; done; done \
    | xargs -P "$jobs" -n 2 bash -c 'run_one "$@"' _ > "$out/rows.csv"

{ echo "lanes,test,grade,result,first error"; sort -t, -k1,1n -k2,2 "$out/rows.csv"; } > "$out/table.csv"
runs=$(wc -l < "$out/rows.csv")
failed=$(grep -c ',FAIL' "$out/rows.csv" || true)
listed=$(grep -c ',miss (listed),' "$out/rows.csv" || true)
expected=$(( $(wc -w <<< "$lanes") * $(wc -w <<< "$tests") ))
grep -E ',FAIL|,miss' "$out/table.csv" || true
echo "bench-lanes grade $grade at $period ns, REFIT_LANES $lanes: $failed of $runs runs failed, $listed failed as listed misses"
[ "$runs" -eq "$expected" ] || { echo "bench-lanes: $runs rows for $expected runs"; exit 1; }
[ "$failed" -eq 0 ]
