# ----------------------------------------------------------------------
# unit_cells.py: placed cells and area of a database by unit
# ----------------------------------------------------------------------
"""Count the cells of a database by the unit their names start with.

Run as: openroad -python -no_init -no_splash -exit unit_cells.py
with UNIT_DB set to the database and UNIT_REPORT to the report file.
Buffers and delay cells that the flow added (repair, hold, clock tree,
port and scan buffers) and physical cells (taps, fill, decap) are counted
apart from the units, since their names carry no unit.
"""

import collections
import os
import re
import sys

import odb

FLOW_ADDED = re.compile(r"^(hold|place|rebuffer|split|clkbuf|clkload|clkleaf|clkreg|clkdelay|delay|"
                        r"input|output|load_slew|wire|max_length|repair|gate_|fanout)")
PHYSICAL = re.compile(r"^(TAP|FILLER|DECAP|TIE|PHY)")


def unit_of(name):
    if "." not in name:
        return "top level"
    if name.startswith("u_detect_front.u_array."):
        return "u_detect_front.u_array"
    head = name.split(".", 1)[0]
    return re.sub(r"\\?\[\d+\\?\]", "[*]", head)


def main():
    path = os.environ.get("UNIT_DB")
    report = os.environ.get("UNIT_REPORT")
    if not path or not report:
        sys.exit("unit_cells: set UNIT_DB and UNIT_REPORT")
    if not os.path.isfile(path):
        sys.exit(f"unit_cells: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = collections.Counter()
    areas = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = inst.getName()
        if PHYSICAL.match(master.getName()) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            unit = "taps, fill and ties"
        elif FLOW_ADDED.match(name):
            unit = "buffers added by the flow"
        else:
            unit = unit_of(name)
        units[unit] += 1
        areas[unit] += master.getWidth() * master.getHeight() / 1e6
    with open(report, "w") as handle:
        handle.write(f"{'unit':<36}{'cells':>10}{'area (um2)':>14}\n")
        for unit, count in sorted(units.items(), key=lambda item: -item[1]):
            handle.write(f"{unit:<36}{count:>10}{areas[unit]:>14.1f}\n")
        handle.write(f"{'total':<36}{sum(units.values()):>10}{sum(areas.values()):>14.1f}\n")
    print(open(report).read())


main()
