#!/usr/bin/env bash
# ----------------------------------------------------------------------
# final_rules.sh: rule report on a routed database
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/final_rules.sh DATABASE [SPEF]" >&2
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
export FINAL_RULES_DIR=${FINAL_RULES_DIR:-$PWD/build/final_rules}
OPENROAD=${OPENROAD:-openroad}
CORNERS=${CORNERS:-"SS TT FF"}
ITEMS="clock_trunk_layers padding reserved_tracks slvt_share utilization clock_skew"
mkdir -p "$FINAL_RULES_DIR"
summary=$FINAL_RULES_DIR/final_rules.txt
: > "$summary"
status=0

# The slow corner runs every item and each further corner only the skew,
# every corner in its own session.
first=1
for corner in $CORNERS; do
    items=$ITEMS
    [ $first -eq 1 ] || items=clock_skew
    log=$FINAL_RULES_DIR/final_rules_$corner.log
    FINAL_DB=$database FINAL_SPEF=$spef FINAL_CORNER=$corner FINAL_ITEMS=$items \
        "$OPENROAD" -no_init -no_splash -exit flow/scripts/final_rules.tcl > "$log" 2>&1
    [ $? -eq 0 ] || status=1
    for item in $items; do
        line=$(grep -E "^(PASS|FAIL) $item " "$log" | tail -1)
        if [ -z "$line" ]; then
            line="FAIL $item no verdict from the $corner session, see $log"
        fi
        echo "$line" | tee -a "$summary"
        case $line in FAIL*) status=1 ;; esac
    done
    first=0
done

if [ $status -eq 0 ]; then
    echo "final rules: all items passed" | tee -a "$summary"
else
    echo "final rules: failed, see $summary" | tee -a "$summary"
fi
exit $status
