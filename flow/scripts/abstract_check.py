#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_check.py: Liberty abstract against the block's own timing
# ----------------------------------------------------------------------

import argparse
import re
import sys

TOLERANCE_PS = 5.0

ARC_KINDS = {
    "setup": ("setup_rising", "constraint"),
    "hold": ("hold_rising", "constraint"),
    "clock_to_output": ("rising_edge", "cell"),
}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


# Groups, simple attributes and complex attributes of a Liberty file
TOKEN = re.compile(
    r'\s*(?:(?P<close>\})'
    r'|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;'
    r'|(?P<simple>\w+)\s*:\s*(?P<value>[^;]*);)',
    re.S)


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("unparsed Liberty text at: %r" % text[position:position + 60])
        position = match.end()
        if match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in the Liberty file")
        elif match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1].attributes[match.group("complex")] = match.group("complex_args")
        else:
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group in the Liberty file")
    return root


def numbers(argument):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', argument)]


def pins_of(cell):
    pins = {}
    for child in cell.children:
        if child.kind == "pin":
            pins[child.name] = child
        elif child.kind == "bus":
            pins.update(pins_of(child))
    return pins


def table_value(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    axis = numbers(table.attributes["index_1"])
    if len(axis) != len(values):
        raise ValueError("table of %d values on an axis of %d" % (len(values), len(axis)))
    # Linear inside the axis and along the nearest segment outside it
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (load - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def abstract_value(pins, kind, pin, clock, transition, load):
    timing_type, table_kind = ARC_KINDS[kind]
    if pin not in pins:
        raise KeyError("pin %s is not in the abstract" % pin)
    for timing in pins[pin].children:
        if timing.kind != "timing":
            continue
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != timing_type:
            continue
        table_name = "%s_%s" % (transition, table_kind) if table_kind == "constraint" else "cell_" + transition
        for table in timing.children:
            if table.kind == table_name:
                return table_value(table, load)
    raise KeyError("no %s %s arc from %s to %s in the abstract" % (timing_type, transition, clock, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty) as file:
        library = parse_liberty(file.read())
    cells = [group for group in library.children[0].children if group.kind == "cell"] if library.children else []
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, one expected" % (arguments.liberty, len(cells)))
    pins = pins_of(cells[0])

    corner = None
    load = None
    rows = []
    with open(arguments.figures) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "load" and len(fields) == 2:
                load = float(fields[1])
            elif fields[0] in ARC_KINDS and len(fields) == 5:
                kind, pin, clock, transition, timing = fields
                model = abstract_value(pins, kind, pin, clock, transition, load)
                rows.append((kind, pin, clock, transition, model, float(timing)))
            else:
                raise ValueError("unparsed line in %s: %s" % (arguments.figures, line.rstrip()))
    if corner is None or load is None or not rows:
        raise ValueError("%s lacks its corner, its load or its figures" % arguments.figures)
    kinds = {row[0] for row in rows}
    if kinds != set(ARC_KINDS):
        raise ValueError("%s has no %s figures" % (arguments.figures, ", ".join(sorted(set(ARC_KINDS) - kinds))))

    lines = ["abstract %s against the final database at %s, outputs at %.2f fF, tolerance %.1f ps"
             % (arguments.liberty, corner, load, TOLERANCE_PS),
             "%-16s %-18s %-5s %-5s %12s %12s %10s" % ("arc", "pin", "clock", "edge", "abstract ps", "STA ps", "diff ps")]
    worst = 0.0
    failed = 0
    for kind, pin, clock, transition, model, timing in rows:
        difference = model - timing
        worst = max(worst, abs(difference))
        beyond = abs(difference) > TOLERANCE_PS
        failed += beyond
        lines.append("%-16s %-18s %-5s %-5s %12.2f %12.2f %10.2f%s"
                     % (kind, pin, clock, transition, model, timing, difference, "  beyond" if beyond else ""))
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append("%s abstract_check %d arcs, %d beyond %.1f ps, largest difference %.2f ps"
                 % (verdict, len(rows), failed, TOLERANCE_PS, worst))
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL abstract_check not computed: %s" % error)
        sys.exit(1)
