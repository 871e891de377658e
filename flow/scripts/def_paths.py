#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_paths.py: split routed DEF paths at explicit extensions
# ----------------------------------------------------------------------
"""Rewrite the NETS section of a routed DEF for streaming.

The database keeps every wire segment as its own rectangle, with a
half-width extension at both ends unless a point gives another value. The
router ends some wires with a short segment whose end point has an
extension of 0, right after a point that has none. KLayout's DEF reader
joins the points of one path into a single polyline and applies the
extensions only at its two ends, so the half-width extension that the
database keeps at the inner point is lost, and the GDS misses the last
few nanometres of the wire (run 11: 24 such stubs on M2). Each segment
that touches a point with an explicit extension is therefore written as a
path of its own, which both readers draw alike. The router's patches
(RECT after a point) are kept with their point.
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
PATCH = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)")
VIA = re.compile(r"VIA(\d)(\d)$")
PATH_START = re.compile(r"^(\s*)(\+ ROUTED|NEW)\s+(M\d+)\s+(.*?)\s*(;?)\s*$")


class DefError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = PATCH.match(text, position)
        if match:
            yield ("patch", match.group(0))
            position = match.end()
            continue
        match = POINT.match(text, position)
        if match:
            yield ("point", match.groups())
            position = match.end()
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[position:end]
        if not VIA.match(word):
            raise DefError(f"unknown item '{word}'")
        yield ("via", word)
        position = end


def other_layer(via, layer):
    lower, upper = (f"M{digit}" for digit in VIA.match(via).groups())
    if layer == lower:
        return upper
    if layer == upper:
        return lower
    raise DefError(f"{via} does not touch {layer}")


def point_text(x, y, extension=None):
    return f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"


def split_path(indent, prefix, layer, body, end):
    """Return the DEF lines of one path statement, split where needed."""
    runs = []
    current = [layer]
    layer_now = layer
    last = None
    subpath = 0
    pending_split_after = False
    for kind, value in tokens(body):
        if kind == "patch":
            # A patch is drawn relative to the point before it and stays
            # in that point's run.
            if last is None:
                raise DefError("a path starts with a patch")
            current.append(value)
            continue
        if kind == "via":
            current.append(value)
            layer_now = other_layer(value, layer_now)
            subpath = 1
            pending_split_after = False
            continue
        x, y, extension = value
        if x == "*" or y == "*":
            if last is None:
                raise DefError("a path starts with '*'")
        absolute = (last[0] if x == "*" else x, last[1] if y == "*" else y)
        if pending_split_after:
            runs.append(current)
            current = [layer_now, point_text(*last, last_extension)]
            subpath = 1
            pending_split_after = False
        if extension is not None and subpath >= 2:
            runs.append(current)
            current = [layer_now, point_text(*last)]
            subpath = 1
        current.append(point_text(x, y, extension) if len(current) > 1 and subpath else
                       point_text(*absolute, extension))
        subpath += 1
        if extension is not None and subpath >= 2:
            pending_split_after = True
        last = absolute
        last_extension = extension
    runs.append(current)

    lines = []
    for number, run in enumerate(runs):
        head = prefix if number == 0 else "NEW"
        tail = f" {end}" if end and number == len(runs) - 1 else ""
        lines.append(f"{indent}{head} {' '.join(run)}{tail}")
    return lines


def statements(reader):
    """Yield (line number, text, is_path) with wrapped path lines joined."""
    in_nets = False
    path = None
    for number, line in enumerate(reader, 1):
        stripped = line.strip()
        continuation = path is not None and stripped and not stripped.startswith(("NEW", "+", "-", "END"))
        if continuation:
            path = (path[0], path[1].rstrip("\n") + " " + stripped + "\n")
            continue
        if path is not None:
            yield path[0], path[1], True
            path = None
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped.startswith("END NETS"):
            in_nets = False
        if in_nets and PATH_START.match(line):
            path = (number, line)
        else:
            yield number, line, False
    if path is not None:
        yield path[0], path[1], True


def rewrite(source, target):
    split = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, text, is_path in statements(reader):
            if not is_path:
                writer.write(text)
                continue
            try:
                lines = split_path(*PATH_START.match(text).groups())
            except DefError as error:
                raise SystemExit(f"{source}:{number}: {error}")
            split += len(lines) - 1
            writer.write("\n".join(lines) + "\n")
    return split


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: def_paths.py IN.def OUT.def")
    count = rewrite(sys.argv[1], sys.argv[2])
    print(f"def_paths: {count} paths split at explicit extensions")
