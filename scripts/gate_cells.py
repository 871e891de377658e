#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_cells.py: kit cell models for zero-delay gate simulation
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

SUFFIXES = ("L", "SL")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule)", re.S | re.M)
PORTS = re.compile(r"^module\s+\w+\s*\(([^)]*)\)")
WIRE = re.compile(r"^(\s*)wire\s+([^;]*);", re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")
OUTPUTS = re.compile(r"^\s*output\s+([^;]*);", re.M)


# A flip-flop's outputs change a little after its clock edge, so that a
# zero-delay clock tree (buffers in series, each a simulation step) cannot
# let a register see its neighbour's new value on the same edge. Clock
# gates (latches) keep zero delay: delaying them would shift their
# registers' edges against the free-running ones.
def delay_outputs(name, text, delay):
    if "altos_dff" not in text:
        return text
    outputs = [pin.strip() for group in OUTPUTS.findall(text) for pin in group.split(",")]
    count = 0
    for pin in outputs:
        text, n = re.subn(rf"^(\s*)(buf|not)\s*\(\s*{pin}\s*,", rf"\1\2 #({delay}) ({pin},", text, flags=re.M)
        count += n
    if count != len(outputs):
        sys.exit(f"gate_cells: {name}: {count} of {len(outputs)} outputs given a clock-to-output delay")
    return text


# Without timing checks nothing drives the delayed_* nets, so they become the pins
def cell_body(text):
    text = TIMING.sub("", text)
    text = SPECIFY.sub("", text)
    text = DELAYED.sub(r"\1", text)

    # A delayed pin became the pin itself, so its wire declaration goes
    pins = {pin.strip() for pin in PORTS.match(text).group(1).split(",")}

    def keep_nets(match):
        nets = [net.strip() for net in match.group(2).split(",") if net.strip() not in pins]
        return f"{match.group(1)}wire {', '.join(nets)};" if nets else ""

    return WIRE.sub(keep_nets, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--clock-to-q", metavar="NS",
                        help="delay of every flip-flop output, in ns (none by default)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    # Kit sources
    sources = sorted(f for f in os.listdir(args.kit) if f.startswith("asap7sc7p5t_") and f.endswith(".v"))
    if not sources:
        sys.exit(f"gate_cells: no kit cell models in {args.kit}")

    cells = {}
    primitives = {}
    for name in sources:
        with open(os.path.join(args.kit, name)) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            body = cell_body(match.group(0))
            if args.clock_to_q:
                body = delay_outputs(match.group(1), body, args.clock_to_q)
            cells.setdefault(match.group(1), body)

    # Physical-only cells
    empty = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

    # The kit's Verilog names only the RVT cells. LVT and SLVT share their
    # functions, so each module is written once per flavour.
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    lines.append("")
    for suffix in SUFFIXES:
        for base, body in sorted(cells.items()):
            lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{suffix}", 1))
            lines.append("")
        for base in empty:
            if base not in cells:
                lines.append(f"module {base}_ASAP7_75t_{suffix};\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"gate_cells: {len(cells)} cells x {len(SUFFIXES)} flavours, {len(primitives)} primitives -> {args.output}")


if __name__ == "__main__":
    main()
