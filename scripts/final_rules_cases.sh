#!/usr/bin/env bash
# ----------------------------------------------------------------------
# final_rules_cases.sh: each rule report case fails on its own item
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/final_rules_cases.sh DATABASE [SPEF]" >&2
    exit 2
fi
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL no such file: $file" >&2
        exit 1
    fi
done
database=$(realpath "$1")
spef=${2:+$(realpath "$2")}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=$PWD/flow
export BUILD_DIR=${BUILD_DIR:-$PWD/build/flow}
export FINAL_RULES_DIR=${FINAL_RULES_DIR:-$PWD/build/final_rules}/cases
OPENROAD=${OPENROAD:-openroad}
mkdir -p "$FINAL_RULES_DIR"

run_check() {
    FINAL_DB=$database FINAL_SPEF=$spef FINAL_CORNER=SS CHECK_CASE=${1:-} \
        "$OPENROAD" -no_init -no_splash -exit flow/scripts/final_rules.tcl > "$2" 2>&1
}

failed_items() {
    sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' "$1" | sort -u | tr '\n' ' '
}

# ======================================================================
# Database as it stands
# ======================================================================

# A case can only show its item failing where the item passes without it,
# and every other item must keep its verdict.
run_check "" "$FINAL_RULES_DIR/base.log"
verdicts=$(grep -cE '^(PASS|FAIL) ' "$FINAL_RULES_DIR/base.log")
base_failures=$(failed_items "$FINAL_RULES_DIR/base.log")
echo "database as it stands: $verdicts verdicts, failing on: ${base_failures:-nothing}"
if [ "$verdicts" -ne 6 ]; then
    echo "the check gave $verdicts verdicts instead of 6, see $FINAL_RULES_DIR/base.log"
    exit 1
fi

# ======================================================================
# Cases
# ======================================================================

misses=0
shown=0
for case in tests/cases/final_rules_*.tcl; do
    name=$(basename "$case" .tcl)
    expected=$(sed -n 's/^set expected_item *//p' "$case")
    log=$FINAL_RULES_DIR/$name.log
    if [[ " $base_failures " == *" $expected "* ]]; then
        echo "MISS $name: $expected already fails on this database, so the case shows nothing"
        misses=$((misses + 1))
        continue
    fi
    if run_check "$(realpath "$case")" "$log"; then
        echo "MISS $name: the check passed on a bad input"
        misses=$((misses + 1))
        continue
    fi
    wanted=$(echo $base_failures $expected | tr ' ' '\n' | sort -u | tr '\n' ' ')
    failed=$(failed_items "$log")
    if [ "$failed" != "$wanted" ]; then
        echo "MISS $name: expected to fail on $expected, failed on ${failed:-nothing}"
        tail -5 "$log" | sed 's/^/    /'
        misses=$((misses + 1))
        continue
    fi
    echo "SHOWN $name: $(grep -E "^FAIL $expected " "$log" | head -1)"
    shown=$((shown + 1))
done

echo "$shown cases shown, $misses missed"
[ "$misses" -eq 0 ] && [ "$shown" -gt 0 ]
