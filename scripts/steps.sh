# ----------------------------------------------------------------------
# steps.sh: counted steps and background lanes for the test scripts
# ----------------------------------------------------------------------
# Sourced by scripts/ci_test.sh and scripts/signoff.sh, which set LOG_DIR.

passed=0
failed=0

# step NAME COMMAND...: runs the command with its output in LOG_DIR/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
        tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/    /'
    fi
}

# lane_start NAME FUNCTION: runs the function's steps in the background,
# counting them apart; lane_join NAME waits and adds its count. A lane
# that writes no count fails.
lane_start() {
    local name=$1 function=$2
    rm -f "$LOG_DIR/$name.count"
    (
        passed=0
        failed=0
        "$function"
        echo "$passed $failed" > "$LOG_DIR/$name.count"
    ) > "$LOG_DIR/$name.out" 2>&1 &
    eval "lane_pid_$name=$!"
}

lane_join() {
    local name=$1 pid_name="lane_pid_$1"
    wait "${!pid_name}"
    cat "$LOG_DIR/$name.out"
    if [ -f "$LOG_DIR/$name.count" ]; then
        local lane_passed lane_failed
        read -r lane_passed lane_failed < "$LOG_DIR/$name.count"
        passed=$((passed + lane_passed))
        failed=$((failed + lane_failed))
    else
        echo "FAIL $name: no count written"
        failed=$((failed + 1))
    fi
}
