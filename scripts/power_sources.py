#!/usr/bin/env python3
"""Writes the IR-drop feed points of both levels from the routed top and pipe layouts."""

import argparse
import re
import sys

# The chip feeds each rail of the top at M9 points on a 50 um grid, VDD and VSS grids
# offset by half a pitch in x and y. The bump reaches the nearest M9 strap of its rail.
BUMP_PITCH = 50.0
BUMP_OFFSET = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
RAILS = ("VDD", "VSS")

STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)


class DefError(Exception):
    pass


def read_def(path):
    """Die, placed components and the supply stripes of a DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        raise DefError(f"{path}: no UNITS, DIEAREA or SPECIALNETS section")
    scale = float(units.group(1))
    stripes = {rail: [] for rail in RAILS}
    rail = None
    for line in special.group(1).splitlines():
        start = re.match(r"^\s*- (\S+) ", line)
        if start:
            rail = start.group(1)
        match = STRIPE.search(line)
        if not match or rail not in stripes:
            continue
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        stripes[rail].append((layer, int(width) / scale, x1 / scale, y1 / scale, x2 / scale, y2 / scale))
    components = {}
    for match in COMPONENT.finditer(text):
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)
    return {
        "die": [int(value) / scale for value in die.groups()],
        "stripes": stripes,
        "components": components,
    }


def vertical(stripes, layer):
    """x, bottom and top of each vertical stripe on a layer."""
    found = []
    for name, width, x1, y1, x2, y2 in stripes:
        if name == layer and x1 == x2 and y1 != y2:
            found.append((x1, min(y1, y2), max(y1, y2)))
    return sorted(found)


def horizontal(stripes, layer):
    """y, left and right of each horizontal stripe on a layer."""
    found = []
    for name, width, x1, y1, x2, y2 in stripes:
        if name == layer and y1 == y2 and x1 != x2:
            found.append((y1, min(x1, x2), max(x1, x2)))
    return sorted(found)


def top_points(top):
    """One point a bump, on the M9 strap of its rail nearest to the bump."""
    x_low, y_low, x_high, y_high = top["die"]
    points = {}
    for rail in RAILS:
        straps = vertical(top["stripes"][rail], "M9")
        if not straps:
            raise DefError(f"top: no M9 straps on {rail}")
        points[rail] = []
        x_offset, y_offset = BUMP_OFFSET[rail]
        y = y_low + y_offset
        while y < y_high:
            x = x_low + x_offset
            while x < x_high:
                strap = min(straps, key=lambda item: abs(item[0] - x))
                if not strap[1] <= y <= strap[2]:
                    raise DefError(f"top: bump at {x}, {y} lies beyond its strap's ends")
                points[rail].append(("M9", strap[0], y))
                x += BUMP_PITCH
            y += BUMP_PITCH
    return points


def pipe_points(top, pipe, instance):
    """The crossings of the top's M7 straps over the pipe's M6 pins, in the pipe's coordinates."""
    if instance not in top["components"]:
        raise DefError(f"top: no component {instance}")
    master, origin_x, origin_y, orientation = top["components"][instance]
    pipe_x_low, pipe_y_low, pipe_x_high, pipe_y_high = pipe["die"]
    width = pipe_x_high - pipe_x_low
    points = {}
    for rail in RAILS:
        straps = vertical(top["stripes"][rail], "M7")
        pins = horizontal(pipe["stripes"][rail], "M6")
        if not straps or not pins:
            raise DefError(f"no M7 straps at the top or no M6 pins in the pipe on {rail}")
        points[rail] = []
        for x, bottom, top_end in straps:
            local_x = x - origin_x
            if orientation == "FN":
                local_x = width - local_x
            elif orientation != "N":
                raise DefError(f"top: {instance} stands {orientation}, expected N or FN")
            if not pipe_x_low < local_x < pipe_x_high:
                continue
            for y, left, right in pins:
                if left <= local_x <= right and bottom <= y + origin_y <= top_end:
                    points[rail].append(("M6", round(local_x, 3), y))
        if not points[rail]:
            raise DefError(f"no M7 strap of {rail} crosses {instance}")
    return points


def same_points(these, those, tolerance=0.01):
    """Equal point lists but for the manufacturing grid's rounding of mirrored straps."""
    for rail in RAILS:
        if len(these[rail]) != len(those[rail]):
            return False
        for (layer, x, y), (other_layer, other_x, other_y) in zip(sorted(these[rail]), sorted(those[rail])):
            if layer != other_layer or abs(x - other_x) > tolerance or abs(y - other_y) > tolerance:
                return False
    return True


def write_points(path, points, heading):
    with open(path, "w") as out:
        out.write(f"# {heading}\n")
        out.write("# Generated by scripts/power_sources.py from the routed layouts; rebuild with make power-sources\n")
        out.write("[power]\n")
        for rail in RAILS:
            rows = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[rail])
            out.write(f"sources.{rail} = [\n  {rows},\n]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--pipe-out", required=True)
    args = parser.parse_args()
    try:
        top = read_def(args.top_def)
        pipe = read_def(args.pipe_def)
        pipes = [name for name, item in top["components"].items() if item[0] == "mfc_pipe"]
        if len(pipes) != 4:
            raise DefError(f"top: {len(pipes)} pipes placed, expected 4")
        copies = {name: pipe_points(top, pipe, name) for name in sorted(pipes)}
        first = copies[sorted(pipes)[0]]
        for name, points in copies.items():
            if not same_points(points, first):
                raise DefError(f"{name} is fed at other points than {sorted(pipes)[0]}")
        top_feed = top_points(top)
    except DefError as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1
    write_points(args.pipe_out, first, "Feed points of the pipe: where the top's M7 straps cross its M6 pins, alike in all four copies")
    write_points(args.top_out, top_feed, "Feed points of the top: the chip's M9 bumps, each rail on a 50 um grid")
    for rail in RAILS:
        print(f"power_sources: {rail} pipe {len(first[rail])} points, top {len(top_feed[rail])} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
