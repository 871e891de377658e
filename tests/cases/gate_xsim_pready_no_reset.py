#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_xsim_pready_no_reset.py: apb_pready flop without its reset
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from gate_netlist import BUFFER, INVERTER, Netlist, reconnect  # noqa: E402

SCRIPT = "reset_xsim"
EXPECT = "^FAIL apb_pready: unknown"
OUTPUT = "apb_pready"

if sys.argv[1:] == ["--describe"]:
    print(f"{SCRIPT}\t{EXPECT}")
    sys.exit(0)

source, target = sys.argv[1:3]
netlist = Netlist(source)

# Flop behind the port's buffers and inverters
net = OUTPUT
while True:
    instance, pin = netlist.drivers[net]
    if instance is None:
        net = pin
        continue
    cell = netlist.cell(instance)
    if BUFFER.match(cell) or INVERTER.match(cell):
        net = netlist.pin(instance, "A")
        continue
    break
if not cell.startswith("SDF"):
    sys.exit(f"{OUTPUT} is driven by {cell} {instance}, not by a flop")

# Feeding the flop its own output keeps the power-up unknown through every reset
text = reconnect(netlist.text, instance, "D", netlist.pin(instance, "QN"))
with open(target, "w") as handle:
    handle.write(text)
print(f"{OUTPUT}: {instance} now loads its own output")
