# ----------------------------------------------------------------------
# trunk_repair_drc.py: clip layouts and DRC comparison for trunk bridges
# ----------------------------------------------------------------------

import collections
import sys

import klayout.db as db
import klayout.rdb as rdb

GDS_LAYERS = {"M4": 40, "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80}


def write_gds(shapes_file, gds_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clip")
    with open(shapes_file) as source:
        for line in source:
            name, *values = line.split()
            layer = layout.layer(GDS_LAYERS[name], 0)
            top.shapes(layer).insert(db.DBox(*map(float, values)))
    layout.write(gds_file)


def markers(report_file):
    database = rdb.ReportDatabase("")
    database.load(report_file)
    found = collections.defaultdict(set)
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            found[category].add(str(value))
    return found


def compare(before_file, after_file):
    before = markers(before_file)
    after = markers(after_file)
    print(f"{'rule':<14} {'before':>7} {'after':>7} {'new':>5}")
    new_total = 0
    for category in sorted(set(before) | set(after)):
        new = after[category] - before[category]
        new_total += len(new)
        print(f"{category:<14} {len(before[category]):>7} {len(after[category]):>7} {len(new):>5}")
        for value in sorted(new)[:20]:
            print(f"  new {value}")
    print(f"new markers: {new_total}")


if __name__ == "__main__":
    if sys.argv[1] == "gds":
        write_gds(sys.argv[2], sys.argv[3])
    else:
        compare(sys.argv[2], sys.argv[3])
