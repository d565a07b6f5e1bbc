# Runs the commands of the array "steps" (NAME:COMMAND) in order, logging each to $logs/NAME.log.
# Every step runs even after a failure; a sign-off verdict of FAIL fails its step whatever the exit status.
# Prints one line a step and a closing count, and returns non-zero if any step failed.
run_steps() {
    local passed=0 failed=0 results=() step name command log start status result
    mkdir -p "$logs"
    for step in "${steps[@]}"; do
        name=${step%%:*}
        command=${step#*:}
        log=$logs/$name.log
        start=$SECONDS
        echo "== $name: $command"
        $command 2>&1 | tee "$log"
        status=${PIPESTATUS[0]}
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
    printf '%s\n' "${results[@]}" "$passed passed, $failed failed" | tee "$logs/summary.txt"
    [ "$failed" -eq 0 ]
}
