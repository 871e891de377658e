#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xsim_roots.py: trace an unknown output back to its source
# ----------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist  # noqa: E402

MACRO_PREFIX = ("fakeram", "fakeregfile")


def read_vcd(path):
    codes = {}
    history = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$var"):
                fields = line.split()
                if fields[2] == "1":
                    codes.setdefault(fields[3], []).append(fields[4].lstrip("\\"))
            elif line.startswith("#"):
                time = int(line[1:])
            elif line and line[0] in "01xz" and len(line) > 1:
                for name in codes.get(line[1:], []):
                    history.setdefault(name, []).append((time, line[0]))
    return history


class Waves:

    def __init__(self, history):
        self.history = history

    def value(self, net, time):
        result = "?"
        for when, value in self.history.get(net, []):
            if when > time:
                break
            result = value
        return result

    def unknown_since(self, net, time):
        start = None
        for when, value in self.history.get(net, []):
            if when > time:
                break
            if value in "xz":
                start = when if start is None else start
            else:
                start = None
        return start


# At a gate the walk follows the unknown input that turned unknown last, the
# one that let the unknown through. At a flop it goes to D at the loading edge.
def walk(netlist, waves, net, time, limit=200):
    steps = []
    visited = set()
    while len(steps) < limit:
        since = waves.unknown_since(net, time)
        instance, pin = netlist.drivers.get(net, (None, None))
        cell = netlist.cell(instance) if instance else None
        steps.append((net, cell, instance, since))
        if since is None:
            return steps, f"{net} is known at {time} ps"
        if (net, since) in visited:
            return steps, f"flop {instance} holds an unknown that no reset clears"
        visited.add((net, since))
        if net in netlist.inputs:
            return steps, f"input port {net}"
        if instance is None:
            if pin is None:
                return steps, f"undriven net {net}"
            net = pin
            continue
        pins = netlist.instances[instance][1]
        if cell.startswith(MACRO_PREFIX):
            return steps, f"macro {instance} output"
        if cell.startswith("SDF") or cell.startswith("DFF"):
            time = since - 1 if since > 0 else time - 1
            net = pins["D"]
            continue
        inputs = [(waves.unknown_since(other, time), other) for name, other in pins.items()
                  if name not in ("Y", "QN", "Q", "GCLK", "CON", "SN")
                  and waves.value(other, time) in "xz"]
        inputs = [entry for entry in inputs if entry[0] is not None]
        if not inputs:
            return steps, f"gate {instance} ({cell}) with no unknown input in the waveform"
        net = max(inputs)[1]
    return steps, "walk too long"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("point", nargs="+", help="OUTPUT@PS")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    waves = Waves(read_vcd(args.vcd))
    for point in args.point:
        output, time = point.split("@")
        steps, verdict = walk(netlist, waves, output, int(time))
        print(f"ROOT {output}: {verdict}")
        for net, cell, instance, since in steps:
            start = "always" if since == 0 else f"from {since} ps"
            print(f"     {net:<28} unknown {start:<14} {cell or ''} {instance or ''}")


if __name__ == "__main__":
    main()
