#!/usr/bin/env bash
# Mutants of the stretch hold (release 1.5) in poppy's four-state simulator. Each mutant is one sed edit of a
# changed RTL line, applied to a copy of rtl/ and tb/ from FOLDER, and is caught when one of the tests fails.
# Writes OUT/table.csv and OUT/summary.txt, and fails when the unchanged copy fails a test, an edit does not
# apply, an equivalent mutant is caught, or fewer than MUTANT_BAR percent of the other mutants are caught.
#
# usage: tools/eco_mutants.sh FOLDER [OUT]
# FOLDER holds rtl/ and tb/ with the ECO applied. Environment: MUTANT_TESTS (space separated, may be empty),
# MUTANT_SEEDS (default 1), MUTANT_JOBS (default 4), MUTANT_BAR (default 85), PERIOD_NS (default 0.9412),
# CELL_MODELS (default: the kit's cell models that tools/sim.mk reads).
set -euo pipefail
folder=$(cd "${1:?usage: eco_mutants.sh FOLDER [OUT]}" && pwd)
out=${2:-$folder/build/eco_mutants}
tests=${MUTANT_TESTS-stretch_hold stretch_zero stretch_raise_fall stretch_hold_write stretch_cfg droop stretch_random}
seeds=${MUTANT_SEEDS:-1}
jobs=${MUTANT_JOBS:-4}
bar=${MUTANT_BAR:-85}
period=${PERIOD_NS:-0.9412}
if [ -z "${CELL_MODELS:-}" ]; then
    CELL_MODELS=$(ls "${FLOW_HOME:?FLOW_HOME not set}"/platforms/asap7/verilog/stdcell/*.v | grep -v '/dff\.v$' | tr '\n' ' ')
fi
for path in rtl/dpm_droop.sv rtl/dpm_axi_regs.sv rtl/ponoka_dpm.sv tb/ponoka_dpm_tb.sv; do
    [ -f "$folder/$path" ] || { echo "eco-mutants: $folder/$path missing"; exit 2; }
done
grep -q 'hold_count' "$folder/rtl/dpm_droop.sv" || { echo "eco-mutants: $folder has no stretch hold in its RTL"; exit 2; }

# id, file, sed edit, and for an equivalent mutant the reason, separated by ' @ '
mutants=$(cat <<'EOF'
D01 @ rtl/dpm_droop.sv @ s/ || stage_restart;/;/ @
D02 @ rtl/dpm_droop.sv @ s/rst || !meter_on || /rst || / @
D03 @ rtl/dpm_droop.sv @ s/ || !stage_valid// @
D04 @ rtl/dpm_droop.sv @ s/assign request_zero = rst || /assign request_zero = / @
D05 @ rtl/dpm_droop.sv @ s/assign request_next = request_zero ? 2'd0 : request;/assign request_next = request;/ @
D06 @ rtl/dpm_droop.sv @ s/assign level_reached = last_request == stretch_req;/assign level_reached = last_request != stretch_req;/ @
D07 @ rtl/dpm_droop.sv @ s/assign level_reached = last_request == stretch_req;/assign level_reached = request_next == stretch_req;/ @
D08 @ rtl/dpm_droop.sv @ s/(stretch_req != 2'd0 && stretch_hold != 4'd0)/(stretch_req != 2'd0)/ @
D09 @ rtl/dpm_droop.sv @ s/(stretch_req != 2'd0 && stretch_hold != 4'd0)/(stretch_hold != 4'd0)/ @ with the levels equal and stretch_req at 0 the floor is that 0, so the hold adds nothing
D10 @ rtl/dpm_droop.sv @ s/: (hold_count != 4'd0);/: (hold_count > 4'd1);/ @
D11 @ rtl/dpm_droop.sv @ s/: (hold_count != 4'd0);/: 1'b0;/ @
D12 @ rtl/dpm_droop.sv @ s/level_reached ? (stretch_req != 2'd0 && stretch_hold != 4'd0) : (hold_count != 4'd0);/level_reached ? (hold_count != 4'd0) : (stretch_req != 2'd0 \&\& stretch_hold != 4'd0);/ @
D13 @ rtl/dpm_droop.sv @ s/(holding && !request_zero)/(holding)/ @
D14 @ rtl/dpm_droop.sv @ s/? stretch_req : 2'd0;/? last_request : 2'd0;/ @
D15 @ rtl/dpm_droop.sv @ s/(request_next > hold_floor)/(request_next >= hold_floor)/ @ where the two are equal either arm gives the same level
D16 @ rtl/dpm_droop.sv @ s/(request_next > hold_floor)/(request_next < hold_floor)/ @
D17 @ rtl/dpm_droop.sv @ s/stretch_req <= (request_next > hold_floor) ? request_next : hold_floor;/stretch_req <= request_next;/ @
D18 @ rtl/dpm_droop.sv @ s/last_request <= request_next;/last_request <= request;/ @ an edge with a zero cause leaves stretch_req at 0, so the next edge's floor is 0 whatever the last request holds, and the edge after it finds the levels equal again
D19 @ rtl/dpm_droop.sv @ s/: stretch_hold - 4'd1;/: stretch_hold;/ @
D20 @ rtl/dpm_droop.sv @ s/: stretch_hold - 4'd1;/: stretch_hold - 4'd2;/ @
D21 @ rtl/dpm_droop.sv @ s/(stretch_hold == 4'd0) ? 4'd0 :/(stretch_hold == 4'd0) ? 4'd15 :/ @ a count loaded with HOLD at 0 is never read, because that edge holds nothing, so stretch_req equals the request and the next edge reloads the count
D22 @ rtl/dpm_droop.sv @ s/hold_count <= hold_count - 4'd1;/hold_count <= hold_count - 4'd2;/ @
D23 @ rtl/dpm_droop.sv @ s/end else if (level_reached) begin/end else if (1'b0) begin/ @
D24 @ rtl/dpm_droop.sv @ s/end else if (hold_count != 4'd0) begin/end else begin/ @ a count that wraps below 0 is never read, because with the count at 0 and the levels apart stretch_req takes the request, so the next edge reloads the count
D25 @ rtl/dpm_droop.sv @ s/hold_count <= 4'd0;/hold_count <= hold_count;/ @ in core reset stretch_req and the last request are both 0, so the count reloads from HOLD at the first edge after it whatever it held
D26 @ rtl/dpm_droop.sv @ s/(holding && !request_zero)/(holding \&\& !rst)/ @
D27 @ rtl/dpm_droop.sv @ s/(holding && !request_zero)/(holding \&\& !(request_zero \&\& !rst))/ @
A01 @ rtl/dpm_axi_regs.sv @ s/stretch_hold <= 4'd0;/stretch_hold <= 4'd1;/ @
A02 @ rtl/dpm_axi_regs.sv @ s/stretch_hold <= 4'd0;/stretch_hold <= stretch_hold;/ @
A03 @ rtl/dpm_axi_regs.sv @ /10'h006: begin/{n;s/write_strb\[0\]/write_strb[1]/} @
A04 @ rtl/dpm_axi_regs.sv @ /10'h006: begin/{n;s/write_strb\[0\]/1'b1/} @
A05 @ rtl/dpm_axi_regs.sv @ s/stretch_hold <= write_data\[3:0\];/stretch_hold <= write_data[4:1];/ @
A06 @ rtl/dpm_axi_regs.sv @ s/stretch_hold <= write_data\[3:0\];/stretch_hold <= write_data[11:8];/ @
A07 @ rtl/dpm_axi_regs.sv @ s/^        10'h006: begin/        10'h007: begin/ @
A08 @ rtl/dpm_axi_regs.sv @ s/10'h006: local_rdata = {28'd0, stretch_hold};/10'h007: local_rdata = {28'd0, stretch_hold};/ @
A09 @ rtl/dpm_axi_regs.sv @ s/local_rdata = {28'd0, stretch_hold};/local_rdata = {24'd0, stretch_hold, stretch_hold};/ @
A10 @ rtl/dpm_axi_regs.sv @ s/local_rdata = {28'd0, stretch_hold};/local_rdata = 32'd0;/ @
T01 @ rtl/ponoka_dpm.sv @ s/^    .stretch_hold (stretch_hold),/    .stretch_hold (4'd0),/ @
T02 @ rtl/ponoka_dpm.sv @ s/^    .stretch_hold (stretch_hold),/    .stretch_hold (4'd15),/ @
EOF
)

rm -rf "$out"
mkdir -p "$out"

# One copy: rtl/ and tb/ of FOLDER, with the edit applied when one is given. Prints the changed line count.
make_copy() {
    local dir=$1 file=$2 edit=$3
    mkdir -p "$dir"
    cp -r "$folder/rtl" "$folder/tb" "$dir/"
    [ -z "$file" ] && { echo 0; return; }
    sed -i -e "$edit" "$dir/$file"
    diff "$folder/$file" "$dir/$file" | grep -c '^>' || true
}

# The tests in order on one copy, stopping at the first failure. Prints 'pass' or the failing run.
run_tests() {
    local dir=$1 test seed log status
    for test in $tests; do
        for seed in $seeds; do
            log=$dir/$test.seed$seed.log
            status=0
            (cd "$dir" && poppy sim --threads 1 --build-threads 1 --seed 1 -f rtl/files.f -f rtl/models.f $CELL_MODELS \
                -f tb/bench.f --top ponoka_dpm_tb +test=$test +seed=$seed +period_ns=$period) > "$log" 2>&1 || status=$?
            if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
                echo "$test seed $seed: $(grep -m1 -E '^ERROR|BENCH FAIL|error' "$log" | tr ',' ';' | cut -c1-160)"
                return
            fi
        done
    done
    echo pass
}

mutant_one() {
    local id=$1 file=$2 edit=$3 reason=$4 changed result verdict
    changed=$(make_copy "$out/$id" "$file" "$edit")
    if [ "$changed" != 1 ]; then
        echo "$id,$file,not applied ($changed lines changed),,"
        return
    fi
    result=$(run_tests "$out/$id")
    if [ "$result" = pass ]; then
        verdict=$([ -n "$reason" ] && echo "equivalent, survived" || echo survived)
    else
        verdict=$([ -n "$reason" ] && echo "equivalent, caught" || echo caught)
    fi
    echo "$id,$file,$verdict,$(diff "$folder/$file" "$out/$id/$file" | sed -n 's/^> *//p' | head -1 | tr ',' ';'),${result//,/;},${reason//,/;}"
    rm -rf "$out/$id/rtl" "$out/$id/tb"
}
export -f make_copy run_tests mutant_one
export folder out tests seeds period CELL_MODELS

# the unchanged copy must pass every test
baseline=$(make_copy "$out/baseline" "" "" >/dev/null; run_tests "$out/baseline")
echo "baseline: $baseline"
if [ "$baseline" != pass ]; then
    echo "eco-mutants: the unchanged copy fails ($baseline)"
    exit 2
fi

while IFS= read -r line; do
    [ -z "$line" ] && continue
    line=${line% @}
    id=$(awk -F' @ ' '{print $1}' <<< "$line")
    file=$(awk -F' @ ' '{print $2}' <<< "$line")
    edit=$(awk -F' @ ' '{print $3}' <<< "$line")
    reason=$(awk -F' @ ' '{print $4}' <<< "$line" | sed 's/^ *//')
    printf '%s\0%s\0%s\0%s\0' "$id" "$file" "$edit" "$reason"
done <<< "$mutants" | xargs -0 -n 4 -P "$jobs" bash -c 'mutant_one "$@"' _ > "$out/rows.csv"

{ echo "mutant,file,result,mutated line,first failure,reason of equivalence"; sort "$out/rows.csv"; } > "$out/table.csv"
total=$(grep -vc ',equivalent' "$out/rows.csv" || true)
caught=$(grep -c ',caught,' "$out/rows.csv" || true)
equivalent=$(grep -c ',equivalent, survived,' "$out/rows.csv" || true)
wrong=$(grep -c -e ',not applied' -e ',equivalent, caught,' "$out/rows.csv" || true)
score=$(( total > 0 ? 100 * caught / total : 0 ))
{
    echo "tests: ${tests:-(none)}; seeds: $seeds"
    grep -e ',survived,' -e ',not applied' -e ',equivalent, caught,' "$out/table.csv" | sed 's/^/  /' || true
    echo "eco-mutants: $caught of $total mutants caught ($score%, bar $bar%), $equivalent equivalent, $wrong faulty entries"
} | tee "$out/summary.txt"
[ "$wrong" -eq 0 ] && [ "$total" -gt 0 ] && [ "$score" -ge "$bar" ]
