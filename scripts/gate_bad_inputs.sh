#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gate_bad_inputs.sh: gate-level scripts against broken netlists
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/gate_bad_inputs.sh NETLIST [CASE ...]"
[ $# -ge 1 ] || { echo "$usage"; exit 2; }
netlist=$1
shift
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    for file in tests/cases/gate_*.py; do
        cases+=("$(basename "$file" .py)")
    done
fi
[ -f "$netlist" ] || { echo "FAIL missing $netlist"; exit 1; }

# Each simulation is one thread, so JOBS bounds the threads in use
JOBS=${JOBS:-3}
root=build/gatesim/cases

run_case() {
    local name=$1
    local work=$root/$name
    local description script expect
    mkdir -p "$work"
    description=$(python3 "tests/cases/$name.py" --describe) || { echo "FAIL $name: no description" >"$work/verdict"; return; }
    script=$(cut -f1 <<<"$description")
    expect=$(cut -f2 <<<"$description")

    if ! python3 "tests/cases/$name.py" "$netlist" "$work/netlist.v" >"$work/transform.log" 2>&1; then
        echo "FAIL $name: transform did not apply, $(tail -1 "$work/transform.log")" >"$work/verdict"
        return
    fi

    local start=$SECONDS
    "scripts/$script.sh" --work "$work/run" "$work/netlist.v" >"$work/script.log" 2>&1
    local status=$?
    local elapsed=$((SECONDS - start))

    # The script must fail, and for the broken item
    if [ $status -ne 0 ] && grep -Eq "$expect" "$work/script.log"; then
        echo "PASS $name: $script failed as expected in $elapsed s, $(grep -Em1 "$expect" "$work/script.log")" >"$work/verdict"
    else
        echo "FAIL $name: $script exit $status in $elapsed s, no line matching '$expect'" >"$work/verdict"
    fi
}

for name in "${cases[@]}"; do
    [ -f "tests/cases/$name.py" ] || { echo "FAIL $name: no such case"; exit 1; }
    rm -f "$root/$name/verdict"
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    run_case "$name" &
done
wait

failed=0
for name in "${cases[@]}"; do
    if [ -f "$root/$name/verdict" ]; then
        cat "$root/$name/verdict"
        grep -q '^PASS' "$root/$name/verdict" || failed=1
    else
        echo "FAIL $name: no verdict"
        failed=1
    fi
    sed -n '1,3p' "$root/$name/transform.log" 2>/dev/null | sed 's/^/    /'
done
[ $failed -eq 0 ] && echo "BAD INPUTS PASS" || echo "BAD INPUTS FAIL"
exit $failed
