#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_xsim_pslverr_floating.py: apb_pslverr buffer on an undriven net
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from gate_netlist import Netlist, reconnect  # noqa: E402

SCRIPT = "reset_xsim"
EXPECT = "^FAIL apb_pslverr: unknown"
OUTPUT = "apb_pslverr"

if sys.argv[1:] == ["--describe"]:
    print(f"{SCRIPT}\t{EXPECT}")
    sys.exit(0)

source, target = sys.argv[1:3]
netlist = Netlist(source)
instance, pin = netlist.drivers[OUTPUT]
if instance is None:
    sys.exit(f"{OUTPUT} is not driven by a cell")

# An implicit net with no driver floats, as after a lost connection
text = reconnect(netlist.text, instance, "A", "gate_case_floating")
with open(target, "w") as handle:
    handle.write(text)
print(f"{OUTPUT}: input of {instance} left undriven")
