#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ir_feed.sh: static drop from the die's feed points
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: scripts/ir_feed.sh DATABASE POWER_TSV [FEED_TOML]" >&2
    exit 2
fi
feed=${3:-signoff/brisk_pkf.feed.toml}
for file in "$1" "$2" "$feed"; do
    if [ ! -f "$file" ]; then
        echo "FAIL no such file: $file"
        exit 1
    fi
done

export IR_DB=$(realpath "$1")
export IR_POWER=$(realpath "$2")
export IR_FEED=$(realpath "$feed")
export IR_DIR=${IR_DIR:-$PWD/build/ir_feed}
export IR_VOLTS=0.7
export IR_LIMIT_PCT=2.0
export IR_MACRO_MW="fakeram7_256x256 4.0 fakeram_256x128 2.0 fakeregfile_64x64 0.6"
OPENROAD=${OPENROAD:-openroad}
mkdir -p "$IR_DIR"
summary=$IR_DIR/ir_feed.txt
: > "$summary"

# Both rails side by side, each in its own session
for net in VDD VSS; do
    IR_NET=$net "$OPENROAD" -no_init -no_splash -exit flow/scripts/ir_feed.tcl \
        > "$IR_DIR/$net.log" 2>&1 &
done
wait

status=0
for net in VDD VSS; do
    line=$(grep -E "^(PASS|FAIL) ir_feed_$net " "$IR_DIR/$net.log" | tail -1)
    [ -n "$line" ] || line="FAIL ir_feed_$net no verdict, see $IR_DIR/$net.log"
    echo "$line" | tee -a "$summary"
    case $line in FAIL*) status=1 ;; esac
done
exit $status
