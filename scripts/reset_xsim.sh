#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xsim.sh: four-state reset check of the control outputs
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_xsim.sh [--work DIR] [--idle-zero] NETLIST"
work=build/gatesim/reset_xsim
netlist=
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --work)      work=$2; shift 2 ;;
        --idle-zero) plusargs+=(+idle_zero); shift ;;
        -*)          echo "$usage"; exit 2 ;;
        *)           netlist=$1; shift ;;
    esac
done
[ -n "$netlist" ] || { echo "$usage"; exit 2; }

fail() {
    echo "FAIL $*"
    echo "RESET XSIM FAIL"
    exit 1
}

for file in "$netlist" rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv \
            rtl/models/fakeregfile_64x64.sv tb/gate/reset_xsim_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
echo "reset xsim: $netlist, work in $work"

# Cell models
python3 scripts/gate_cells.py "$work/asap7_cells.v" || fail "cell models not written"

# Build and run
start=$SECONDS
iverilog -g2012 -o "$work/xsim.vvp" -s reset_xsim_tb \
    "$work/asap7_cells.v" \
    rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv \
    "$netlist" tb/gate/reset_xsim_tb.sv >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Icarus build"; }
echo "build: $((SECONDS - start)) s"

rm -f "$work/top.vcd"
timeout 1800 /usr/bin/time -f "xsim run: %e s, %M KB" vvp -n "$work/xsim.vvp" "+dump=$work/top.vcd" "${plusargs[@]}" \
    >"$work/xsim.log" 2>&1
run_status=$?
grep -E '^(PASS|FAIL|info|xsim|XSIM)' "$work/xsim.log"
[ $run_status -eq 0 ] || fail "simulation ended with status $run_status"

# Source of each unknown control output
points=$(sed -n 's/^FAIL \([a-z_]*\): unknown in .* first at \([0-9]*\) ps$/\1@\2/p' "$work/xsim.log")
if [ -n "$points" ]; then
    python3 scripts/reset_xsim_roots.py "$netlist" "$work/top.vcd" $points >"$work/roots.log" 2>&1
    grep '^ROOT' "$work/roots.log"
    echo "walks in $work/roots.log"
fi

# Verdict
grep -q '^XSIM PASS$' "$work/xsim.log" || fail "control outputs unknown after reset"
grep -q '^FAIL' "$work/xsim.log" && fail "control outputs unknown after reset"
echo "RESET XSIM PASS"
