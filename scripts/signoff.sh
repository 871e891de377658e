#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh: whole flow, sign-off run and the project's own scripts
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FLOW=build/flow
LOG_DIR=build/signoff_logs
mkdir -p "$LOG_DIR"
source scripts/steps.sh

# Sign-off passes here only with SIGNOFF PASS; OPEN means that every miss
# is on the pending list, which the summary shows as a failed step.
# SIGNOFF_ARGS passes more options, such as --record.
signoff_verdict() {
    signoff run signoff/brisk_pkf.toml -j "$SIGNOFF_THREADS" ${SIGNOFF_ARGS:-} | tee "$LOG_DIR/signoff.out"
    grep -q '^SIGNOFF PASS' "$LOG_DIR/signoff.out"
}

# Own scripts on the final database and netlist, one after another
own_scripts() {
    step final_rules bash scripts/final_rules.sh $FLOW/6_final.odb $FLOW/6_final.spef
    step final_rules_bad_inputs bash scripts/final_rules_cases.sh $FLOW/6_final.odb $FLOW/6_final.spef
    step scan_shift bash scripts/scan_shift_sim.sh --report $FLOW/reports/scan_chains.txt $FLOW/6_final.v
    step reset_xsim bash scripts/reset_xsim.sh $FLOW/6_final.v
    step gate_bad_inputs bash scripts/gate_bad_inputs.sh $FLOW/6_final.v
}

# Flow from synthesis to the GDS and the views, and the SRAM views that
# sign-off reads
step flow make -C flow final
step macro_libs make macro-libs

# Sign-off, with the own scripts beside it on two of the threads
if [ "$THREADS" -gt 4 ]; then
    SIGNOFF_THREADS=$((THREADS - 2))
else
    SIGNOFF_THREADS=$THREADS
fi
lane_start own_scripts own_scripts
step signoff signoff_verdict
lane_join own_scripts

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
