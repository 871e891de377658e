#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift_sim.sh: shift a pattern through every scan chain
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh [--report FILE] [--work DIR] NETLIST"
report=build/flow/reports/scan_chains.txt
work=build/gatesim/scan_shift
netlist=
while [ $# -gt 0 ]; do
    case $1 in
        --report) report=$2; shift 2 ;;
        --work)   work=$2; shift 2 ;;
        -*)       echo "$usage"; exit 2 ;;
        *)        netlist=$1; shift ;;
    esac
done
[ -n "$netlist" ] || { echo "$usage"; exit 2; }

fail() {
    echo "FAIL $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

for file in "$netlist" "$report" rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv \
            rtl/models/fakeregfile_64x64.sv tb/gate/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
echo "scan shift: $netlist, chains from $report, work in $work"

# Cell models
# Flip-flop outputs 10 ps after the clock edge, against races in the
# zero-delay clock tree
python3 scripts/gate_cells.py --clock-to-q 0.010 "$work/asap7_cells.v" || fail "cell models not written"

# Chains in the netlist against the report
python3 scripts/scan_chain_trace.py "$netlist" "$report" --out "$work" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$work/chains.args" ] || fail "no chain table from the trace"

# Build and shift
start=$SECONDS
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
    "$work/asap7_cells.v" \
    rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv \
    "$netlist" tb/gate/scan_shift_tb.sv >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Icarus build"; }
echo "build: $((SECONDS - start)) s"

# About 25 minutes on 172k cells, so the time-out leaves room for the final netlist
start=$SECONDS
timeout 5400 /usr/bin/time -f "shift run: %e s, %M KB" vvp -n "$work/shift.vvp" $(cat "$work/chains.args") \
    >"$work/shift.log" 2>&1
run_status=$?
grep -E '^(PASS|FAIL|     chain|shift|SHIFT)' "$work/shift.log"
[ $run_status -eq 0 ] || fail "simulation ended with status $run_status after $((SECONDS - start)) s"

# Verdict
grep -q '^SHIFT PASS$' "$work/shift.log" || fail "shift simulation"
grep -q '^FAIL' "$work/shift.log" && fail "shift simulation"
[ "$trace_status" -eq 0 ] || fail "chain trace"
echo "SCAN SHIFT PASS"
