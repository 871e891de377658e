#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_test.sh: the test command named in the README
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
source scripts/steps.sh

# A signoff run passes here when its verdict is PARTIAL or OPEN.
signoff_step() {
    local log=$1
    shift
    signoff run signoff/brisk_pkf.toml -j "$THREADS" "$@" | tee "$log.out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log.out"
}

# Model and generated cases
step model_tests python3 -m pytest -q model
step cases_current bash -c 'python3 model/gen_cases.py --check'
step flow_scripts python3 -m pytest -q flow/tests

# Mutants of the detect front and its automaton, which sign-off's draw
# leaves out (signoff/brisk_pkf.toml gives the reason), and the same run
# on a bench that checks nothing, which must fail
detect_mutants_bad_input() {
    local output
    output=$(python3 tests/unit/run_detect_mutants.py --bench tests/cases/unit_mutants_blind_tb.sv \
        --work build/unit_mutants_bad 2>&1)
    echo "$output" | tail -3
    echo "$output" | grep -Eq '^FAIL [0-9]+ of [0-9]+ mutants caught'
}
step detect_mutants python3 tests/unit/run_detect_mutants.py --work build/unit_mutants
step detect_mutants_bad_input detect_mutants_bad_input

# SRAM views that sign-off reads
step macro_libs python3 flow/scripts/macro_libs.py --output build/macro_libs

# Function, beside the flow: its simulations take about 8 minutes and
# the quick placement about 14, so that together they take the longer.
# The one-line RTL faults of tests/cases/bench_faults.txt, each caught by
# the top-level bench, and the same check on a list whose line is left
# unchanged, which must fail.
bench_faults_bad_input() {
    local output
    output=$(python3 tests/bench_faults.py tests/cases/bench_faults_unchanged.txt \
        --work build/bench_faults_bad 2>&1)
    echo "$output" | tail -3
    echo "$output" | grep -Eq '^FAIL 0 of 1 faults caught'
}
function_lane() {
    step function signoff_step "$LOG_DIR/function" --only lock,design,bench,coverage,mutants \
        --out build/signoff_function
    step bench_faults python3 tests/bench_faults.py tests/cases/bench_faults.txt --work build/bench_faults
    step bench_faults_bad_input bench_faults_bad_input
}
lane_start function function_lane

# Flow through a quick placement, in a build folder of its own
CI_FLOW=$PWD/build/ci_flow
step flow_place make -C flow place BUILD="$CI_FLOW" PLACE_QUICK=1
lane_join function

step early signoff_step "$LOG_DIR/early" --early "$CI_FLOW/4_place.odb" --out build/signoff_early
step floorplan_check make -C flow check BUILD="$CI_FLOW"
step floorplan_check_bad_inputs make -C flow floorplan-cases BUILD="$CI_FLOW"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
