#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ir_feed_cases.sh: bad inputs of the feed-point drop check
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/ir_feed_cases.sh DATABASE POWER_TSV" >&2
    exit 2
fi

# One feed point per rail in a corner must fail on both rails
export IR_DIR=${IR_CASES_DIR:-$PWD/build/ir_feed_cases}
output=$(bash scripts/ir_feed.sh "$1" "$2" tests/cases/ir_feed_corner.toml)
echo "$output"
failed=$(echo "$output" | grep -cE '^FAIL ir_feed_(VDD|VSS) [0-9.]+% \(at most 2.0\)')
if [ "$failed" -eq 2 ]; then
    echo "SHOWN ir_feed_corner: both rails fail"
    exit 0
fi
echo "MISS ir_feed_corner: $failed of 2 rails fail"
exit 1
