#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py: testbench case files from the reference model
# ----------------------------------------------------------------------

import argparse
import math
import random
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import pkf_model as model

CASES_DIR      = Path(__file__).resolve().parent.parent / "tests" / "cases"
FRAME_LINES    = 52
CA_DEPTH       = 5
ATTEMPTS       = 40
PIXEL_MAX      = 65535

K_CLIP_DEFAULT = 0x30
SNR_DEFAULT    = 0x50


# ----------------------------------------------------------------------
# Random draws
# ----------------------------------------------------------------------

class Draw:
    # Only random() is used, because Python keeps its sequence for a given seed across versions.

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.source.random()

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def log_uniform(self, low, high):
        return math.exp(self.uniform(math.log(low), math.log(high)))

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.source.random()))
        return radius * math.cos(2.0 * math.pi * self.source.random())

    def pick(self, items):
        return items[self.integer(0, len(items) - 1)]


# ----------------------------------------------------------------------
# Ring maps
# ----------------------------------------------------------------------

def ring_image(centre_x, centre_y, width, first_ring=0, inner=None):
    """Rings of constant radial width around a beam centre given in pixel units."""
    radius = [[math.hypot(x - centre_x, y - centre_y) for x in range(model.TILE)]
              for y in range(model.TILE)]
    if inner is None:
        inner = math.floor(min(min(row) for row in radius))
    return [[first_ring + math.floor((value - inner) / width) for value in row] for row in radius]


def mask_image(columns=(), pixels=()):
    masked = [[0] * model.TILE for _ in range(model.TILE)]
    for column in columns:
        for y in range(model.TILE):
            masked[y][column] = 1
    for x, y in pixels:
        masked[y][x] = 1
    return masked


def reverse_boundaries(word):
    """The row word with its used boundaries stored in falling column order, which is allowed."""
    width = model.BOUNDARY_STRIDE
    fields = [(word >> (model.BOUNDARY_LSB + width * j)) & ((1 << width) - 1)
              for j in range(model.BOUNDARIES)]
    used = [boundary for boundary in fields if boundary & 0x3F]
    word &= ~(((1 << (width * model.BOUNDARIES)) - 1) << model.BOUNDARY_LSB)
    for j, boundary in enumerate(reversed(used)):
        word |= boundary << (model.BOUNDARY_LSB + width * j)
    return word


@dataclass
class RingMap:
    rings: list
    masked: list
    words: list = field(default_factory=list)
    oversize: tuple = ()
    reverse: bool = False

    def __post_init__(self):
        self.words = [model.encode_map_row(self.rings[y], self.masked[y]) for y in range(model.TILE)]
        if self.reverse:
            self.words = [reverse_boundaries(word) for word in self.words]
        rings, masked = model.decode_bank(self.words)
        assert rings == self.rings and masked == self.masked, "map does not round-trip"

        # A ring listed in oversize may pass 2,047 pixels, to reach the overflow flag
        allowed = {f"ring {ring}: " for ring in self.oversize}
        problems = [problem for problem in model.map_problems(self.words)
                    if not any(problem.startswith(prefix) and "unmasked pixels" in problem
                               for prefix in allowed)]
        assert not problems, "invalid map: " + "; ".join(problems)

    def ring_set(self):
        return sorted({ring for row in self.rings for ring in row})


def geometric_map(centre_x, centre_y, width, first_ring=0, columns=(), pixels=(), inner=None,
                  reverse=False):
    return RingMap(ring_image(centre_x, centre_y, width, first_ring, inner),
                   mask_image(columns, pixels), reverse=reverse)


def ring_levels(draw, ring_map, low=5, high=60):
    return {ring: draw.uniform(low, high) for ring in ring_map.ring_set()}


# ----------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------

@dataclass
class Spot:
    footprint: list
    amplitude: float


def rectangle(x0, y0, width, height):
    cells = [(x0 + dx, y0 + dy) for dy in range(height) for dx in range(width)]
    if width >= 4 and height >= 4:
        corners = {(x0, y0), (x0 + width - 1, y0), (x0, y0 + height - 1),
                   (x0 + width - 1, y0 + height - 1)}
        cells = [cell for cell in cells if cell not in corners]
    return cells


def picture(x0, y0, rows):
    return [(x0 + dx, y0 + dy) for dy, text in enumerate(rows) for dx, mark in enumerate(text)
            if mark == "#"]


def signal_floor(level):
    # Lowest signal given to a spot pixel, so the whole footprint clears the threshold.
    return 12.0 * math.sqrt(level) + 25.0


def render(draw, ring_map, levels, spots):
    signal = [[0.0] * model.TILE for _ in range(model.TILE)]
    for spot in spots:
        centre_x = sum(x for x, _ in spot.footprint) / len(spot.footprint)
        centre_y = sum(y for _, y in spot.footprint) / len(spot.footprint)
        spread_x = max((max(x for x, _ in spot.footprint) - min(x for x, _ in spot.footprint) + 1) / 3.0, 0.4)
        spread_y = max((max(y for _, y in spot.footprint) - min(y for _, y in spot.footprint) + 1) / 3.0, 0.4)
        for x, y in spot.footprint:
            shape = math.exp(-0.5 * (((x - centre_x) / spread_x) ** 2 + ((y - centre_y) / spread_y) ** 2))
            floor = signal_floor(levels[ring_map.rings[y][x]])
            signal[y][x] += max(spot.amplitude * shape, floor)

    pixels = []
    for y in range(model.TILE):
        row = []
        for x in range(model.TILE):
            mean = levels[ring_map.rings[y][x]] + signal[y][x]
            value = math.floor(mean + math.sqrt(mean) * draw.gauss() + 0.5)
            row.append(min(max(value, 0), PIXEL_MAX))
        pixels.append(row)
    return pixels


def blocked_cells(footprint, gap):
    return {(x + dx, y + dy) for x, y in footprint
            for dy in range(-gap, gap + 1) for dx in range(-gap, gap + 1)}


def place_spots(draw, ring_map, count, sizes, taken, amplitudes=(100, 20000), gap=2,
                edge=0, corner=0, near_columns=()):
    """Random spots clear of masked pixels and of each other, the first ones at corners and edges."""
    spots = []
    for index in range(count):
        for _ in range(2000):
            width = draw.pick(sizes)
            height = draw.pick(sizes)
            x0 = draw.integer(0, model.TILE - width)
            y0 = draw.integer(0, model.TILE - height)
            if index < corner:
                x0 = draw.pick([0, model.TILE - width])
                y0 = draw.pick([0, model.TILE - height])
            elif index < corner + edge:
                if draw.integer(0, 1):
                    x0 = draw.pick([0, model.TILE - width])
                else:
                    y0 = draw.pick([0, model.TILE - height])
            elif index < corner + edge + len(near_columns):
                column = near_columns[index - corner - edge]
                x0 = draw.pick([column - width - draw.integer(0, 1), column + 1 + draw.integer(0, 1)])
                if not 0 <= x0 <= model.TILE - width:
                    continue
            footprint = rectangle(x0, y0, width, height)
            if any(ring_map.masked[y][x] or (x, y) in taken for x, y in footprint):
                continue
            break
        else:
            raise RuntimeError("no room for another spot")
        amplitude = draw.log_uniform(*amplitudes)
        spots.append(Spot(footprint, amplitude))
        taken |= blocked_cells(footprint, gap)
    return spots


def fixed_spots(draw, footprints, amplitudes=(150, 20000)):
    return [Spot(footprint, draw.log_uniform(*amplitudes)) for footprint in footprints]


# ----------------------------------------------------------------------
# Frame checks
# ----------------------------------------------------------------------

def spot_problems(result, spots):
    problems = []
    claimed = set()
    for number, spot in enumerate(spots):
        cells = set(spot.footprint)
        hits = [peak for peak in result.peaks if (peak.x, peak.y) in cells]
        if len(hits) != 1:
            problems.append(f"spot {number} at {spot.footprint[0]} gives {len(hits)} peaks")
        claimed |= {(peak.x, peak.y) for peak in hits}
    extras = [peak for peak in result.peaks if (peak.x, peak.y) not in claimed]
    if extras:
        problems.append(f"{len(extras)} peaks outside the spots")
    return problems


def shape_problems(result, spots):
    wanted = {cell for spot in spots for cell in spot.footprint}
    active = {(x, y) for y in range(model.TILE) for x in range(model.TILE) if result.active[y][x]}
    if active != wanted:
        return [f"active image differs from the shapes in {len(active ^ wanted)} pixels"]
    return []


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

@dataclass
class Case:
    name: str
    maps: dict
    k_clip: int = K_CLIP_DEFAULT
    snr: int = SNR_DEFAULT
    min_patch: int = 1
    bank: int = 0
    frames: list = field(default_factory=list)
    banks: list = field(default_factory=list)
    spots: list = field(default_factory=list)
    retries: int = 0
    bank_file: bool = False

    def map_banks(self):
        blank = [0] * model.TILE
        return [self.maps[bank].words if bank in self.maps else blank for bank in range(model.BANKS)]

    def frame_bank(self, index):
        return self.banks[index] if self.banks else self.bank

    def run(self, min_patch=None):
        return model.process_frames(self.frames, self.map_banks(), self.k_clip, self.snr,
                                    self.min_patch if min_patch is None else min_patch,
                                    [self.frame_bank(index) for index in range(len(self.frames))],
                                    CA_DEPTH)

    def add_frame(self, seed, bank, build, check=spot_problems):
        """Draws a frame until the model finds exactly the spots that were put in."""
        ring_map = self.maps[bank]
        for attempt in range(ATTEMPTS):
            draw = Draw(seed * 1000 + attempt)
            spots, levels = build(draw, ring_map)
            pixels = render(draw, ring_map, levels, spots)
            result = model.process_frame(pixels, ring_map.words, self.k_clip, self.snr,
                                         self.min_patch, len(self.frames), bank, CA_DEPTH)
            problems = check(result, spots)
            if not problems:
                break
            self.retries += 1
        else:
            raise RuntimeError(f"{self.name}: frame {len(self.frames)} not settled: " + "; ".join(problems))
        self.frames.append(pixels)
        self.spots.append(spots)
        if self.bank_file:
            self.banks.append(bank)


CA_SHAPES = [
    [
        (0, 0, ["#"]),
        (5, 1, ["#"]),
        (9, 1, ["##", "##"]),
        (14, 1, ["###", "###", "###"]),
        (20, 1, ["####"] * 4),
        (27, 1, ["#####"] * 5),
        (35, 1, ["######"] * 6),
        (44, 1, ["#######"] * 7),
        (56, 1, ["##", "##", "##"]),
        (60, 1, ["###", "###"]),
        (0, 12, ["#####"]),
        (7, 11, ["#", "#", "#", "#", "#", "#"]),
        (10, 11, ["#..", "#..", "###"]),
        (16, 11, ["#...", ".#..", "..#.", "...#"]),
        (23, 11, ["##..", "##..", "..##", "..##"]),
        (30, 11, ["#####", "#####", "###.."]),
        (62, 30, ["##", "##"]),
        (20, 61, ["###", "###", "###"]),
        (0, 58, ["##", "##", "##", "##", "##", "##"]),
        (63, 63, ["#"]),
        (0, 40, ["##", "##"]),
        (61, 50, ["###", "###", "###"]),
        (30, 62, ["##", "##"]),
    ],
    [
        (63, 0, ["#"]),
        (0, 63, ["#"]),
        (2, 2, [".#.", "###", ".#."]),
        (8, 2, ["###", "#.#", "###"]),
        (14, 2, ["#####", "#...#", "#...#", "#...#", "#####"]),
        (22, 2, ["#.#", ".#.", "#.#"]),
        (28, 2, ["..#", ".#.", "#.."]),
        (34, 2, ["###", ".#.", ".#."]),
        (40, 2, ["#.#", "#.#", "###"]),
        (46, 2, ["######", "######"]),
        (58, 2, ["###", "...", "###"]),
        (2, 12, ["##.", "###", ".##"]),
        (8, 12, ["####", "####", "####", "####", "####", "####"]),
        (15, 12, ["#####", "####.", "###..", "##...", "#...."]),
        (23, 12, ["###", "###", "###", "...", "...", "###", "###"]),
        (33, 30, ["##..", "##..", "..##", "..##", "##..", "##.."]),
        (45, 40, ["###"] * 3),
        (47, 44, ["##", "##"]),
        (56, 60, ["##", "##", "##", "##"]),
        (40, 63, ["###"]),
    ],
    [
        (2, 2, ["###.###", "###.###", "###.###"]),
        (12, 2, ["#.#"]),
        (18, 2, ["##", "##", "..", "##", "##"]),
        (24, 2, ["#.", ".#"]),
        (30, 2, ["#"] * 8),
        (34, 2, ["########"]),
        (45, 2, ["##", "##", "..", "..", "##", "##"]),
        (50, 2, ["#.....#"]),
        (2, 14, ["#..", "...", "..#"]),
        (8, 14, ["##...", "##...", ".....", "...##", "...##"]),
        (16, 14, ["###.#", "###..", "###.."]),
        (24, 14, ["##.##", "##.##"]),
        (32, 14, ["####", "#..#", "#..#", "####"]),
        (40, 14, ["#####", "..#..", "..#.."]),
        (48, 14, ["#..#", "#..#", "####"]),
    ],
]


def ca_shapes_case():
    case = Case("ca_shapes", {0: geometric_map(-20.3, -35.7, 10)})

    def build(layout):
        def frame(draw, ring_map):
            levels = ring_levels(draw, ring_map)
            spots = [Spot(picture(x0, y0, rows), 0.0) for x0, y0, rows in layout]
            for spot in spots:
                spot.amplitude = draw.uniform(1100, 4000)
            return spots, levels
        return frame

    for index, layout in enumerate(CA_SHAPES):
        case.add_frame(100 + index, 0, build(layout), check=shape_problems)
    return case


def rings_clip_case():
    ring_map = geometric_map(-30.5, 85.2, 9, first_ring=3, columns=(12, 45),
                             pixels=((3, 7), (27, 33), (50, 60), (61, 2), (38, 19)))
    case = Case("rings_clip", {2: ring_map}, k_clip=0x24, snr=0x48, bank=2)

    def frame(draw, ring_map):
        levels = ring_levels(draw, ring_map)
        taken = set()
        hot = place_spots(draw, ring_map, 4, [1], taken, amplitudes=(1100, 9000))
        tails = place_spots(draw, ring_map, 4, [1], taken, amplitudes=(1, 2))
        for spot in tails:
            x, y = spot.footprint[0]
            level = levels[ring_map.rings[y][x]]
            spot.amplitude = min(draw.uniform(14.0, 30.0) * math.sqrt(level), 900.0 - level)
        peaks = place_spots(draw, ring_map, 4, [2, 3, 4], taken)
        return hot + tails + peaks, levels

    for index in range(3):
        case.add_frame(200 + index, 2, frame)
    return case


def dense24_case():
    ring_map = geometric_map(70.4, -25.8, 8, columns=(30,),
                             pixels=((5, 5), (6, 40), (44, 22), (58, 51), (17, 60)))
    case = Case("dense24", {1: ring_map}, bank=1)
    scales = [1.0, 0.45, 1.6, 0.8, 1.3, 0.55]

    def build(scale):
        def frame(draw, ring_map):
            levels = {ring: min(max(level * scale, 5.0), 60.0)
                      for ring, level in ring_levels(draw, ring_map, 10, 38).items()}
            spots = place_spots(draw, ring_map, 24, [1, 1, 2, 2, 3, 3, 4, 4, 4], set(),
                                gap=2, edge=5, corner=1, near_columns=(30, 30, 30, 30))
            return spots, levels
        return frame

    for index, scale in enumerate(scales):
        case.add_frame(300 + index, 1, build(scale))
    return case


def many_peaks_case():
    ring_map = geometric_map(-15.5, 40.2, 12, first_ring=1, columns=(9,), pixels=((33, 33), (40, 8)))
    case = Case("many_peaks", {3: ring_map}, snr=0x40, bank=3)

    def frame(draw, ring_map):
        levels = ring_levels(draw, ring_map)
        spots = place_spots(draw, ring_map, 40, [1, 1, 2, 2, 3], set(), gap=2, corner=4, edge=8)
        return spots, levels

    for index in range(3):
        case.add_frame(400 + index, 3, frame)
    return case


def rows_edge_layouts():
    last = model.TILE - 1
    units = range(12)
    return [
        [rectangle(5 * k, 59, 2, 2) for k in units]
        + [rectangle(5 * k + 2, last, 2, 1) for k in units],
        [rectangle(5 * k, 0, 2, 1) for k in units]
        + [rectangle(5 * k + 3, 2, 2, 2) for k in units],
        [rectangle(5 * k, last, 1, 1) for k in units]
        + [rectangle(5 * k + 2, last - 1, 2, 2) for k in units],
        [rectangle(5 * k, 0, 1, 1) for k in units]
        + [rectangle(5 * k + 2, 0, 2, 1) for k in units],
    ]


def rows_edge_case():
    case = Case("rows_edge", {0: geometric_map(80.3, 90.1, 10)})

    def build(footprints):
        def frame(draw, ring_map):
            return fixed_spots(draw, footprints), ring_levels(draw, ring_map)
        return frame

    for index, footprints in enumerate(rows_edge_layouts()):
        case.add_frame(500 + index, 0, build(footprints))
    return case


def workload_case():
    ring_map = geometric_map(-40.2, -10.6, 8, first_ring=1, columns=(50,),
                             pixels=((8, 14), (22, 47), (35, 3), (59, 38)))
    case = Case("workload", {0: ring_map})

    def frame(draw, ring_map):
        scale = draw.uniform(0.7, 1.3)
        levels = {ring: min(max(level * scale, 5.0), 60.0)
                  for ring, level in ring_levels(draw, ring_map).items()}
        count = draw.integer(10, 24)
        spots = place_spots(draw, ring_map, count, [1, 2, 2, 3, 3, 4, 4, 4], set(), gap=2)
        return spots, levels

    for index in range(16):
        case.add_frame(600 + index, 0, frame)
    return case


def map_switch_case():
    maps = {
        0: geometric_map(-25.3, 30.7, 8, columns=(20,), pixels=((44, 9), (51, 52))),
        1: geometric_map(90.6, 70.2, 11, first_ring=4, columns=(41, 42), pixels=((7, 30),)),
    }
    case = Case("map_switch", maps, bank=0, bank_file=True)

    def frame(draw, ring_map):
        levels = ring_levels(draw, ring_map)
        spots = place_spots(draw, ring_map, draw.integer(8, 16), [1, 2, 3, 4], set(), gap=2)
        return spots, levels

    for index in range(8):
        case.add_frame(700 + index, index % 2, frame)
    return case


def touch_ring_case():
    # Beam centre 7.95 rows above row 20, so row 20 meets ring 0 in column 17 only and row 5
    # in columns 14 to 20
    # The boundaries are stored in falling column order, so a rise comes before a fall
    ring_map = geometric_map(17.0, 12.05, 8, inner=0, pixels=((40, 40),), reverse=True)
    case = Case("touch_ring", {1: ring_map}, bank=1)

    def build(fixed):
        def frame(draw, ring_map):
            levels = ring_levels(draw, ring_map)
            taken = set()
            spots = fixed_spots(draw, fixed)
            for spot in spots:
                taken |= blocked_cells(spot.footprint, 2)
            spots += place_spots(draw, ring_map, 8, [1, 2, 3], taken, gap=2)
            return spots, levels
        return frame

    touching = [
        [rectangle(17, 20, 1, 1), rectangle(16, 5, 2, 1), rectangle(31, 20, 1, 1)],
        [rectangle(16, 19, 3, 3), rectangle(29, 11, 2, 2)],
    ]
    for index, fixed in enumerate(touching):
        case.add_frame(800 + index, 1, build(fixed))
    return case


# Rings in row bands: ring 0 holds more than 2,047 pixels and overflows, and ring 1 has noise
# over the whole range below 1,024, so its high clip limit is capped. Rings 2 and 3 have narrow
# noise just below 1,024, which puts their thresholds above 1,023 and makes them follow small
# errors in the sums. Ring 3 is a block of 36 pixels in rows 50 to 52, where the low bits of its
# sums count.
LIMITS_BANDS    = ((0, 34, 0), (34, 48, 1), (48, 64, 2))
LIMITS_BLOCK    = (50, 53, 20, 32, 3)
LIMITS_LEVELS   = {0: (30.0, 5.5), 2: (920.0, 8.0), 3: (1000.0, 2.0)}
LIMITS_SPOTS    = {
    0: [rectangle(20, 10, 2, 2), rectangle(45, 25, 1, 1)],
    1: [rectangle(6, 37, 2, 2), rectangle(30, 44, 1, 1), rectangle(55, 39, 2, 1)],
    2: [rectangle(4, 52, 2, 2), rectangle(25, 58, 3, 3), rectangle(50, 62, 2, 2), rectangle(62, 49, 2, 2)],
}
LIMITS_PROBES   = [(17, 40), (42, 36), (60, 45), (22, 50), (28, 50), (12, 56), (40, 53), (33, 61)]
LIMITS_OFFSETS  = [(0, 1, 0, 1, 0, 1, 0, 1), (1, 0, 1, 0, 1, 0, 1, 0), (1, 1, 0, 0, 1, 0, 0, 1),
                   (0, 0, 1, 1, 0, 1, 1, 0), (1, 0, 0, 0, 1, 1, 0, 1), (0, 1, 1, 1, 0, 0, 1, 0)]


def ring_limits_frame(draw, ring_map, probe_offsets):
    rings = ring_map.rings
    pixels = [[0] * model.TILE for _ in range(model.TILE)]
    for y in range(model.TILE):
        for x in range(model.TILE):
            ring = rings[y][x]
            if ring == 1:
                pixels[y][x] = draw.integer(0, model.SIGNAL_LEVEL)
            else:
                level, spread = LIMITS_LEVELS[ring]
                value = math.floor(level + spread * draw.gauss() + 0.5)
                pixels[y][x] = min(max(value, 0), model.SIGNAL_LEVEL)
    for ring, footprints in LIMITS_SPOTS.items():
        for footprint in footprints:
            amplitude = draw.log_uniform(9000, 40000) if ring == 1 else draw.log_uniform(1500, 20000)
            for x, y in footprint:
                pixels[y][x] = min(math.floor(amplitude), PIXEL_MAX)

    # Pixels exactly at and just above the thresholds of rings 1 to 3. They lie above 1,023, so
    # the sums and the thresholds do not depend on their values.
    for x, y in LIMITS_PROBES:
        pixels[y][x] = PIXEL_MAX
    thresholds = model.process_frame(pixels, ring_map.words, 0xFF, 0xFF, 1, 0, 0, CA_DEPTH).thresholds
    for (x, y), offset in zip(LIMITS_PROBES, probe_offsets):
        assert thresholds[rings[y][x]] > model.SIGNAL_LEVEL
        pixels[y][x] = thresholds[rings[y][x]] + offset
    return pixels, thresholds


def ring_limits_case():
    band = [ring for first, last, ring in LIMITS_BANDS for _ in range(first, last)]
    rings = [[band[y]] * model.TILE for y in range(model.TILE)]
    first_row, last_row, first_column, last_column, block = LIMITS_BLOCK
    for row in range(first_row, last_row):
        rings[row][first_column:last_column] = [block] * (last_column - first_column)
    ring_map = RingMap(rings, mask_image(pixels=((9, 3), (33, 40), (41, 55))), oversize=(0,))
    case = Case("ring_limits", {0: ring_map}, k_clip=0xFF, snr=0xFF, bank=0)

    for index, offsets in enumerate(LIMITS_OFFSETS):
        draw = Draw(900 + index)
        pixels, thresholds = ring_limits_frame(draw, ring_map, offsets)
        result = model.process_frame(pixels, ring_map.words, case.k_clip, case.snr, case.min_patch,
                                     index, 0, CA_DEPTH)
        assert result.thresholds == thresholds
        assert result.ingest[0].overflow and result.limits[0] == model.EMPTY_LIMITS
        assert result.limits[1][1] == model.SIGNAL_LEVEL

        # Every spot of rings 1 and 2 and each probe above its threshold gives one peak, and the
        # overflowing ring gives none.
        wanted = [spot for ring in (1, 2) for spot in LIMITS_SPOTS[ring]]
        wanted += [[probe] for probe, offset in zip(LIMITS_PROBES, offsets) if offset > 0]
        problems = spot_problems(result, [Spot(footprint, 0.0) for footprint in wanted])
        assert not problems, f"ring_limits frame {index}: " + "; ".join(problems)
        case.frames.append(pixels)
        case.spots.append(wanted)
    return case


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def beat_words(pixels):
    for beat in range(model.BEATS):
        row = pixels[beat // model.BEATS_PER_ROW]
        first = model.BEAT_PIXELS * (beat % model.BEATS_PER_ROW)
        word = 0
        for lane in range(model.BEAT_PIXELS):
            word |= row[first + lane] << (16 * lane)
        yield word


def expect_lines(result):
    lines = []
    for beat0, beat1 in result.records:
        lines += [beat0, beat1]
    lines += [0] * (2 * model.KEPT_PEAKS - len(lines))
    lines += list(result.summary)
    lines += [result.kept, result.found]
    assert len(lines) == FRAME_LINES
    return [f"{value:016x}" for value in lines]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, name, min_patch, directory):
    results = case.run(min_patch)
    params = [len(case.frames), case.k_clip, case.snr, min_patch, case.bank, CA_DEPTH, 0, 0]
    write_lines(directory / f"{name}.params.hex", [f"{value:08x}" for value in params])
    write_lines(directory / f"{name}.pixels.hex",
                [f"{word:064x}" for pixels in case.frames for word in beat_words(pixels)])
    write_lines(directory / f"{name}.map.hex",
                [f"{word:032x}" for words in case.map_banks() for word in words])
    write_lines(directory / f"{name}.expect.hex",
                [line for result in results for line in expect_lines(result)])
    if case.bank_file:
        write_lines(directory / f"{name}.banks.hex", [f"{bank:x}" for bank in case.banks])
    return results


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_case(name, directory):
    """Recomputes a case from its input files and compares its expect file."""
    params = read_hex(directory / f"{name}.params.hex")
    frames, k_clip, snr, min_patch, bank, depth = params[:6]
    beats = read_hex(directory / f"{name}.pixels.hex")
    words = read_hex(directory / f"{name}.map.hex")
    banks_path = directory / f"{name}.banks.hex"
    banks = read_hex(banks_path) if banks_path.exists() else [bank] * frames
    expected = (directory / f"{name}.expect.hex").read_text().split()

    problems = []
    if len(beats) != frames * model.BEATS or len(expected) != frames * FRAME_LINES:
        return [f"{name}: file lengths do not match {frames} frames"]
    map_banks = [words[model.TILE * index:model.TILE * (index + 1)] for index in range(model.BANKS)]
    images = []
    for index in range(frames):
        pixels = [[0] * model.TILE for _ in range(model.TILE)]
        for beat in range(model.BEATS):
            word = beats[index * model.BEATS + beat]
            for lane in range(model.BEAT_PIXELS):
                column = model.BEAT_PIXELS * (beat % model.BEATS_PER_ROW) + lane
                pixels[beat // model.BEATS_PER_ROW][column] = (word >> (16 * lane)) & 0xFFFF
        images.append(pixels)

    results = model.process_frames(images, map_banks, k_clip, snr, min_patch, banks, depth)
    for index, result in enumerate(results):
        lines = expect_lines(result)
        for offset, line in enumerate(lines):
            if expected[index * FRAME_LINES + offset] != line:
                problems.append(f"{name}: frame {index} line {offset} expected {line}, "
                                f"file has {expected[index * FRAME_LINES + offset]}")
    return problems


README = """\
Testbench cases
===============

The files in this folder are generated by ``model/gen_cases.py`` from the reference model
``model/pkf_model.py`` with fixed seeds. They are not edited by hand. After a change of the model
or of a case they are written again with::

    python3 model/gen_cases.py

and ``python3 model/gen_cases.py --check`` recomputes every expectation from the input files.

Every case NAME has the files listed below. Each line holds one hexadecimal word, so the files are
read with ``$readmemh``.

=====================  ==================  =====================================================
File                   Lines               Content
=====================  ==================  =====================================================
``NAME.params.hex``    8 x 8 digits        frames, K_CLIP, SNR, MIN_PATCH, map bank, CA depth, 0, 0
``NAME.pixels.hex``    256 per frame       ``pix_data`` of beat b of frame f on line 256f + b
``NAME.map.hex``       256 x 32 digits     map word of bank k and row r on line 64k + r
``NAME.expect.hex``    52 per frame        records, summary, kept count and FOUND of each frame
``NAME.banks.hex``     1 per frame         map bank of each frame (``map_switch`` only)
=====================  ==================  =====================================================

In ``NAME.expect.hex`` frame f starts on line 52f. Lines 0 to 47 hold up to 24 peak records of two
beats each, with unused lines 0. Lines 48 and 49 hold the frame summary, with the timestamp field
0 because the testbench compares it separately. Line 50 holds the number of records and line 51
holds FOUND. Frames are numbered from 0 in every case, and the expectations assume a depth of 5
CA stages, no discarded frame and an output stream that is always ready.

The cases are listed in the following table.

=================  =============================================================================
Case               Content
=================  =============================================================================
``ca_shapes``      CA reference shapes at MIN_PATCH 1, three frames
``ca_shapes_m2``   the same pixels at MIN_PATCH 2
``ca_shapes_m3``   the same pixels at MIN_PATCH 3
``rings_clip``     noisy rings with clipped tails, outliers above 1023 and masked columns
``dense24``        24 peaks a frame near masked pixels and tile edges, changing background
``many_peaks``     40 peaks a frame including tile corners and edges
``rows_edge``      24 peaks in the last rows, then the first rows, then one row twice
``workload``       16 frames of 10 to 24 peaks for throughput, latency and power
``map_switch``     two maps in banks 0 and 1 used by alternate frames
``touch_ring``     rows meeting a ring in under 8 pixels, boundaries in falling column order
``ring_limits``    an overflowing ring, capped clip limits and pixels at three thresholds
=================  =============================================================================
"""


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

BUILDERS = [ca_shapes_case, rings_clip_case, dense24_case, many_peaks_case, rows_edge_case,
            workload_case, map_switch_case, touch_ring_case, ring_limits_case]

CASE_NAMES = ["ca_shapes", "ca_shapes_m2", "ca_shapes_m3", "rings_clip", "dense24", "many_peaks",
              "rows_edge", "workload", "map_switch", "touch_ring", "ring_limits"]


def clipped_pixels(result):
    return sum(result.ingest[ring].count - result.clip[ring].count
               for ring in range(model.RINGS) if not result.ingest[ring].empty)


def cut_windows(result):
    return sum(1 for beat0, beat1 in result.records
               if model.unpack_record(beat0, beat1)["pixels"] < 25)


def report(case, name, results):
    spots = sum(len(spots) for spots in case.spots)
    bright = sum(value > model.SIGNAL_LEVEL for pixels in case.frames for row in pixels for value in row)
    found = sum(result.found for result in results)
    kept = sum(result.kept for result in results)
    counts = "/".join(str(result.found) for result in results)
    print(f"{name:13s} frames {len(results):2d}  spots {spots:3d}  found {found:3d}  kept {kept:3d}"
          f"  clipped {sum(clipped_pixels(result) for result in results):5d}"
          f"  cut windows {sum(cut_windows(result) for result in results):3d}"
          f"  above 1023 {bright:4d}"
          f"  retries {case.retries:2d}  per frame {counts}")


def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench case files.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="check the files instead of writing")
    arguments = parser.parse_args()

    if arguments.check:
        problems = [problem for name in CASE_NAMES for problem in check_case(name, arguments.out)]
        for problem in problems[:20]:
            print(problem)
        print(f"{len(CASE_NAMES)} cases checked, {len(problems)} mismatches")
        return 1 if problems else 0

    start = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for builder in BUILDERS:
        case = builder()
        variants = [(case.name, case.min_patch)]
        if case.name == "ca_shapes":
            variants += [("ca_shapes_m2", 2), ("ca_shapes_m3", 3)]
        for name, min_patch in variants:
            report(case, name, write_case(case, name, min_patch, arguments.out))
    (arguments.out / "README.rst").write_text(README)
    print(f"generated {len(CASE_NAMES)} cases in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
