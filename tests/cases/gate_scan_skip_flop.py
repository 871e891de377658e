#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_scan_skip_flop.py: chain 5 link that bypasses one flop
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from gate_netlist import Netlist, reconnect  # noqa: E402
from scan_chain_trace import trace_chain  # noqa: E402

SCRIPT = "scan_shift_sim"
EXPECT = "^FAIL chain 5:"
CHAIN = 5
POSITION = 1000

if sys.argv[1:] == ["--describe"]:
    print(f"{SCRIPT}\t{EXPECT}")
    sys.exit(0)

source, target = sys.argv[1:3]
netlist = Netlist(source)
flops, _, fault = trace_chain(netlist, CHAIN, {})
if fault or len(flops) <= POSITION:
    sys.exit(f"chain {CHAIN} cannot be traced to flop {POSITION}: {fault}")

# The flop at POSITION takes its scan input from two flops back
skipped = flops[POSITION - 1]
text = reconnect(netlist.text, flops[POSITION], "SI", netlist.pin(flops[POSITION - 2], "QN"))
with open(target, "w") as handle:
    handle.write(text)
print(f"chain {CHAIN}: {flops[POSITION]} now shifts from {flops[POSITION - 2]}, {skipped} is left out")
