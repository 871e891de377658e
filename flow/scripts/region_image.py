# ----------------------------------------------------------------------
# region_image.py: unit, supply and clock pictures of a database
# ----------------------------------------------------------------------

import os
import struct
import sys
import zlib

import numpy
import odb

database_path = os.environ.get("IMAGE_DB", "")
image_dir = os.environ.get("IMAGE_DIR", "")
if not os.path.isfile(database_path) or not image_dir:
    sys.exit(f"IMAGE_DB ({database_path!r}) must name a database, IMAGE_DIR ({image_dir!r}) a folder")
os.makedirs(image_dir, exist_ok=True)

# ======================================================================
# Units and colours
# ======================================================================

# Instance name prefixes of each unit, first match wins. Cells of the top
# module without a unit are the ingest and clip pipeline registers.
UNITS = [
    ("CA ARRAY",             (0x4e, 0x79, 0xa7), ["u_detect_front.u_array."]),
    ("DETECT, PEAK QUEUE",   (0x9e, 0xca, 0xe9), ["u_detect_front.", "u_peak_queue."]),
    ("FRAME HUB",            (0xf2, 0x8e, 0x2b), ["u_frame_store."]),
    ("STATISTICS FRONTS",    (0xed, 0xc9, 0x48), ["u_ingest_front.", "u_clip_front.", "u_ingest_decode.",
                                                  "u_clip_decode.", "top:"]),
    ("STATISTICS BANKS",     (0xb0, 0x7a, 0xa1), ["g_bank"]),
    ("FINALIZERS",           (0xff, 0x9d, 0xa7), ["u_limits.", "u_background."]),
    ("INTEGRATOR",           (0x9c, 0x75, 0x5f), ["u_integrator."]),
    ("RECORD OUTPUT",        (0xe1, 0x57, 0x59), ["u_record_out."]),
    ("PIXEL INPUT",          (0x59, 0xa1, 0x4f), ["u_pixel_in."]),
    ("RING MAP",             (0xbc, 0xbd, 0x22), ["u_ring_map."]),
    ("SEQUENCER, REGS, APB", (0x17, 0xbe, 0xcf), ["u_sequencer.", "u_regs.", "u_apb_bridge.",
                                                  "u_core_reset.", "u_apb_reset."]),
]
OTHER = ("BUFFERS, TAPS, FILL", (0xd9, 0xd9, 0xd9))
MACRO = ("SRAM MACROS", (0x3b, 0x3b, 0x44))
KEEPOUT = ("VIA KEEP-OUT", (0xc0, 0x39, 0x2b))
KEEPOUT_TINT = (0xf7, 0xdc, 0xdc)
WHITE = (0xff, 0xff, 0xff)
BLACK = (0x00, 0x00, 0x00)

# Buffers that placement, repair and the clock tree add at the top level
ADDED_PREFIXES = ("hold", "place", "clkdelay", "clkbuf", "clkload", "load_slew", "wire", "input", "output",
                  "rebuffer", "split", "max_cap", "max_length", "fanout", "ANTENNA", "PHY_", "TAP", "FILL")


def unit_of(name, master):
    if "." not in name:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or name.startswith(ADDED_PREFIXES):
            return len(UNITS)
        name = "top:" + name
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return len(UNITS)


# ======================================================================
# Database
# ======================================================================

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

# About 800 pixels across the die, with a margin for the outline
WIDTH_PIXELS = 800
MARGIN = 10
scale = WIDTH_PIXELS / die.dx()
die_width = WIDTH_PIXELS
die_height = int(round(die.dy() * scale))

# ======================================================================
# Cells by unit
# ======================================================================

boxes = []
units = []
macros = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue
    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    units.append(unit_of(inst.getName(), inst.getMaster().getName()))
if not boxes or not macros:
    sys.exit(f"{database_path} holds {len(boxes)} cells and {len(macros)} macros")

boxes = (numpy.array(boxes, dtype=numpy.float64) - [die.xMin(), die.yMin(), die.xMin(), die.yMin()]) * scale
units = numpy.array(units, dtype=numpy.int64)

# Area of every cell in every pixel it touches, summed per unit
x0, y0, x1, y1 = boxes.T
column_first = numpy.clip(numpy.floor(x0).astype(numpy.int64), 0, die_width - 1)
column_last = numpy.clip(numpy.ceil(x1).astype(numpy.int64) - 1, column_first, die_width - 1)
row_first = numpy.clip(numpy.floor(y0).astype(numpy.int64), 0, die_height - 1)
row_last = numpy.clip(numpy.ceil(y1).astype(numpy.int64) - 1, row_first, die_height - 1)
columns = column_last - column_first + 1
rows = row_last - row_first + 1
count = columns * rows
cell = numpy.repeat(numpy.arange(len(units)), count)
offset = numpy.arange(count.sum()) - numpy.repeat(numpy.cumsum(count) - count, count)
column = column_first[cell] + offset % columns[cell]
row = row_first[cell] + offset // columns[cell]
overlap = ((numpy.minimum(x1[cell], column + 1) - numpy.maximum(x0[cell], column)).clip(0)
           * (numpy.minimum(y1[cell], row + 1) - numpy.maximum(y0[cell], row)).clip(0))
pixels = die_width * die_height
coverage = numpy.bincount(units[cell] * pixels + row * die_width + column, weights=overlap,
                          minlength=(len(UNITS) + 1) * pixels).reshape(len(UNITS) + 1, pixels)

# A pixel takes its largest unit when that unit covers a fifth of it,
# else grey where any cell lies, so buffers and fill do not hide a unit.
EMPTY = len(UNITS) + 1
unit_coverage = coverage[:len(UNITS)]
dominant = unit_coverage.argmax(axis=0)
cell_map = numpy.where(unit_coverage.max(axis=0) >= 0.2, dominant,
                       numpy.where(coverage.sum(axis=0) >= 0.2, len(UNITS), EMPTY))
cell_map = cell_map.reshape(die_height, die_width)[::-1]

# ======================================================================
# Shapes in picture coordinates
# ======================================================================


def pixel_box(x_min, y_min, x_max, y_max, least=1):
    """Column and row span of a box in dbu, at least `least` pixels wide."""
    left = (x_min - die.xMin()) * scale
    right = (x_max - die.xMin()) * scale
    bottom = (y_min - die.yMin()) * scale
    top = (y_max - die.yMin()) * scale
    if right - left < least:
        left, right = (left + right - least) / 2, (left + right + least) / 2
    if top - bottom < least:
        bottom, top = (bottom + top - least) / 2, (bottom + top + least) / 2
    column_a = MARGIN + max(0, int(round(left)))
    column_b = MARGIN + min(die_width, max(int(round(right)), int(round(left)) + 1))
    row_a = MARGIN + die_height - min(die_height, max(int(round(top)), int(round(bottom)) + 1))
    row_b = MARGIN + die_height - max(0, int(round(bottom)))
    return slice(row_a, row_b), slice(column_a, column_b)


# Via keep-out: placement blockages that are also routing obstructions
obstructions = {(o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(), o.getBBox().yMax())
                for o in block.getObstructions()}
keepouts = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
            for b in block.getBlockages()]
keepouts = [box for box in keepouts if box in obstructions]
if not keepouts:
    sys.exit(f"no placement blockage in {database_path} is also a routing obstruction")

# ======================================================================
# Drawing
# ======================================================================

# 5 x 7 capitals, one hex byte per row, bit 4 on the left
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "-": "0000001F000000", ",": "000000000C0408", ".": "00000000000C0C", "/": "00010204081000",
    "(": "02040808080402", ")": "08040202020408", " ": "00000000000000",
}
TEXT_SCALE = 2


def draw_text(image, text, row, column, colour):
    for character in text:
        for line, bits in enumerate(bytes.fromhex(FONT[character])):
            for bit in range(5):
                if bits & (0x10 >> bit):
                    top = row + line * TEXT_SCALE
                    left = column + bit * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        column += 6 * TEXT_SCALE


def write_png(path, image, palette):
    """Palette PNG, eight bits per pixel."""
    height, width = image.shape
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image.astype(numpy.uint8)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def faded(colour, share):
    return tuple(int(round(255 - (255 - value) * share)) for value in colour)


# Legend: three columns of coloured squares and names under the die
LEGEND_COLUMNS = 3
LEGEND_PITCH = 22
SQUARE = 14


def picture(path, cell_colours, macro_colour, overlays, legend):
    """Cells by unit, macros, keep-out and overlays, then the legend."""
    palette = [WHITE, BLACK] + list(cell_colours) + [macro_colour, KEEPOUT[1], KEEPOUT_TINT]
    palette += [colour for _, colour, _ in overlays]
    index = {colour: number for number, colour in reversed(list(enumerate(palette)))}
    legend_rows = -(-len(legend) // LEGEND_COLUMNS)
    height = 2 * MARGIN + die_height + 12 + legend_rows * LEGEND_PITCH
    width = 2 * MARGIN + die_width
    image = numpy.full((height, width), index[WHITE], numpy.uint8)

    # Cells
    lookup = numpy.array([index[colour] for colour in cell_colours] + [index[WHITE]], numpy.uint8)
    image[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = lookup[cell_map]

    # Keep-out, cross-hatched
    for box in keepouts:
        rows, columns = pixel_box(*box)
        row_index, column_index = numpy.mgrid[rows, columns]
        hatch = ((row_index + column_index) % 8 == 0) | ((row_index - column_index) % 8 == 0)
        image[rows, columns] = numpy.where(hatch, index[KEEPOUT[1]], index[KEEPOUT_TINT])

    # Macros with their outline
    for box in macros:
        rows, columns = pixel_box(*box)
        image[rows, columns] = index[BLACK]
        image[rows.start + 1:rows.stop - 1, columns.start + 1:columns.stop - 1] = index[macro_colour]

    # Wires and straps
    for _, colour, shapes in overlays:
        for rows, columns in shapes:
            image[rows, columns] = index[colour]

    # Die outline
    image[MARGIN - 1, MARGIN - 1:MARGIN + die_width + 1] = index[BLACK]
    image[MARGIN + die_height, MARGIN - 1:MARGIN + die_width + 1] = index[BLACK]
    image[MARGIN - 1:MARGIN + die_height + 1, MARGIN - 1] = index[BLACK]
    image[MARGIN - 1:MARGIN + die_height + 1, MARGIN + die_width] = index[BLACK]

    # Legend
    column_width = die_width // LEGEND_COLUMNS
    for number, (name, colour) in enumerate(legend):
        top = MARGIN + die_height + 12 + (number % legend_rows) * LEGEND_PITCH
        left = MARGIN + (number // legend_rows) * column_width
        image[top:top + SQUARE, left:left + SQUARE] = index[BLACK]
        if colour == KEEPOUT[1]:
            image[top + 1:top + SQUARE - 1, left + 1:left + SQUARE - 1] = index[KEEPOUT_TINT]
            for step in range(1, SQUARE - 1):
                image[top + step, left + step] = index[colour]
                image[top + step, left + SQUARE - 1 - step] = index[colour]
        else:
            image[top + 1:top + SQUARE - 1, left + 1:left + SQUARE - 1] = index[colour]
        draw_text(image, name, top, left + SQUARE + 8, index[BLACK])

    write_png(path, image, palette)
    print(f"{path}: {width} x {height} pixels, {os.path.getsize(path)} bytes")
    for name, colour in legend:
        print(f"  {name:<24} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")


# ======================================================================
# Pictures
# ======================================================================

unit_colours = [colour for _, colour, _ in UNITS] + [OTHER[1]]
unit_legend = [(name, colour) for name, colour, _ in UNITS] + [OTHER, MACRO, KEEPOUT]
picture(os.path.join(image_dir, "regions.png"), unit_colours, MACRO[1], [], unit_legend)

# Supply straps over faded units. M8 is drawn over M9, although it lies
# below, because M9 covers more than half of the die and would hide it.
FADED = [faded(colour, 0.25) for colour in unit_colours]
FADED_MACRO = (0xa8, 0xa8, 0xb0)
STRAP_COLOURS = {("POWER", "M9"): (0xb2, 0x18, 0x2b), ("GROUND", "M9"): (0x21, 0x4a, 0x9c),
                 ("POWER", "M8"): (0xf9, 0xa0, 0x3f), ("GROUND", "M8"): (0x41, 0xc0, 0xf0)}

# Straps only: the short M8 shapes of the via stacks over the macros are
# left out.
shortest_strap = 5 * block.getDbUnitsPerMicron()
straps = {key: [] for key in STRAP_COLOURS}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special_wire in net.getSWires():
        for wire in special_wire.getWires():
            if wire.isVia() or max(wire.getDX(), wire.getDY()) < shortest_strap:
                continue
            key = (net.getSigType(), wire.getTechLayer().getName())
            if key in straps:
                straps[key].append(pixel_box(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
for key, shapes in straps.items():
    if not shapes:
        sys.exit(f"no {key[0].lower()} strap on {key[1]} in {database_path}")
supply_overlays = []
for kind, layer in [("POWER", "M9"), ("GROUND", "M9"), ("POWER", "M8"), ("GROUND", "M8")]:
    name = f"{'VDD' if kind == 'POWER' else 'VSS'} {layer}"
    supply_overlays.append((name, STRAP_COLOURS[(kind, layer)], straps[(kind, layer)]))
faded_legend = [("CELLS BY UNIT", FADED[0]), ("SRAM MACROS", FADED_MACRO), KEEPOUT]
supply_legend = [(name, colour) for name, colour, _ in supply_overlays] + faded_legend
picture(os.path.join(image_dir, "supply.png"), FADED, FADED_MACRO, supply_overlays, supply_legend)

# Clock routing on the trunk layers over faded units. A clock wire is
# drawn two pixels wide, well over its width, so that it stays visible.
TRUNK_COLOURS = {"M6": (0x1b, 0x7a, 0x3e), "M7": (0x6a, 0x3d, 0x9a)}
trunk = {layer: [] for layer in TRUNK_COLOURS}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer().getName() not in trunk:
                continue
            trunk[shape.getTechLayer().getName()].append(
                pixel_box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), least=2))
for layer, shapes in trunk.items():
    if not shapes:
        sys.exit(f"no clock wiring on {layer} in {database_path}")
trunk_overlays = [(f"CLOCK {layer}", colour, trunk[layer]) for layer, colour in TRUNK_COLOURS.items()]
trunk_legend = [(name, colour) for name, colour, _ in trunk_overlays] + faded_legend
picture(os.path.join(image_dir, "trunk.png"), FADED, FADED_MACRO, trunk_overlays, trunk_legend)
