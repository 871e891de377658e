#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chain_trace.py: scan chains of a netlist against the report
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUFFER, INVERTER, Netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
CLOCK_GATE = re.compile(r"^ICGx")


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def scan_targets(netlist, net):
    """SI pins and ports reached from a net through buffers and inverters."""
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            targets.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                pending.append((pin, inversions))
                continue
            cell = netlist.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", instance, inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((netlist.pin(instance, "Y"), inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((netlist.pin(instance, "Y"), inversions + 1))
    return targets


def clock_root(netlist, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        if net in netlist.inputs:
            cache[net] = net
            break
        instance, pin = netlist.drivers.get(net, (None, None))
        if instance is None and pin is None:
            cache[net] = "undriven"
            break
        if instance is None:
            net = pin
            continue
        cell = netlist.cell(instance)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin(instance, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin(instance, "CLK")
        else:
            cache[net] = cell
            break
    root = cache[net]
    for visited in path:
        cache[visited] = root
    return root


def trace_chain(netlist, index, on_chain):
    """Flops of one chain in shift order, extra inversions, and the first fault."""
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        targets = scan_targets(netlist, net)
        if not targets:
            return flops, inversions, f"dead end after {len(flops)} flops at net {net}"
        if len(targets) > 1:
            names = ", ".join(name for _, name, _ in targets[:4])
            return flops, inversions, f"net {net} after {len(flops)} flops forks to {names}"
        kind, name, extra = targets[0]
        inversions += extra
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, inversions, f"ends at {name} after {len(flops)} flops"
            return flops, inversions, None
        if name in on_chain:
            return flops, inversions, f"flop {name} reached twice (chains {on_chain[name]} and {index})"
        on_chain[name] = index
        flops.append(name)
        net = netlist.pin(name, "QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--out", required=True, help="folder for chains.txt and chains.args")
    parser.add_argument("--flops", help="write the flops of every chain in shift order to this file")
    args = parser.parse_args()

    failures = []
    if not os.path.isfile(args.report):
        sys.exit(f"FAIL scan report {args.report} missing")
    report = read_report(args.report)
    if not report:
        sys.exit(f"FAIL scan report {args.report} has no chain table")

    netlist = Netlist(args.netlist)
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    chain_count = len([port for port in netlist.inputs if port.startswith("scan_in[")])
    if chain_count != len(report):
        failures.append(f"netlist has {chain_count} scan inputs, report lists {len(report)} chains")

    # Trace every chain
    on_chain = {}
    clock_cache = {}
    rows = []
    arguments = []
    order = []
    for index in sorted(report):
        clock, expected = report[index]
        flops, inversions, fault = trace_chain(netlist, index, on_chain)
        roots = sorted({clock_root(netlist, netlist.pin(flop, "CLK"), clock_cache) for flop in flops})
        if fault:
            failures.append(f"chain {index}: {fault}")
        elif len(flops) != expected:
            failures.append(f"chain {index}: netlist has {len(flops)} flops, report {expected}")
        if roots and roots != [clock]:
            failures.append(f"chain {index}: flops clocked from {', '.join(roots)}, report says {clock}")
        invert = (expected + inversions) % 2
        rows.append((index, clock, expected, len(flops), inversions, invert, "fault" if fault else "ok"))
        arguments += [f"+chain_length_{index}={expected}", f"+chain_invert_{index}={invert}",
                      f"+chain_pclk_{index}={int(clock == 'pclk')}"]
        order.append((index, flops))

    stray = len(scan_flops) - len(on_chain)
    if stray:
        failures.append(f"{stray} scan flops lie on no chain")

    # Chain table
    os.makedirs(args.out, exist_ok=True)
    table = [f"{'chain':<7}{'clock':<7}{'report':>8}{'netlist':>9}{'inverters':>11}{'inverted':>10}  trace"]
    for index, clock, expected, traced, inversions, invert, state in rows:
        table.append(f"{index:<7}{clock:<7}{expected:>8}{traced:>9}{inversions:>11}{invert:>10}  {state}")
    table.append(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}")
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    with open(os.path.join(args.out, "chains.args"), "w") as handle:
        handle.write(f"+chains={len(report)}\n" + "\n".join(arguments) + "\n")
    if args.flops:
        with open(args.flops, "w") as handle:
            for index, flops in order:
                handle.write(f"{index} {' '.join(flops)}\n")
    print("\n".join(table))

    for failure in failures:
        print(f"FAIL trace {failure}")
    print("TRACE FAIL" if failures else "TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
