#!/usr/bin/env python3
"""Writes the pin order page from the routed layouts, or compares a page with them."""

import argparse
import difflib
import re
import sys
import textwrap
from dataclasses import dataclass

COMMAND = "make pin_order"
EDGES = ["north", "east", "south", "west"]

# DEF orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str
    layer: str
    edge: str
    centre: int
    order: int = 0


@dataclass
class Layout:
    name: str
    dbu: int
    die: tuple
    pins: list
    supply_layers: dict


def pin_statements(path):
    """Header lines and the statements of the PINS section, which ends the reading."""
    header = []
    statements = []
    statement = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if statement is None:
                if words[:1] == ["PINS"]:
                    statement = ""
                    count = int(words[1])
                else:
                    header.append(line)
                continue
            if words[:2] == ["END", "PINS"]:
                if statement.strip():
                    raise InputError(f"{path}: unended pin before END PINS")
                if len(statements) != count:
                    raise InputError(f"{path} names {count} pins and holds {len(statements)}")
                return header, statements
            if line.lstrip().startswith("- ") and statement.strip():
                raise InputError(f"{path}: unended pin before {line.split()[1]}")
            statement += " " + line.strip()
            if line.rstrip().endswith(";"):
                statements.append(statement)
                statement = ""
    raise InputError(f"{path} has no complete PINS section")


def read_layout(name, path):
    header, statements = pin_statements(path)
    text = "".join(header)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path} lacks its units or a rectangular die area")
    die = tuple(int(value) for value in die.groups())
    pins = []
    supply_layers = {}
    for statement in statements:
        match = re.match(r"^\s*- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unparsed pin: {statement[:80]}")
        pin_name = match.group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            supply_layers.setdefault(pin_name, set()).update(shape[0] for shape in shapes)
            continue
        if len(shapes) != 1 or len(places) != 1:
            raise InputError(f"{path}: pin {pin_name} has {len(shapes)} shapes and {len(places)} places, not one of each")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer, *offsets = shapes[0]
        x, y, orientation = places[0]
        box = placed_box(pin_name, [int(value) for value in offsets], int(x), int(y), orientation)
        edge, centre = edge_of(pin_name, box, die)
        pins.append(Pin(pin_name, direction.group(1).lower() if direction else "", layer, edge, centre))
    if not pins:
        raise InputError(f"{path} has no signal pins")
    return Layout(name, int(units.group(1)), die, pins, supply_layers)


def placed_box(name, offsets, x, y, orientation):
    if orientation not in ORIENTATIONS:
        raise InputError(f"pin {name} has the unknown orientation {orientation}")
    a, b, c, d = ORIENTATIONS[orientation]
    x0, y0, x1, y1 = offsets
    xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
    ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(name, box, die):
    """The one die edge that the pin's shape touches, and its centre along that edge in
    half database units."""
    x0, y0, x1, y1 = box
    touching = {
        "north": y1 == die[3], "east": x1 == die[2], "south": y0 == die[1], "west": x0 == die[0],
    }
    edges = [edge for edge in EDGES if touching[edge]]
    if len(edges) != 1:
        raise InputError(f"pin {name} touches {len(edges)} edges of the die, not one")
    edge = edges[0]
    return edge, (x0 + x1 if edge in ("north", "south") else y0 + y1)


def swap(layout, first, second):
    pins = {pin.name: pin for pin in layout.pins}
    for name in (first, second):
        if name not in pins:
            raise InputError(f"no pin {name} in {layout.name} to swap")
    a, b = pins[first], pins[second]
    a.edge, b.edge = b.edge, a.edge
    a.layer, b.layer = b.layer, a.layer
    a.centre, b.centre = b.centre, a.centre


def number_pins(layout):
    """Clockwise from the north-west corner: along the north edge west to east, down the east
    edge, back along the south edge and up the west edge."""
    descending = {"north": False, "east": True, "south": True, "west": False}
    for edge in EDGES:
        pins = [pin for pin in layout.pins if pin.edge == edge]
        pins.sort(key=lambda pin: (-pin.centre if descending[edge] else pin.centre, pin.layer, pin.name))
        for order, pin in enumerate(pins, 1):
            pin.order = order
    layout.pins.sort(key=lambda pin: (EDGES.index(pin.edge), pin.order))


def microns(half_units, dbu):
    text = f"{half_units / (2 * dbu):.4f}"
    return text[:-1] if text.endswith("0") else text


def listing(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def level_section(layout):
    width = microns(2 * (layout.die[2] - layout.die[0]), layout.dbu).rstrip("0").rstrip(".")
    height = microns(2 * (layout.die[3] - layout.die[1]), layout.dbu).rstrip("0").rstrip(".")
    counts = [f"{sum(pin.edge == edge for pin in layout.pins)} on the {edge} edge"
              for edge in EDGES if any(pin.edge == edge for pin in layout.pins)]
    text = (f"The layout of ``{layout.name}`` is {width} by {height} um and has {len(layout.pins)} signal pins, "
            f"{listing(counts)}.")
    if layout.supply_layers:
        names = sorted(layout.supply_layers)
        layers = sorted(set().union(*layout.supply_layers.values()), key=lambda name: (len(name), name))
        text += (f" The supply pins {listing([f'``{name}``' for name in names])} are straps on "
                 f"{listing(layers)} and are not listed.")
    lines = [layout.name, "-" * len(layout.name), "", *textwrap.wrap(text, 100), "",
             ".. csv-table::", "   :header: edge, order, pin, direction, layer, position (um)", ""]
    for pin in layout.pins:
        lines.append(f"   {pin.edge}, {pin.order}, ``{pin.name}``, {pin.direction}, {pin.layer}, "
                     f"{microns(pin.centre, layout.dbu)}")
    return lines + [""]


def page(layouts):
    lines = [
        f".. Generated by scripts/pin_order.py from the routed layouts ({COMMAND}); do not edit.",
        "",
        "Pin order",
        "=========",
        "",
        "This page lists every signal pin of each level as its routed layout places it. Each level is",
        "shown in its own master orientation. A pin's order counts clockwise around the die from its",
        "north-west corner, so pins run west to east along the north edge, north to south along the east",
        "edge, east to west along the south edge and south to north along the west edge. The position is",
        "the centre of the pin along its edge, in um from the die's lower left corner (x on the north and",
        "south edges, y on the east and west edges).",
        "",
        f"``{COMMAND}`` writes this page from the layouts' DEF, and ``make pin_order_check`` fails",
        "when a fresh page differs from it.",
        "",
    ]
    for layout in layouts:
        lines += level_section(layout)
    return "\n".join(lines)


def parts(text):
    """The page's opening, then each level's section by its name."""
    pieces = re.split(r"^(\S+)\n-+\n", text, flags=re.M)
    found = {None: pieces[0].rstrip("\n") + "\n\n"}
    for index in range(1, len(pieces), 2):
        found[pieces[index]] = pieces[index + 1].rstrip("\n") + "\n\n"
    return found


def section(name, body):
    return body if name is None else f"{name}\n{'-' * len(name)}\n{body}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, metavar="LEVEL=DEF",
                        help="a level and its routed DEF, in the page's order")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="page to write")
    target.add_argument("--check", help="page to compare with the layouts")
    parser.add_argument("--swap", nargs=3, metavar=("LEVEL", "PIN", "PIN"),
                        help="exchange the places of two pins after reading, to see the check fail")
    arguments = parser.parse_args()

    try:
        layouts = []
        for entry in arguments.layout:
            name, separator, path = entry.partition("=")
            if not separator or not name or not path:
                raise InputError(f"--layout {entry} is not LEVEL=DEF")
            layouts.append(read_layout(name, path))
        if arguments.swap:
            level, first, second = arguments.swap
            matches = [layout for layout in layouts if layout.name == level]
            if not matches:
                raise InputError(f"no level {level} to swap pins in")
            swap(matches[0], first, second)
        for layout in layouts:
            number_pins(layout)
        fresh = page(layouts)
    except (InputError, OSError) as error:
        print(f"pin order: {error}")
        return 1

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(fresh)
        print(f"pin order: {sum(len(layout.pins) for layout in layouts)} pins written to {arguments.output}")
        return 0

    try:
        with open(arguments.check) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"pin order: {error}")
        return 1

    # Only the levels given are compared, so that a level's own layout can be held to its section.
    names = [None] + [layout.name for layout in layouts]
    expected = parts(committed)
    shown = "".join(section(name, expected.get(name, "")) for name in names)
    fresh = "".join(section(name, body) for name, body in parts(fresh).items())
    if shown == fresh:
        print(f"pin order: {arguments.check} matches the layouts of {' '.join(names[1:])} "
              f"({sum(len(layout.pins) for layout in layouts)} pins)")
        return 0
    difference = list(difflib.unified_diff(shown.splitlines(), fresh.splitlines(), arguments.check,
                                           "the layouts", lineterm="", n=0))
    print(f"pin order: {arguments.check} differs from the layouts in "
          f"{sum(line.startswith(('+', '-')) and not line.startswith(('+++', '---')) for line in difference)} lines")
    print("\n".join(difference[:40]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
