#!/usr/bin/env python3
"""Holds the routed layouts and sign-off reports of both levels to the targets that sign-off leaves to us."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field

from check_floorplan import (PLAN, InputError, box_of, bus_order, check_row_of_pins, core_box, edge_of, read_def,
                             read_lefs, read_settings, tcl_words)

# The specification's targets
UTILIZATION = PLAN["mfc_pipe"]["utilization"]
# 54% is the point the pipe's core is sized from, not a bound, so a routed pipe within one
# point of it meets it; the placed check allows the same at the top of its range
UTILIZATION_TOLERANCE = 0.01
MAX_CHANNEL = PLAN["mfc_top"]["max_channel"]
MAX_HEADER_SPAN = PLAN["mfc_top"]["max_header_span"]
MAX_SLVT_SHARE = 0.35
MAX_IR_DROP = 3.0
# Release 1.1's recovery targets, and the frozen pipe's setup slack kept for the flow-label ECO
ECO_MARGIN_PS = 70.0
ECO_MARGIN_GROUPS = ("key_register", "hash_register")
MAX_HOLD_BUFFERS = {"mfc_pipe": 1500, "mfc_top": 2000}
MAX_PLACED_CELLS = 145000
MAX_POWER_MW = 96.0
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")
IR_DROP_SHARES = {"mfc_pipe": 0.5, "mfc_top": 2.5}
PIPE_MASTER = PLAN["mfc_top"]["pipe_master"]
PIPE_EAST_GROUPS = {"header": "hdr_", "registers": "reg_", "events": "evt_", "results": "res_"}
SUPPLIES = {"VDD", "VSS"}
GRID = 0.001

DEFAULTS = {
    "pipe_def": "build/mfc_pipe/final.def",
    "top_def": "build/mfc_top/final.def",
    "pipe_setup": "flow/mfc_pipe/setup.tcl",
    "top_setup": "flow/mfc_top/setup.tcl",
    "pipe_report": "build/signoff/mfc_pipe/report.json",
    "top_report": "build/signoff/mfc_top/report.json",
    "pipe_margins": "build/mfc_pipe/reports/margins_SS.txt",
}
PIPE_VIEW = "build/mfc_pipe/views/mfc_pipe.lef"


# Inputs
@dataclass
class Views:
    sizes: dict
    site: tuple
    classes: dict
    block_pins: dict


def read_lef_classes(paths):
    """Each macro's class, and the centre and layer of the first shape of every pin of a block."""
    classes = {}
    block_pins = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = layer = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    classes[macro] = ""
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin, layer = words[1], None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and classes[macro] == "BLOCK":
                    numbers = [float(word) for word in words[-4:]]
                    pins = block_pins.setdefault(macro, {})
                    if pin not in pins:
                        pins[pin] = (layer, (numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return classes, block_pins


def read_layout(path, design):
    """A DEF through the floorplan check's reader, held to its own design name and section counts."""
    layout = read_def(path)
    name = None
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                name = words[1]
            elif len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                declared[words[0]] = int(words[1])
    if name != design:
        raise InputError(f"{path} holds the design {name}, not {design}")
    parsed = {"COMPONENTS": len(layout.components), "PINS": len(layout.pins), "NETS": len(layout.nets)}
    for section, count in parsed.items():
        if declared.get(section) != count:
            raise InputError(f"{path} declares {declared.get(section)} {section} and holds {count}")
    return layout


def read_report(path, level):
    """The static drop of a level's worst rail, from the ir check of a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise InputError(f"{path} reports on {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path} has no ir check (verdict {report.get('verdict')})")
    if check.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check ended as {check.get('status')}")
    value = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise InputError(f"{path}: no ir_drop_pct figure in the ir check")
    overall = report.get("figures", {}).get("ir_drop_pct")
    if overall is not None and overall != value:
        raise InputError(f"{path}: ir_drop_pct is {overall} in the figures and {value} in the ir check")
    return value, check["status"]


def read_figures(path, level, names):
    """Figures of a level's sign-off report, each a finite number."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise InputError(f"{path} reports on {report.get('top')}, not {level}")
    found = {}
    for name in names:
        value = report.get("figures", {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: no {name} figure")
        found[name] = value
    return found


def read_margins(path):
    """Worst setup slack at SS into each group of registers, from the margins report."""
    margins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (\d+) pins worst_slack_ps (-?\d+(?:\.\d+)?) at (\S+)", line.strip())
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            margins[match.group(1)] = (float(match.group(3)), match.group(4), int(match.group(2)))
    for group in ECO_MARGIN_GROUPS:
        if group not in margins:
            raise InputError(f"{path} has no line for {group}")
    return margins


class Inputs:
    """Every input is read once; one that can't be read fails each target that needs it."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.values = {}

    def get(self, name):
        if name not in self.values:
            try:
                self.values[name] = (getattr(self, "read_" + name)(), None)
            except (InputError, OSError, ValueError, KeyError, IndexError) as error:
                self.values[name] = (None, f"{type(error).__name__}: {error}")
        value, error = self.values[name]
        if error:
            raise InputError(error)
        return value

    def lef_paths(self):
        if self.arguments.lef:
            return self.arguments.lef
        platform = os.environ.get("PLATFORM_DIR") or (
            os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else None)
        if not platform:
            raise InputError("no --lef given and neither PLATFORM_DIR nor FLOW_HOME is set")
        cells = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        return cells + [os.path.join(platform, "lef", "fakeram_256x128.lef"), PIPE_VIEW]

    def read_views(self):
        paths = self.lef_paths()
        sizes, site = read_lefs(paths)
        classes, block_pins = read_lef_classes(paths)
        if PIPE_MASTER not in block_pins:
            raise InputError(f"no pins of {PIPE_MASTER} in {paths}")
        return Views(sizes, site, classes, block_pins)

    def read_pipe_layout(self):
        return read_layout(self.arguments.pipe_def, "mfc_pipe")

    def read_top_layout(self):
        return read_layout(self.arguments.top_def, "mfc_top")

    def read_pipe_settings(self):
        return read_settings(self.arguments.pipe_setup)

    def read_top_settings(self):
        return read_settings(self.arguments.top_setup)

    def read_pipe_report(self):
        return read_report(self.arguments.pipe_report, "mfc_pipe")

    def read_top_report(self):
        return read_report(self.arguments.top_report, "mfc_top")

    def read_pipe_figures(self):
        return read_figures(self.arguments.pipe_report, "mfc_pipe", ("placed_cells",))

    def read_top_figures(self):
        return read_figures(self.arguments.top_report, "mfc_top", ("placed_cells", "power_mw", "leakage_power_mw"))

    def read_pipe_margins(self):
        return read_margins(self.arguments.pipe_margins)


# Results
@dataclass
class Row:
    key: str
    target: str
    limit: str
    measured: str = ""
    result: str = "ERROR"
    source: str = ""
    items: list = field(default_factory=list)
    error: str = ""

    # the floorplan check's pin functions report through this
    def check(self, name, passed, detail):
        self.items.append((name, bool(passed), detail))


def kind_of(master, classes):
    kind = classes.get(master)
    if kind is None:
        raise InputError(f"no LEF for {master}")
    if kind.startswith("CORE SPACER"):
        return "fill"
    if kind.startswith("CORE WELLTAP"):
        return "tap"
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE" or kind.startswith("CORE "):
        return "cell"
    raise InputError(f"{master} is of LEF class {kind!r}, which no target counts")


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise InputError(f"no threshold voltage in the cell name {master}")
    return match.group(1)


def pin_row(row, layout, name, ports, edge, layers, descending):
    """Side, layers and order of a row of pins, once all are placed; gives their places along the edge."""
    unplaced = [port for port in ports if not layout.pins[port].placed]
    row.check(f"{name} placed", not unplaced, f"{len(ports)} pins, unplaced: {unplaced[:5]}")
    if unplaced:
        return None
    return check_row_of_pins(row, layout, name, ports, edge, layers, descending)


def pipes_by_place(layout, views):
    """The pipes of the top by corner, ("west", "north") and so on, with their boxes."""
    x0, y0, x1, y1 = layout.die
    places = {}
    for name, component in layout.components.items():
        if component.master != PIPE_MASTER:
            continue
        if component.orient not in ("N", "FN", "FS", "S"):
            raise InputError(f"{name} is turned ({component.orient}), which the pin checks don't follow")
        number = re.search(r"u_pipe(\d+)", name)
        if not number:
            raise InputError(f"a pipe instance without its number: {name}")
        box = box_of(component, views.sizes)
        column = "west" if (box[0] + box[2]) / 2 < (x0 + x1) / 2 else "east"
        row = "north" if (box[1] + box[3]) / 2 > (y0 + y1) / 2 else "south"
        places.setdefault((column, row), []).append((int(number.group(1)), component, box))
    return places


# Targets
def check_utilization(inputs, row):
    row.source = inputs.arguments.pipe_def
    layout = inputs.get("pipe_layout")
    views = inputs.get("views")
    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for component in layout.components.values():
        kind = kind_of(component.master, views.classes)
        width, height = views.sizes[component.master]
        areas[kind] += width * height
    core = core_box(layout, views.site)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
    row.measured = f"{100 * utilization:.2f}%"
    row.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
              f"cells {areas['cell']:.1f}, taps {areas['tap']:.1f} and macros {areas['macro']:.1f} um2 over a core "
              f"of {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.1f} um2); decap and filler "
              f"cells ({areas['fill']:.1f} um2) are left out, as report_design_area leaves them")


def check_channels(inputs, row):
    row.source = inputs.arguments.top_def
    layout = inputs.get("top_layout")
    views = inputs.get("views")
    places = pipes_by_place(layout, views)
    corners = [(column, side) for column in ("west", "east") for side in ("north", "south")]
    one_each = all(len(places.get(corner, [])) == 1 for corner in corners) and len(places) == 4
    row.check("four pipes, one in each corner", one_each,
              ", ".join(f"{c}-{s}: {[p[0] for p in places.get((c, s), [])]}" for c, s in corners))
    if not one_each:
        row.measured = "no channels"
        return
    box = {corner: places[corner][0][2] for corner in corners}
    x0, y0, x1, y1 = layout.die
    gaps = {}
    for column in ("west", "east"):
        gaps[f"{column} north-south channel"] = box[(column, "north")][1] - box[(column, "south")][3]
    for (column, side), (bx0, by0, bx1, by1) in box.items():
        number = places[(column, side)][0][0]
        gaps[f"u_pipe{number} to the {column} edge"] = bx0 - x0 if column == "west" else x1 - bx1
        gaps[f"u_pipe{number} to the {side} edge"] = y1 - by1 if side == "north" else by0 - y0
    for name, width in gaps.items():
        row.check(name, 0 < width <= MAX_CHANNEL + GRID / 2, f"{width:.3f} um")
    widest = max(gaps, key=gaps.get)
    row.measured = f"{gaps[widest]:.3f} um at most ({widest}), {min(gaps.values()):.3f} at least"


def slvt_count(layout, views):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0}
    for component in layout.components.values():
        if kind_of(component.master, views.classes) != "cell":
            continue
        width, height = views.sizes[component.master]
        slvt = flavour_of(component.master) == "SL"
        counts["cells"] += 1
        counts["slvt"] += slvt
        counts["area"] += width * height
        counts["slvt_area"] += slvt * width * height
    if not counts["cells"]:
        raise InputError("no standard cells")
    return counts


def record_slvt(row, counts, scope):
    share = counts["slvt"] / counts["cells"]
    row.measured = f"{100 * share:.2f}% ({counts['slvt']:,} of {counts['cells']:,})"
    row.check("SLVT share by count", share <= MAX_SLVT_SHARE,
              f"{counts['slvt']:,} SLVT of {counts['cells']:,} {scope}; by area "
              f"{100 * counts['slvt_area'] / counts['area']:.2f}% ({counts['slvt_area']:.1f} of {counts['area']:.1f} um2)")


def check_slvt_pipe(inputs, row):
    row.source = inputs.arguments.pipe_def
    record_slvt(row, slvt_count(inputs.get("pipe_layout"), inputs.get("views")),
                "standard cells of the pipe, without taps, decaps and fillers")


def check_slvt_top(inputs, row):
    row.source = inputs.arguments.top_def
    record_slvt(row, slvt_count(inputs.get("top_layout"), inputs.get("views")),
                "standard cells of the top's own, without taps, decaps and fillers")


def check_slvt_subsystem(inputs, row):
    row.source = f"{inputs.arguments.top_def}, {inputs.arguments.pipe_def}"
    views = inputs.get("views")
    top_layout = inputs.get("top_layout")
    top = slvt_count(top_layout, views)
    pipe = slvt_count(inputs.get("pipe_layout"), views)
    copies = sum(1 for component in top_layout.components.values() if component.master == PIPE_MASTER)
    total = {key: top[key] + copies * pipe[key] for key in top}
    record_slvt(row, total, f"standard cells of the top and its {copies} pipes")


def check_pipe_pins(inputs, row):
    row.source = inputs.arguments.pipe_def
    layout = inputs.get("pipe_layout")
    settings = inputs.get("pipe_settings")
    east = bus_order(layout, tcl_words(settings["east_ports"]))
    along = pin_row(row, layout, "east pins", east, "east", PLAN["mfc_pipe"]["east_layers"], descending=True)
    if along is None:
        row.measured = "pins unplaced"
        return
    spans = {}
    for group, prefix in PIPE_EAST_GROUPS.items():
        ys = [layout.pins[port].y for port in east if port.startswith(prefix)]
        spans[group] = (min(ys), max(ys)) if ys else None
    ordered = all(spans.values()) and all(spans[a][0] > spans[b][1] for a, b in zip(spans, list(spans)[1:]))
    row.check("east groups north to south", ordered,
              ", ".join(f"{group} {span[0]:.3f}-{span[1]:.3f}" if span else f"{group} none"
                        for group, span in spans.items()))
    north = bus_order(layout, tcl_words(settings["north_ports"]))
    pin_row(row, layout, "north pins", north, "north", {settings["north_layer"]}, descending=True)
    rest = set(layout.pins) - set(east) - set(north) - SUPPLIES
    row.check("every pin in the plan's lists", not rest, f"others: {sorted(rest)[:5]}")
    pitch = (max(along) - min(along)) / (len(along) - 1)
    row.measured = f"{len(east)} east at {pitch:.3f} um, {len(north)} north"


def header_groups(layout, views):
    """Each pipe's header bus on the top, in the order in which its pipe takes the bits from the north."""
    places = pipes_by_place(layout, views)
    pipe_pins = views.block_pins[PIPE_MASTER]
    height = views.sizes[PIPE_MASTER][1]
    groups = []
    for (column, side), entries in sorted(places.items()):
        for number, component, box in entries:
            flipped = component.orient in ("FS", "S")
            turns = sorted((pin for pin in pipe_pins if pin.startswith("hdr_")),
                           key=lambda pin: -(height - pipe_pins[pin][2] if flipped else pipe_pins[pin][2]))
            ports = [f"hdr{number}_" + pin[len("hdr_"):] for pin in turns]
            groups.append({"name": f"hdr{number}", "column": column, "side": side, "ports": ports, "box": box})
    return groups, places


def check_header_pins(inputs, row):
    row.source = f"{inputs.arguments.top_def}, {os.path.basename(PIPE_VIEW)}"
    layout = inputs.get("top_layout")
    views = inputs.get("views")
    settings = inputs.get("top_settings")
    groups, places = header_groups(layout, views)
    if len(groups) != 4 or len(places) != 4:
        row.check("four pipes, one in each corner", False, f"{len(groups)} pipes in {sorted(places)}")
        row.measured = "no pipes to face"
        return

    # the window over the spine, or a wider span that the settings give, up to the plan's limit
    spine_west = max(group["box"][2] for group in groups if group["column"] == "west")
    spine_east = min(group["box"][0] for group in groups if group["column"] == "east")
    middle = (spine_west + spine_east) / 2
    span = float(settings["header_span"])
    if span > spine_east - spine_west:
        window = (middle - span / 2, middle + span / 2)
        row.check("widened span", span <= MAX_HEADER_SPAN, f"{span} um, at most {MAX_HEADER_SPAN}")
    else:
        window = (spine_west, spine_east)

    layers = set(tcl_words(settings["header_layers"]))
    spans = {}
    for group in groups:
        missing = [port for port in group["ports"] if port not in layout.pins]
        extra = sorted(pin for pin in layout.pins if pin.startswith(group["name"] + "_") and pin not in group["ports"])
        row.check(f"{group['name']} bits match the pipe's", not missing and not extra,
                  f"{len(group['ports'])} pins; missing {missing[:3]}, not on the pipe {extra[:3]}")
        if missing:
            continue
        along = pin_row(row, layout, f"{group['name']} pins", group["ports"], "north", layers,
                        descending=(group["column"] == "east"))
        if along is None:
            continue
        outside = [f"{port} at {x:.3f}" for port, x in zip(group["ports"], along)
                   if x < window[0] - GRID or x > window[1] + GRID]
        row.check(f"{group['name']} within the spine", not outside,
                  f"{min(along):.3f} to {max(along):.3f} um, the spine {window[0]:.3f} to {window[1]:.3f}; "
                  f"outside: {outside[:4]}")
        spans[group["name"]] = (min(along), max(along))

    # a north pipe's bus turns off first, so it lies nearer its own side than the south pipe's
    west = sorted((g for g in groups if g["column"] == "west"), key=lambda g: -g["box"][1])
    east = sorted((g for g in groups if g["column"] == "east"), key=lambda g: g["box"][1])
    expected = [group["name"] for group in west + east]
    if len(spans) == len(groups):
        actual = sorted(spans, key=lambda name: spans[name][0])
        apart = all(spans[a][1] < spans[b][0] for a, b in zip(actual, actual[1:]))
        row.check("buses west to east", actual == expected and apart,
                  f"{actual}, the plan {expected}, each clear of the next: {apart}")
        row.measured = (f"{sum(len(g['ports']) for g in groups)} pins at {min(s[0] for s in spans.values()):.3f} "
                        f"to {max(s[1] for s in spans.values()):.3f} um")
    else:
        row.measured = "buses incomplete"


def check_north_pins(inputs, row):
    row.source = inputs.arguments.top_def
    layout = inputs.get("top_layout")
    views = inputs.get("views")
    settings = inputs.get("top_settings")
    groups, _ = header_groups(layout, views)
    headers = [port for group in groups for port in group["ports"] if port in layout.pins]
    scan_in = bus_order(layout, tcl_words(settings["north_ports_west"]))
    scan_out = bus_order(layout, tcl_words(settings["north_ports_east"]))
    middle = bus_order(layout, tcl_words(settings["north_ports_middle"]))
    north_layers = set(tcl_words(settings["north_layers"]))
    pin_row(row, layout, "scan_in pins", scan_in, "north", north_layers, descending=True)
    pin_row(row, layout, "scan_out pins", scan_out, "north", north_layers, descending=False)
    pin_row(row, layout, "clock and reset pins", middle, "north", set(tcl_words(settings["header_layers"])),
            descending=False)
    if not headers or any(not layout.pins[port].placed for port in headers + scan_in + scan_out + middle):
        row.check("header buses placed", False, "nothing to stand beside")
        row.measured = "pins unplaced"
        return

    # beside: nothing on the north edge between a scan row and the header row
    edge = sorted((pin.x, name) for name, pin in layout.pins.items()
                  if pin.placed and name not in SUPPLIES and edge_of(layout, pin) == "north")
    names = [name for _, name in edge]
    header_set = set(headers)
    on_edge = [index for index, name in enumerate(names) if name in header_set]
    if not on_edge:
        row.check("header buses on the north edge", False, "nothing to stand beside")
        row.measured = "no header pins north"
        return
    first, last = on_edge[0], on_edge[-1]
    before = names[max(0, first - len(scan_in)):first]
    after = names[last + 1:last + 1 + len(scan_out)]
    west_gap = edge[first][0] - max(layout.pins[port].x for port in scan_in)
    east_gap = min(layout.pins[port].x for port in scan_out) - edge[last][0]
    row.check("scan_in beside the headers", set(before) == set(scan_in),
              f"the {len(scan_in)} pins west of the headers: {len(set(before) & set(scan_in))} of them scan_in, "
              f"{west_gap:.3f} um from the first header pin")
    row.check("scan_out beside the headers", set(after) == set(scan_out),
              f"the {len(scan_out)} pins east of the headers: {len(set(after) & set(scan_out))} of them scan_out, "
              f"{east_gap:.3f} um from the last header pin")

    # clock and resets between the west pipes' buses and the east pipes'
    west_end = max(layout.pins[port].x for g in groups if g["column"] == "west" for port in g["ports"])
    east_start = min(layout.pins[port].x for g in groups if g["column"] == "east" for port in g["ports"])
    xs = [layout.pins[port].x for port in middle]
    row.check("clock and reset between the sides", west_end < min(xs) and max(xs) < east_start,
              f"{min(xs):.3f} to {max(xs):.3f} um, between {west_end:.3f} and {east_start:.3f}")
    row.measured = f"{len(scan_in) + len(scan_out) + len(middle)} pins, scan rows {west_gap:.2f} and {east_gap:.2f} um out"


def check_south_pins(inputs, row):
    row.source = inputs.arguments.top_def
    layout = inputs.get("top_layout")
    views = inputs.get("views")
    settings = inputs.get("top_settings")
    south = bus_order(layout, tcl_words(settings["south_ports"]))
    along = pin_row(row, layout, "south pins", south, "south", set(tcl_words(settings["south_layers"])),
                    descending=False)
    groups, _ = header_groups(layout, views)
    north = bus_order(layout, tcl_words(settings["north_ports_west"]) + tcl_words(settings["north_ports_middle"])
                      + tcl_words(settings["north_ports_east"]))
    headers = [port for group in groups for port in group["ports"]]
    rest = set(layout.pins) - set(headers) - set(north) - set(south) - SUPPLIES
    row.check("every pin in the plan's lists", not rest, f"others: {sorted(rest)[:5]}")
    row.measured = f"{len(south)} pins at {min(along):.3f} to {max(along):.3f} um" if along else "pins unplaced"


def check_ir_drop(inputs, row):
    row.source = f"{inputs.arguments.pipe_report}, {inputs.arguments.top_report}"
    pipe, pipe_status = inputs.get("pipe_report")
    top, top_status = inputs.get("top_report")
    total = pipe + top
    row.measured = f"{total:.3f}% (pipe {pipe:.3f}, top {top:.3f})"
    row.check("static drop of both levels", total <= MAX_IR_DROP,
              f"pipe {pipe:.4f}% (its share {IR_DROP_SHARES['mfc_pipe']}, sign-off's ir check: {pipe_status}) + "
              f"top {top:.4f}% (its share {IR_DROP_SHARES['mfc_top']}, {top_status}); each is the level's worst rail, "
              f"so the sum bounds that of every rail")


def check_eco_margin(inputs, row):
    row.source = inputs.arguments.pipe_margins
    margins = inputs.get("pipe_margins")
    for group in ECO_MARGIN_GROUPS:
        slack, pin, pins = margins[group]
        row.check(group, slack >= ECO_MARGIN_PS, f"{slack:.1f} ps at {pin}, the worst of {pins} pins")
    row.measured = ", ".join(f"{group.split('_')[0]} {margins[group][0]:+.1f} ps" for group in ECO_MARGIN_GROUPS)


def check_hold_buffers(inputs, row):
    row.source = f"{inputs.arguments.pipe_def}, {inputs.arguments.top_def}"
    counts = {}
    for level, key in (("mfc_pipe", "pipe_layout"), ("mfc_top", "top_layout")):
        layout = inputs.get(key)
        counts[level] = sum(1 for name in layout.components if HOLD_BUFFER_NAME.match(name))
        row.check(f"{level} hold buffers", counts[level] <= MAX_HOLD_BUFFERS[level],
                  f"{counts[level]} cells named hold<n>, the hold repair's, at most {MAX_HOLD_BUFFERS[level]}")
    row.measured = f"pipe {counts['mfc_pipe']:,}, top {counts['mfc_top']:,}"


def check_placed_cells(inputs, row):
    row.source = f"{inputs.arguments.pipe_report}, {inputs.arguments.top_report}"
    pipe = inputs.get("pipe_figures")["placed_cells"]
    top = inputs.get("top_figures")["placed_cells"]
    total = 4 * pipe + top
    row.measured = f"{total:,.0f} (4 x {pipe:,.0f} + {top:,.0f})"
    row.check("placed cells of the four pipes and the top", total <= MAX_PLACED_CELLS,
              f"sign-off's placed cells, taps, decaps, fillers and macros aside: 4 x {pipe:.0f} + {top:.0f}")


def check_power(inputs, row):
    row.source = inputs.arguments.top_report
    figures = inputs.get("top_figures")
    row.measured = f"{figures['power_mw']:.2f} mW (the top's own leakage {figures['leakage_power_mw']:.3f} mW)"
    row.check("power of the top with its four pipes", figures["power_mw"] <= MAX_POWER_MW,
              f"{figures['power_mw']:.3f} mW on the workload at sign-off's power corner")


TARGETS = [
    ("utilization", "pipe utilization", f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}",
     check_utilization),
    ("channels", "top channels and edge gaps", f"<= {MAX_CHANNEL:g} um", check_channels),
    ("slvt_pipe", "SLVT share, pipe", f"<= {100 * MAX_SLVT_SHARE:.0f}% of cells", check_slvt_pipe),
    ("slvt_top", "SLVT share, top's own", f"<= {100 * MAX_SLVT_SHARE:.0f}% of cells", check_slvt_top),
    ("slvt_subsystem", "SLVT share, subsystem", f"<= {100 * MAX_SLVT_SHARE:.0f}% of cells", check_slvt_subsystem),
    ("pipe_pins", "pipe pins east and north", "plan's sides, order", check_pipe_pins),
    ("header_pins", "top header buses north", "in spine, pipe order", check_header_pins),
    ("north_pins", "top scan, clock, reset", "north, beside", check_north_pins),
    ("south_pins", "top results, events, AXI", "south, in order", check_south_pins),
    ("ir_drop", "IR drop, both levels", f"<= {MAX_IR_DROP:g}% per rail", check_ir_drop),
    ("eco_margin", "setup into key and hash registers, SS", f">= {ECO_MARGIN_PS:g} ps", check_eco_margin),
    ("hold_buffers", "hold buffers, pipe and top",
     f"<= {MAX_HOLD_BUFFERS['mfc_pipe']:,} and {MAX_HOLD_BUFFERS['mfc_top']:,}", check_hold_buffers),
    ("placed_cells", "placed cells, four pipes and top", f"<= {MAX_PLACED_CELLS:,}", check_placed_cells),
    ("power", "power, top with its pipes", f"<= {MAX_POWER_MW:g} mW", check_power),
]


def evaluate(inputs):
    rows = []
    for key, target, limit, function in TARGETS:
        row = Row(key, target, limit)
        try:
            function(inputs, row)
            if not row.items:
                raise InputError("nothing was measured")
            row.result = "pass" if all(passed for _, passed, _ in row.items) else "FAIL"
        except InputError as error:
            row.result, row.measured, row.error = "ERROR", "not read", str(error)
        except Exception as error:
            row.result, row.measured, row.error = "ERROR", "crashed", f"{type(error).__name__}: {error}"
        rows.append(row)
    return rows


def print_table(rows, verbose):
    header = ("target", "limit", "measured", "result", "source")
    table = [header] + [(row.target, row.limit, row.measured, row.result, row.source) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header) - 1)]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[-1])
    for row in rows:
        if row.error:
            print(f"{row.target}: ERROR {row.error}")
        for name, passed, detail in row.items:
            if verbose or not passed:
                print(f"{row.target}: {'pass' if passed else 'FAIL'} {name}: {detail}")


def outcome(rows):
    if any(row.result == "ERROR" for row in rows):
        return "ERROR", 2
    if any(row.result == "FAIL" for row in rows):
        return "FAIL", 1
    return "PASS", 0


def write_json(path, rows, verdict):
    results = {"verdict": verdict, "rows": [
        {"key": row.key, "target": row.target, "limit": row.limit, "measured": row.measured, "result": row.result,
         "source": row.source, "error": row.error,
         "items": [{"name": name, "passed": passed, "detail": detail} for name, passed, detail in row.items]}
        for row in rows]}
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(results, handle, indent=1)


# Self-test: bad copies of the inputs, each of which must fail its own target
def edit_text(source, target, edit):
    with open(source) as handle:
        lines = handle.read().split("\n")
    edit(lines)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def find_line(lines, pattern, start=0):
    regex = re.compile(pattern)
    for index in range(start, len(lines)):
        if regex.search(lines[index]):
            return index
    raise InputError(f"no line matches {pattern}")


def pin_place(lines, pin):
    start = find_line(lines, r"^\s*- " + re.escape(pin) + r" \+ NET ")
    index = find_line(lines, r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \)", start)
    x, y = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index]).groups()
    return index, int(x), int(y)


def set_place(lines, index, x, y):
    lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", lines[index], count=1)


def move_pin(pin, place):
    def edit(lines):
        index, x, y = pin_place(lines, pin)
        set_place(lines, index, *place(x, y))
    return edit


def swap_pins(first, second):
    def edit(lines):
        index_a, xa, ya = pin_place(lines, first)
        index_b, xb, yb = pin_place(lines, second)
        set_place(lines, index_a, xb, yb)
        set_place(lines, index_b, xa, ya)
    return edit


def move_component(name, dx, dy):
    def edit(lines):
        index = find_line(lines, r"^\s*- " + re.escape(name) + r" \S+ .*\+ (PLACED|FIXED) \(")
        x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[index]).groups())
        set_place(lines, index, x + dx, y + dy)
    return edit


def add_component(text):
    def edit(lines):
        index = find_line(lines, r"^COMPONENTS \d+ ;")
        lines[index] = f"COMPONENTS {int(lines[index].split()[1]) + 1} ;"
        lines.insert(index + 1, text)
    return edit


def drop_component():
    def edit(lines):
        index = find_line(lines, r"^\s*- \S+ \S+ .*\+ PLACED", find_line(lines, r"^COMPONENTS \d+ ;"))
        del lines[index]
    return edit


def garble_component():
    def edit(lines):
        index = find_line(lines, r"^\s*- \S+ \S+ .*\+ PLACED", find_line(lines, r"^COMPONENTS \d+ ;"))
        lines[index] = lines[index].replace("+ PLACED", "+ PLACE")
    return edit


def drop_section(section):
    def edit(lines):
        start = find_line(lines, rf"^{section} \d+ ;")
        end = find_line(lines, rf"^END {section}$", start)
        del lines[start:end + 1]
    return edit


def to_slvt():
    def edit(lines):
        start = find_line(lines, r"^COMPONENTS \d+ ;")
        end = find_line(lines, r"^END COMPONENTS$", start)
        for index in range(start, end):
            lines[index] = re.sub(r"^(\s*- \S+ \S+_ASAP7_75t_)(R|L) ", r"\1SL ", lines[index])
    return edit


def edit_report(source, target, edit):
    with open(source) as handle:
        report = json.load(handle)
    edit(report)
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


def raise_drop(value):
    def edit(report):
        report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = value
        report["checks"]["ir"]["status"] = "fail"
        report["figures"]["ir_drop_pct"] = value
    return edit


def drop_ir(report):
    report["checks"].pop("ir")
    report["figures"].pop("ir_drop_pct", None)


def set_report_figure(name, change):
    def edit(report):
        report["figures"][name] = change(report["figures"][name])
    return edit


def lower_margin(group, value):
    def edit(lines):
        index = find_line(lines, rf"^{group} ")
        lines[index] = re.sub(r"worst_slack_ps -?[0-9.]+", f"worst_slack_ps {value}", lines[index])
    return edit


def hold_names(count):
    """Renames the first repair buffers to hold repair's names, everywhere they appear."""
    def edit(lines):
        start = find_line(lines, r"^COMPONENTS \d+ ;")
        names = []
        for line in lines[start:]:
            match = re.match(r"^\s*- (rebuffer\d+) ", line)
            if match:
                names.append(match.group(1))
                if len(names) == count:
                    break
        if len(names) < count:
            raise InputError(f"only {len(names)} repair buffers to rename")
        renames = {name: f"hold{9000000 + index}" for index, name in enumerate(names)}
        token = re.compile(r"(?<![\w$\\\[\]])(rebuffer\d+)(?= )")
        for index, line in enumerate(lines):
            if "rebuffer" in line:
                lines[index] = token.sub(lambda match: renames.get(match.group(1), match.group(1)), line)
    return edit


PIPE_ROWS = ["utilization", "slvt_pipe", "slvt_subsystem", "pipe_pins", "hold_buffers"]
TOP_ROWS = ["channels", "slvt_top", "slvt_subsystem", "header_pins", "north_pins", "south_pins", "hold_buffers"]


def self_test_cases(arguments, work):
    """Each case: name, the input it replaces, how that copy is made, and the rows and items it must fail."""
    top_y = None
    with open(arguments.top_def) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                top_y = int(line.split()[7])
                break
    pipe_die = None
    with open(arguments.pipe_def) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                pipe_die = int(line.split()[6]), int(line.split()[7])
                break
    sram = "    - u_extra_sram fakeram_256x128 + FIXED ( 60000 60000 ) N ;"
    path = lambda name: os.path.join(work, name)
    return [
        ("pipe utilization over", "pipe_def", path("pipe_extra_sram.def"),
         lambda target: edit_text(arguments.pipe_def, target, add_component(sram)),
         {"utilization": ("FAIL", "utilization")}),
        ("north-south channel too wide", "top_def", path("top_channel.def"),
         lambda target: edit_text(arguments.top_def, target, move_component("u_pipe3", 0, -1000)),
         {"channels": ("FAIL", "east north-south channel")}),
        ("pipe cells turned SLVT", "pipe_def", path("pipe_slvt.def"),
         lambda target: edit_text(arguments.pipe_def, target, to_slvt()),
         {"slvt_pipe": ("FAIL", "SLVT share by count"), "slvt_subsystem": ("FAIL", "SLVT share by count")}),
        ("top cells turned SLVT", "top_def", path("top_slvt.def"),
         lambda target: edit_text(arguments.top_def, target, to_slvt()),
         {"slvt_top": ("FAIL", "SLVT share by count")}),
        ("pipe header pin on the north edge", "pipe_def", path("pipe_pin_edge.def"),
         lambda target: edit_text(arguments.pipe_def, target,
                                  move_pin("hdr_data[10]", lambda x, y: (pipe_die[0] // 2, pipe_die[1] - 16))),
         {"pipe_pins": ("FAIL", "east pins side")}),
        ("pipe pins swapped", "pipe_def", path("pipe_pin_order.def"),
         lambda target: edit_text(arguments.pipe_def, target, swap_pins("hdr_data[10]", "hdr_data[11]")),
         {"pipe_pins": ("FAIL", "east pins order")}),
        ("top header bits swapped", "top_def", path("top_header_order.def"),
         lambda target: edit_text(arguments.top_def, target, swap_pins("hdr1_data[3]", "hdr1_data[4]")),
         {"header_pins": ("FAIL", "hdr1 pins order")}),
        # 0.8 um takes the first header pin past the spine's edge, about 0.5 um west of it,
        # and stops short of the scan inputs' row
        ("top header bit west of the spine", "top_def", path("top_header_span.def"),
         lambda target: edit_text(arguments.top_def, target, move_pin("hdr0_valid", lambda x, y: (x - 800, y))),
         {"header_pins": ("FAIL", "hdr0 within the spine")}),
        ("top scan_out pin away from the headers", "top_def", path("top_scan_out.def"),
         lambda target: edit_text(arguments.top_def, target, move_pin("scan_out[0]", lambda x, y: (20000, y))),
         {"north_pins": ("FAIL", "scan_out beside the headers")}),
        ("top result pin on the north edge", "top_def", path("top_south_edge.def"),
         lambda target: edit_text(arguments.top_def, target, move_pin("res_valid", lambda x, y: (60000, top_y - 19))),
         {"south_pins": ("FAIL", "south pins side")}),
        ("top drop raised to 2.8%", "top_report", path("top_drop.json"),
         lambda target: edit_report(arguments.top_report, target, raise_drop(2.8)),
         {"ir_drop": ("FAIL", "static drop of both levels")}),
        ("top report missing", "top_report", path("no_such_report.json"), lambda target: None,
         {"ir_drop": ("ERROR", None), "placed_cells": ("ERROR", None), "power": ("ERROR", None)}),
        ("hash register margin under 70 ps", "pipe_margins", path("margins_low.txt"),
         lambda target: edit_text(arguments.pipe_margins, target, lower_margin("hash_register", "69.9")),
         {"eco_margin": ("FAIL", "hash_register")}),
        ("margins report missing", "pipe_margins", path("no_such_margins.txt"), lambda target: None,
         {"eco_margin": ("ERROR", None)}),
        ("margins report with an unparsed line", "pipe_margins", path("margins_garbled.txt"),
         lambda target: edit_text(arguments.pipe_margins, target, lambda lines: lines.insert(0, "key_register ?")),
         {"eco_margin": ("ERROR", None)}),
        ("top with 2,001 more hold buffers", "top_def", path("top_hold.def"),
         lambda target: edit_text(arguments.top_def, target, hold_names(2001)),
         {"hold_buffers": ("FAIL", "mfc_top hold buffers")}),
        ("top placed cells raised by 20,000", "top_report", path("top_placed.json"),
         lambda target: edit_report(arguments.top_report, target, set_report_figure("placed_cells", lambda v: v + 20000)),
         {"placed_cells": ("FAIL", "placed cells of the four pipes and the top")}),
        ("top power raised by 10 mW", "top_report", path("top_power.json"),
         lambda target: edit_report(arguments.top_report, target, set_report_figure("power_mw", lambda v: v + 10)),
         {"power": ("FAIL", "power of the top with its four pipes")}),
        ("top report without the ir check", "top_report", path("top_no_ir.json"),
         lambda target: edit_report(arguments.top_report, target, drop_ir),
         {"ir_drop": ("ERROR", None)}),
        ("pipe report given for the top", "top_report", arguments.pipe_report, lambda target: None,
         {"ir_drop": ("ERROR", None), "placed_cells": ("ERROR", None), "power": ("ERROR", None)}),
        ("top layout missing", "top_def", path("no_such_top.def"), lambda target: None,
         {key: ("ERROR", None) for key in TOP_ROWS}),
        ("pipe layout without PINS", "pipe_def", path("pipe_no_pins.def"),
         lambda target: edit_text(arguments.pipe_def, target, drop_section("PINS")),
         {key: ("ERROR", None) for key in PIPE_ROWS}),
        ("pipe layout with an unparsed component", "pipe_def", path("pipe_garbled.def"),
         lambda target: edit_text(arguments.pipe_def, target, garble_component()),
         {key: ("ERROR", None) for key in PIPE_ROWS}),
        ("pipe layout one component short", "pipe_def", path("pipe_short.def"),
         lambda target: edit_text(arguments.pipe_def, target, drop_component()),
         {key: ("ERROR", None) for key in PIPE_ROWS}),
    ]


def command_for(arguments, overrides, json_path):
    values = {key: getattr(arguments, key) for key in DEFAULTS}
    values.update(overrides)
    command = [sys.executable, os.path.abspath(__file__), "--json", json_path]
    for key, value in values.items():
        command += ["--" + key.replace("_", "-"), value]
    if arguments.lef:
        command += ["--lef", *arguments.lef]
    return command


def run_case(command, json_path):
    if os.path.exists(json_path):
        os.remove(json_path)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if not os.path.exists(json_path):
        return completed.returncode, None, completed.stdout + completed.stderr
    with open(json_path) as handle:
        return completed.returncode, json.load(handle), completed.stdout


def judge_case(baseline, code, results, expected):
    """Problems with a case's outcome: its own rows must fail as expected, every other row as before."""
    if results is None:
        return ["no results written"]
    problems = []
    before = {row["key"]: row for row in baseline["rows"]}
    after = {row["key"]: row for row in results["rows"]}
    for key, row in after.items():
        if key in expected:
            status, item = expected[key]
            if row["result"] != status:
                problems.append(f"{key} {row['result']}, expected {status}")
            if item:
                failed = {entry["name"] for entry in row["items"] if not entry["passed"]}
                passed_before = {entry["name"] for entry in before[key]["items"] if entry["passed"]}
                if item not in failed or item not in passed_before:
                    problems.append(f"{key}: '{item}' did not go from pass to fail")
        elif row["result"] != before[key]["result"]:
            problems.append(f"{key} {row['result']}, before {before[key]['result']}")
    wanted = 2 if any(status == "ERROR" for status, _ in expected.values()) else 1
    if code != wanted:
        problems.append(f"exit {code}, expected {wanted}")
    return problems


def self_test(arguments):
    work = arguments.self_test
    os.makedirs(work, exist_ok=True)
    baseline_json = os.path.join(work, "baseline.json")
    code, baseline, output = run_case(command_for(arguments, {}, baseline_json), baseline_json)
    if baseline is None or any(row["result"] == "ERROR" for row in baseline["rows"]):
        print(output)
        print("SELF-TEST ERROR: the good inputs must all be readable")
        return 2
    print(f"baseline: exit {code}, " + ", ".join(f"{row['key']} {row['result']}" for row in baseline["rows"]))

    cases = self_test_cases(arguments, work)
    uncovered = {key for key, *_ in TARGETS} - {key for *_, expected in cases for key, (status, _) in expected.items()
                                                 if status == "FAIL"}
    for name, key, path, build, expected in cases:
        if os.path.exists(path) and path.startswith(work):
            os.remove(path)
        build(path)

    def run_one(index):
        name, key, path, build, expected = cases[index]
        json_path = os.path.join(work, f"case{index:02d}.json")
        code, results, output = run_case(command_for(arguments, {key: path}, json_path), json_path)
        return code, results, output

    with ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(run_one, range(len(cases))))

    failures = 0
    for (name, key, path, build, expected), (code, results, output) in zip(cases, outcomes):
        problems = judge_case(baseline, code, results, expected)
        seen = ", ".join(f"{k} {row['result']}" for k in expected
                         for row in (results or {"rows": []})["rows"] if row["key"] == k)
        print(f"{'ok  ' if not problems else 'BAD '} {name}: {os.path.relpath(path)} -> exit {code}, {seen}"
              + (f"; {'; '.join(problems)}" if problems else ""))
        failures += bool(problems)
    if uncovered:
        print(f"no case fails: {sorted(uncovered)}")
    print(f"SELF-TEST {'PASS' if not failures and not uncovered else 'FAIL'}: {len(cases)} bad inputs, "
          f"{failures} not caught as expected")
    return 0 if not failures and not uncovered else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for key, default in DEFAULTS.items():
        parser.add_argument("--" + key.replace("_", "-"), dest=key, default=default)
    parser.add_argument("--lef", nargs="+", help="cell, SRAM and pipe LEF files (default: the platform's and the pipe view)")
    parser.add_argument("--json", help="also write the results here")
    parser.add_argument("--verbose", action="store_true", help="print every item, passed ones too")
    parser.add_argument("--self-test", metavar="DIR", help="build bad inputs in DIR and expect each to fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    rows = evaluate(Inputs(arguments))
    print_table(rows, arguments.verbose)
    verdict, code = outcome(rows)
    missed = sum(row.result != "pass" for row in rows)
    print(f"TARGETS {verdict}: {missed} of {len(rows)} targets not met" if missed else f"TARGETS PASS: {len(rows)} targets met")
    if arguments.json:
        write_json(arguments.json, rows, verdict)
    return code


if __name__ == "__main__":
    sys.exit(main())
