#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_scan_stuck_enable.py: chain 9 flop with scan enable tied low
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from gate_netlist import Netlist, reconnect  # noqa: E402
from scan_chain_trace import trace_chain  # noqa: E402

SCRIPT = "scan_shift_sim"
EXPECT = "^FAIL chain 9:"
CHAIN = 9
POSITION = 1200

if sys.argv[1:] == ["--describe"]:
    print(f"{SCRIPT}\t{EXPECT}")
    sys.exit(0)

source, target = sys.argv[1:3]
netlist = Netlist(source)
flops, _, fault = trace_chain(netlist, CHAIN, {})
if fault or len(flops) <= POSITION:
    sys.exit(f"chain {CHAIN} cannot be traced to flop {POSITION}: {fault}")

# The chain stays whole in the netlist, so only the simulation sees the flop load D in shift
text = reconnect(netlist.text, flops[POSITION], "SE", "1'b0")
with open(target, "w") as handle:
    handle.write(text)
print(f"chain {CHAIN}: {flops[POSITION]} has SE tied low")
