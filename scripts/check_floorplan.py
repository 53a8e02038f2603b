#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the plan's floorplan and scan targets."""

import argparse
import re
import sys
from dataclasses import dataclass, field

# The plan's targets, by level
PLAN = {
    "mfc_pipe": {
        "utilization": 0.54,
        "aspect_ratio": 2.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "sram_master": "fakeram_256x128",
        "srams": 4,
        "sram_channel": 14.0,
        "scan_chains": 8,
        "east_layers": {"M4", "M6"},
        "spare_groups": 36,
        "spare_bound_um": 28.0,
    },
    "mfc_top": {
        "max_layer": "M7",
        "supply_layer": "M9",
        "pipe_master": "mfc_pipe",
        "pipe_top_layer": "M6",
        "pipes": 4,
        "max_channel": 12.0,
        "spine_width": 60.0,
        "max_header_span": 100.0,
        "scan_chains": 8,
        "spare_groups": 26,
        "spare_bound_um": 45.0,
    },
}

# The spare group of both levels (doc/floorplan.rst, Spare cells and the metal-only ECO): ten
# spares and the tie cell that holds every one of their inputs low
SPARE_GROUP = {
    "INVx2_ASAP7_75t_L": 2, "BUFx2_ASAP7_75t_L": 1, "NAND2x1_ASAP7_75t_L": 1, "NOR2x1_ASAP7_75t_L": 1,
    "AOI21x1_ASAP7_75t_L": 1, "OAI21x1_ASAP7_75t_L": 1, "AO22x1_ASAP7_75t_L": 1, "XOR2x1_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 1,
}
SPARE_TIE = "TIELOx1_ASAP7_75t_L"
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Where the pins of a block's R0 drawing lie, by orientation; a fakeram has them all on its west edge
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
FLIPPED_IN_Y = {"N": False, "FN": False, "FS": True, "S": True}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class InputError(Exception):
    pass


# Settings: the flow's setup.tcl holds only plain 'set name value' commands
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if index >= len(text):
                    raise InputError(f"unbalanced braces in: {text[:60]}")
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                if text[index] in "[$\"\\":
                    raise InputError(f"a setting that is not plain: {text[start:start + 60]}")
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    command = ""
    for number, line in enumerate(lines, 1):
        if not command and (not line.strip() or line.strip().startswith("#")):
            continue
        command += line + "\n"
        if command.count("{") != command.count("}"):
            continue
        words = tcl_words(command)
        command = ""
        if len(words) != 3 or words[0] != "set":
            raise InputError(f"{path}:{number}: not a plain 'set name value': {line.strip()}")
        settings[words[1]] = words[2]
    if command:
        raise InputError(f"{path}: unbalanced braces at the end")
    return settings


def tcl_dict(text):
    words = tcl_words(text)
    if len(words) % 2:
        raise InputError(f"not a dictionary: {text}")
    return dict(zip(words[0::2], words[1::2]))


# Signal pins of the named cells by direction, from their LEF views
def read_lef_pins(paths, masters):
    pins = {}
    for path in paths:
        with open(path) as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1] if words[1] in masters else None
                    if name:
                        pins[name] = {}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins[name].pop(pin, None)
                    pin = None
                elif name and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise InputError(f"no LEF view of {missing}")
    return pins


# Views: sizes of cells and blocks, and the site
def read_lefs(paths):
    sizes = {}
    site = None
    for path in paths:
        with open(path) as handle:
            name = None
            in_site = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SITE" and len(words) == 2 and name is None:
                    in_site = True
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if in_site:
                        site = size
                        in_site = False
                    elif name:
                        sizes[name] = size
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    if site is None:
        raise InputError("no SITE in the LEF files")
    return sizes, site


# Layout
@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Layout:
    dbu: float = 0.0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special: list = field(default_factory=list)
    blockages: list = field(default_factory=list)


def def_statements(lines, start):
    statement = ""
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            if statement.strip():
                raise InputError(f"unended statement before {line}")
            return index
        statement += " " + line
        if line.endswith(";"):
            yield statement.strip()
            statement = ""
    raise InputError("a DEF section without its END")


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            layout.die = tuple(numbers[:4])
        elif words[0] == "ROW":
            layout.rows.append((float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
            sections[words[0]] = index + 1
    if "BLOCKAGES" in sections:
        for statement in def_statements(lines, sections["BLOCKAGES"]):
            match = re.match(r"^- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                layout.blockages.append(tuple(float(value) / layout.dbu for value in match.groups()))
    for needed in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if needed not in sections:
            raise InputError(f"{path} has no {needed} section")
    if not layout.dbu or not layout.die or not layout.rows:
        raise InputError(f"{path} lacks units, die area or rows")
    scale = 1.0 / layout.dbu
    layout.die = tuple(value * scale for value in layout.die)
    layout.rows = [(x * scale, y * scale, count, step * scale) for x, y, count, _, step in layout.rows]

    component = re.compile(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
    for statement in def_statements(lines, sections["COMPONENTS"]):
        match = component.match(statement)
        if not match:
            raise InputError(f"unparsed component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        if status == "UNPLACED":
            layout.components[name] = Component(name, master, status, 0.0, 0.0, "N")
        else:
            layout.components[name] = Component(name, master, status, float(x) * scale, float(y) * scale, orient)

    for statement in def_statements(lines, sections["PINS"]):
        match = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise InputError(f"unparsed pin: {statement[:80]}")
        pin = Pin(match.group(1), match.group(2))
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pin.direction = direction.group(1) if direction else ""
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if layer and placed:
            pin.layer = layer.group(1)
            pin.x = float(placed.group(1)) * scale
            pin.y = float(placed.group(2)) * scale
            pin.placed = True
        layout.pins[pin.name] = pin

    for statement in def_statements(lines, sections["NETS"]):
        match = re.match(r"^- (\S+)", statement)
        if not match:
            raise InputError(f"unparsed net: {statement[:80]}")
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        layout.nets[match.group(1)] = connections

    for statement in def_statements(lines, sections["SPECIALNETS"]):
        net = statement.split()[1]
        for segment in re.split(r"\+ ROUTED | NEW ", statement)[1:]:
            words = segment.split()
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                layout.special.append((net, words[0], float(words[1]) * scale,
                                       float(x0) * scale, float(y0) * scale, float(x1) * scale, float(y1) * scale))
    return layout


def layer_index(name):
    if name not in LAYER_ORDER:
        raise InputError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def bus_order(layout, names):
    """Ports by name, each bus from bit 0 upward, as the flow orders them."""
    ports = []
    for name in names:
        if name in layout.pins:
            ports.append(name)
            continue
        bits = sorted((int(match.group(1)), pin) for pin in layout.pins
                      if (match := re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)))
        if not bits:
            raise InputError(f"no port {name} in the layout")
        ports.extend(pin for _, pin in bits)
    return ports


def edge_of(layout, pin):
    x0, y0, x1, y1 = layout.die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.5 else "inside"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def core_box(layout, site):
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[0] + row[2] * row[3] for row in layout.rows)
    y1 = max(row[1] for row in layout.rows) + site[1]
    return x0, y0, x1, y1


def box_of(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def check_pins_placed(report, layout, max_layer):
    unplaced = [name for name, pin in layout.pins.items() if not pin.placed]
    report.check("pins placed", not unplaced, f"{len(layout.pins)} pins, unplaced: {unplaced[:5]}")
    high = [name for name, pin in layout.pins.items()
            if pin.placed and pin.net not in ("VDD", "VSS") and layer_index(pin.layer) > layer_index(max_layer)]
    report.check("pin layers", not high, f"signal pins at or below {max_layer}, above it: {high[:5]}")


def check_row_of_pins(report, layout, name, ports, edge, layers, descending):
    pins = [layout.pins[port] for port in ports]
    wrong_edge = [pin.name for pin in pins if edge_of(layout, pin) != edge]
    report.check(f"{name} side", not wrong_edge, f"{len(pins)} pins on the {edge} edge, elsewhere: {wrong_edge[:5]}")
    wrong_layer = [pin.name for pin in pins if pin.layer not in layers]
    report.check(f"{name} layers", not wrong_layer, f"on {sorted(layers)}, others: {wrong_layer[:5]}")
    along = [pin.y if edge in ("east", "west") else pin.x for pin in pins]
    steps = list(zip(along, along[1:]))
    out_of_order = [pins[index + 1].name for index, (a, b) in enumerate(steps) if (b >= a if descending else b <= a)]
    report.check(f"{name} order", not out_of_order, f"{'descending' if descending else 'ascending'} "
                 f"from {ports[0]} to {ports[-1]}, out of order: {out_of_order[:5]}")
    return along


def check_layers(report, settings, plan, layout):
    max_layer = settings["max_layer"]
    report.check("routing top layer", max_layer == plan["max_layer"],
                 f"settings {settings['min_layer']} to {max_layer}, the plan's top is {plan['max_layer']}")
    for kind in ("signal_layers", "clock_layers"):
        low, high = settings[kind].split("-")
        inside = layer_index(settings["min_layer"]) <= layer_index(low) and layer_index(high) <= layer_index(max_layer)
        report.check(f"{kind}", inside, f"{settings[kind]} within {settings['min_layer']}-{max_layer}")
    high = {wire[1] for wire in layout.special if layer_index(wire[1]) > layer_index(plan["supply_layer"])}
    report.check("supply layers", not high, f"grid at or below {plan['supply_layer']}, above it: {sorted(high)}")


def check_keepouts(report, layout, sizes, site, macros, halos):
    """Rows and placement blockages keep each macro's halo clear; legalized cells stay out of it."""
    halo_x, halo_y = halos
    keepouts = []
    for macro in macros:
        x0, y0, x1, y1 = box_of(layout.components[macro], sizes)
        keepouts.append((macro, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    tolerance = 0.001
    rows_in = [f"row at ({x:.3f}, {y:.3f})" for x, y, count, step in layout.rows for name, a, b, c, d in keepouts
               if x < c - tolerance and x + count * step > a + tolerance and y < d - tolerance and y + site[1] > b + tolerance]
    report.check("keep-out rows", not rows_in, f"no row within {halo_x} x {halo_y} um of a macro, "
                 f"{len(rows_in)} are, such as {rows_in[:2]}")
    unblocked = [name for name, a, b, c, d in keepouts
                 if not any(bx0 <= a + tolerance and by0 <= b + tolerance and bx1 >= c - tolerance and by1 >= d - tolerance
                            for bx0, by0, bx1, by1 in layout.blockages)]
    report.check("keep-out blockages", not unblocked, f"a placement blockage over each macro and its halo, "
                 f"missing for {unblocked[:3]}")
    row_ys = {round(y, 3) for _, y, _, _ in layout.rows}
    cells = [c for c in layout.components.values()
             if c.name not in macros and c.status != "UNPLACED" and not c.master.startswith("TAPCELL")]
    legal = all(round(c.y, 3) in row_ys for c in cells)
    inside = []
    for component in cells:
        x0, y0, x1, y1 = box_of(component, sizes)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if any(a < centre_x < c and b < centre_y < d for _, a, b, c, d in keepouts):
            inside.append(component.name)
    if legal:
        report.check("keep-out cells", not inside, f"no legalized cell in a macro or its halo, {len(inside)} are")
    else:
        report.check("keep-out cells", True, f"placement not legalized yet: {len(inside)} cell centres of global "
                     f"placement lie in halos, which the rows leave to legalization")


def check_scan(report, layout, settings, plan):
    report.check("scan chain count", int(settings["scan_chains"]) == plan["scan_chains"],
                 f"settings {settings['scan_chains']}, the plan {plan['scan_chains']}")
    plain = [c.name for c in layout.components.values() if re.match(r"(DFF|DHL|DLL|SDFL)", c.master)]
    report.check("scan flops", not plain, f"every flop an SDFH, plain ones: {plain[:5]}")
    # spare flops are held by the spare check: tied, and in no chain
    prefix = settings["spare_prefix"]
    flops = [c for c in layout.components.values()
             if c.master.startswith("SDFH") and not re.match(re.escape(prefix) + r"\d+_", c.name)]
    pins_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if layout.pins[pin].direction == "INPUT":
                    return ("PIN", pin)
            elif pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L"):
                return (instance, pin)
        return None

    # scan enable through buffers and pairs of inverters
    enable = settings["scan_enable"]
    wrong = []
    for flop in flops:
        net = pins_of.get((flop.name, "SE"))
        inversions = 0
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                break
            master = layout.components[source[0]].master
            if not re.match(r"(BUF|HB|INV)", master):
                source = None
                break
            inversions += master.startswith("INV")
            net = pins_of.get((source[0], "A"))
        if source != ("PIN", enable) or inversions % 2:
            wrong.append(flop.name)
    report.check("scan enable", not wrong, f"SE of {len(flops)} flops on {enable}, others: {wrong[:5]}")

    def source_through_buffers(net):
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or not re.match(r"(BUF|HB|INV)", layout.components[source[0]].master):
                return source
            net = pins_of.get((source[0], "A"))
        return None

    # chains: before stitching each SI is on its own flop's QN; after, chains run from scan_in
    sources = {flop.name: source_through_buffers(pins_of.get((flop.name, "SI"))) for flop in flops}
    own = [name for name, source in sources.items() if source == (name, "QN")]
    if len(own) == len(flops):
        report.check("scan chains", True, f"not stitched yet: each of {len(flops)} SI pins on its own flop's QN")
        return
    if own:
        report.check("scan chains", False, f"partly stitched: {len(own)} of {len(flops)} SI pins on their own QN")
        return
    follower = {}
    for name, source in sources.items():
        follower.setdefault(source, []).append(name)
    starts = sorted(key for key in follower if key and key[0] == "PIN")
    lengths = []
    unended = []
    for start in starts:
        length, current = 0, start
        while current in follower:
            length += 1
            current = (follower[current][0], "QN")
        lengths.append(length)
        scan_out = start[1].replace("scan_in", "scan_out")
        if scan_out not in layout.pins or source_through_buffers(layout.pins[scan_out].net) != current:
            unended.append(start[1])
    forks = [key for key, value in follower.items() if len(value) > 1]
    ok = len(starts) == plan["scan_chains"] and not forks and not unended and sum(lengths) == len(flops)
    report.check("scan chains", ok, f"{len(starts)} chains of {lengths} flops from {[s[1] for s in starts][:3]}..., "
                 f"{len(forks)} forks, {len(flops)} flops, not ending at their scan_out: {unended}")


def check_spares(report, settings, plan, layout, sizes, pins_of_master):
    """The spare groups against the plan: kinds and count, place on the lattice, tie-off, open
    outputs, and the bound from every logic cell to the nearest spare of each kind."""
    prefix = settings["spare_prefix"]
    cells = tcl_words(settings["spare_cells"])
    planned = {}
    for cell in cells:
        planned[cell] = planned.get(cell, 0) + 1
    report.check("spare group mix", planned == SPARE_GROUP and settings["spare_tie"] == SPARE_TIE,
                 f"settings {planned} with {settings['spare_tie']}, the plan {SPARE_GROUP} with {SPARE_TIE}")

    groups = {}
    strays = []
    for component in layout.components.values():
        if not re.match(re.escape(prefix) + r"\d+_", component.name):
            continue
        match = re.fullmatch(re.escape(prefix) + r"(\d+)_(tie|(\w+?)_(\d+))", component.name)
        if not match:
            strays.append(component.name)
            continue
        groups.setdefault(int(match.group(1)), []).append(component)
    report.check("spare names", not strays, f"every spare named {prefix}G_KIND_N or {prefix}G_tie, others: {strays[:5]}")

    wrong_mix = []
    for number, members in sorted(groups.items()):
        mix = {}
        ties = [c for c in members if c.master == SPARE_TIE and c.name.endswith("_tie")]
        for component in members:
            if component not in ties:
                mix[component.master] = mix.get(component.master, 0) + 1
        if mix != SPARE_GROUP or len(ties) != 1:
            wrong_mix.append(number)
    count = plan["spare_groups"]
    report.check("spare groups", len(groups) == count and not wrong_mix,
                 f"{len(groups)} groups (the plan {count}), each of {sum(SPARE_GROUP.values())} spares and a tie cell; "
                 f"groups with another mix: {wrong_mix[:5]}")

    loose = [c.name for members in groups.values() for c in members if c.status != "FIXED"]
    report.check("spares fixed", not loose, f"every spare and tie cell FIXED, others: {loose[:5]}")

    # each group on its own lattice point: within half its width in x, and within the rows that
    # the flow searches in y
    x0, y0, pitch_x, pitch_y = (float(value) for value in tcl_words(settings["spare_lattice"]))
    row_height = float(settings["row_height"])
    reach_y = (float(settings["spare_row_search"]) + 0.5) * row_height
    taken = {}
    off = []
    centres = {}
    worst = (0.0, 0.0)
    for number, members in groups.items():
        boxes = [box_of(c, sizes) for c in members]
        centre_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        centre_y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        centres[number] = (centre_x, centre_y)
        i = round((centre_x - x0) / pitch_x)
        j = round((centre_y - y0) / pitch_y)
        dx, dy = centre_x - (x0 + i * pitch_x), centre_y - (y0 + j * pitch_y)
        half_width = (max(b[2] for b in boxes) - min(b[0] for b in boxes)) / 2
        if abs(dx) > half_width or abs(dy) > reach_y or (i, j) in taken:
            off.append(number)
        taken[(i, j)] = number
        worst = (max(worst[0], abs(dx)), max(worst[1], abs(dy)))
    report.check("spare lattice", not off,
                 f"one group a lattice point, each within half its width in x and {reach_y:.3f} um in y of it "
                 f"({worst[0]:.2f} and {worst[1]:.2f} um at most); off: {off[:5]}")

    # every input on the group's tie net, which the group's tie cell drives, and every output open
    pins_on = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins_on[(instance, pin)] = net
    untied = []
    driven = []
    for number, members in groups.items():
        tie = next((c for c in members if c.name.endswith("_tie")), None)
        tie_net = pins_on.get((tie.name, "L")) if tie else None
        if tie_net is None or sum(1 for i, p in layout.nets[tie_net] if (i, p) == (tie.name, "L")) != 1:
            untied.append(f"{prefix}{number}_tie")
            continue
        for component in members:
            if component is tie:
                continue
            for pin, direction in pins_of_master[component.master].items():
                net = pins_on.get((component.name, pin))
                if direction == "INPUT" and net != tie_net:
                    untied.append(f"{component.name}/{pin}")
                elif direction == "OUTPUT" and net is not None:
                    driven.append(f"{component.name}/{pin}")
        loads = [c for c in layout.nets[tie_net] if c[0] != tie.name]
        if any(not i.startswith(f"{prefix}{number}_") for i, _ in loads):
            untied.append(f"{tie_net}: loads outside the group")
    report.check("spare tie-off", not untied, f"every spare input on its group's tie net, others: {untied[:5]}")
    report.check("spare outputs open", not driven, f"no spare output on a net, on one: {driven[:5]}")

    # the bound from every logic cell to the nearest spare of each kind
    bound = plan["spare_bound_um"]
    by_kind = {}
    for members in groups.values():
        for component in members:
            if component.master in SPARE_GROUP:
                box = box_of(component, sizes)
                by_kind.setdefault(component.master, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    logic = [c for c in layout.components.values()
             if c.status != "UNPLACED" and not re.match(re.escape(prefix) + r"\d+_", c.name) and not PHYSICAL.match(c.master)
             and c.master in sizes and c.master not in ("fakeram_256x128", "mfc_pipe")]
    far = 0.0
    far_cell = ""
    for component in logic:
        box = box_of(component, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for spots in by_kind.values():
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in spots)
            if nearest > far:
                far, far_cell = nearest, component.name
    report.check("spare reach", bool(by_kind) and far <= bound,
                 f"every one of {len(logic)} logic cells within {far:.1f} um of a spare of each kind "
                 f"(the plan {bound:.0f} um), farthest {far_cell}")


def check_pipe(report, settings, plan, layout, sizes, site):
    core = core_box(layout, site)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    report.check("core size", True, f"{core_width:.3f} x {core_height:.3f} um, die {layout.die[2]:.3f} x {layout.die[3]:.3f} um")
    report.check("utilization setting", float(settings["utilization"]) == plan["utilization"],
                 f"settings {settings['utilization']}, the plan {plan['utilization']}")
    aspect = core_height / core_width
    report.check("aspect ratio", abs(aspect - plan["aspect_ratio"]) < 0.05, f"{aspect:.3f}, the plan {plan['aspect_ratio']}")

    # utilization: cells, taps and macros over the core; the growth still to come is allowed below
    cell_area = macro_area = tap_area = 0.0
    for component in layout.components.values():
        width, height = sizes[component.master]
        if component.master.startswith("TAPCELL"):
            tap_area += width * height
        elif component.master == plan["sram_master"]:
            macro_area += width * height
        else:
            cell_area += width * height
    area = core_width * core_height
    measured = (cell_area + tap_area + macro_area) / area
    growth = float(settings["cell_growth"]) * cell_area / (1 + float(settings["cell_growth"])) / area
    low, high = plan["utilization"] - growth - 0.01, plan["utilization"] + 0.01
    report.check("utilization", low <= measured <= high,
                 f"{100 * measured:.1f}% (cells {cell_area:.0f}, taps {tap_area:.0f}, macros {macro_area:.0f} um2 "
                 f"over {area:.0f}), allowed {100 * low:.1f} to {100 * high:.1f}% before the tree and repair")

    # SRAMs: columns against the west edge, pins facing across the channel, read data mid-column
    places = tcl_dict(settings["sram_places"])
    srams = {}
    for component in layout.components.values():
        if component.master == plan["sram_master"]:
            key = re.search(r"u_sram\d+", component.name)
            srams[key.group(0) if key else component.name] = component
    report.check("SRAM count", len(srams) == plan["srams"] and set(srams) == set(places),
                 f"{sorted(srams)} against the settings' {sorted(places)}")
    width, height = sizes[plan["sram_master"]]
    outer_x = core[0]
    inner_x = outer_x + width + float(settings["sram_channel"])
    for key, component in sorted(srams.items()):
        if key not in places:
            continue
        column, row, orientation = tcl_words(places[key])
        x0, y0, x1, y1 = box_of(component, sizes)
        expected_x = outer_x if column == "outer" else inner_x
        expected_y = core[1] if row == "lower" else core[3] - height
        report.check(f"{key} place", abs(x0 - expected_x) < 0.01 and abs(y0 - expected_y) < 0.2 and
                     component.status in ("FIXED", "LOCKED", "FIRM") and core[0] <= x0 and x1 <= core[2] and
                     core[1] <= y0 and y1 <= core[3],
                     f"{component.status} at ({x0:.3f}, {y0:.3f}), the {column} column, {row} row")
        faces = PIN_SIDE.get(component.orient)
        report.check(f"{key} orientation", component.orient == DEF_ORIENT[orientation] and
                     faces == ("east" if column == "outer" else "west") and
                     FLIPPED_IN_Y[component.orient] == (row == "lower"),
                     f"{component.orient}, pins facing {faces}, read data toward the column's middle")
    report.check("SRAM channel", abs(float(settings["sram_channel"]) - plan["sram_channel"]) <= 1.0,
                 f"{settings['sram_channel']} um, the plan about {plan['sram_channel']}")
    halo_x, halo_y = (float(value) for value in tcl_words(settings["sram_row_halo"]))
    check_keepouts(report, layout, sizes, site, [c.name for c in srams.values()], (halo_x, halo_y))

    # pins: buses on the east edge north to south, clock, reset and scan on the north edge
    check_pins_placed(report, layout, settings["max_layer"])
    east = bus_order(layout, tcl_words(settings["east_ports"]))
    check_row_of_pins(report, layout, "east pins", east, "east", plan["east_layers"], descending=True)
    groups = {"header": "hdr_", "registers": "reg_", "events": "evt_", "results": "res_"}
    spans = {}
    for group, prefix in groups.items():
        ys = [layout.pins[port].y for port in east if port.startswith(prefix)]
        spans[group] = (min(ys), max(ys))
    ordered = all(spans[a][0] > spans[b][1] for a, b in zip(list(groups), list(groups)[1:]))
    report.check("east groups", ordered, ", ".join(f"{g} {lo:.1f}-{hi:.1f}" for g, (lo, hi) in spans.items()))
    north = bus_order(layout, tcl_words(settings["north_ports"]))
    check_row_of_pins(report, layout, "north pins", north, "north", {settings["north_layer"]}, descending=True)
    rest = set(layout.pins) - set(east) - set(north) - {"VDD", "VSS"}
    report.check("all pins placed by the plan", not rest, f"pins outside the lists: {sorted(rest)[:5]}")


def check_top(report, settings, plan, layout, sizes, site):
    x0, y0, x1, y1 = layout.die
    report.check("die size", True, f"{x1 - x0:.3f} x {y1 - y0:.3f} um")
    places = tcl_dict(settings["pipe_places"])
    pipes = {}
    for component in layout.components.values():
        if component.master == plan["pipe_master"]:
            key = re.search(r"u_pipe\d+", component.name)
            pipes[key.group(0) if key else component.name] = component
    report.check("pipe count", len(pipes) == plan["pipes"] and set(pipes) == set(places),
                 f"{sorted(pipes)} against the settings' {sorted(places)}")
    boxes = {}
    for key, component in sorted(pipes.items()):
        column, row, orientation = tcl_words(places[key])
        box = box_of(component, sizes)
        boxes[key] = (column, row, box)
        faces = "east" if component.orient in ("N", "FS") else "west"
        report.check(f"{key} orientation", component.orient == DEF_ORIENT[orientation] and
                     faces == ("east" if column == "west" else "west") and component.status in ("FIXED", "FIRM", "LOCKED"),
                     f"{component.orient} in the {row}-{column} corner, buses facing {faces}")
    by_place = {(column, row): box for column, row, box in boxes.values()}
    if len(by_place) != 4:
        report.check("pipe places", False, f"{sorted(by_place)}")
        return
    limit = plan["max_channel"]
    channels = {
        "west north-south": by_place[("west", "north")][1] - by_place[("west", "south")][3],
        "east north-south": by_place[("east", "north")][1] - by_place[("east", "south")][3],
        "west edge": min(by_place[("west", r)][0] for r in ("north", "south")) - x0,
        "east edge": x1 - max(by_place[("east", r)][2] for r in ("north", "south")),
        "north edge": y1 - max(by_place[(c, "north")][3] for c in ("west", "east")),
        "south edge": min(by_place[(c, "south")][1] for c in ("west", "east")) - y0,
    }
    for name, width in channels.items():
        report.check(f"channel {name}", 0 < width <= limit, f"{width:.3f} um, at most {limit}")
    spine_x0 = max(by_place[("west", r)][2] for r in ("north", "south"))
    spine_x1 = min(by_place[("east", r)][0] for r in ("north", "south"))
    report.check("spine", abs(spine_x1 - spine_x0 - plan["spine_width"]) <= 2.0,
                 f"{spine_x0:.3f} to {spine_x1:.3f} um, {spine_x1 - spine_x0:.3f} wide, the plan about {plan['spine_width']}")
    halo = float(tcl_words(settings["pipe_row_halo"])[0]), float(tcl_words(settings["pipe_row_halo"])[1])
    check_keepouts(report, layout, sizes, site, [c.name for c in pipes.values()], halo)

    # header buses on the north edge within the span over the spine, each in its pipe's order
    check_pins_placed(report, layout, settings["max_layer"])
    span = float(settings["header_span"])
    middle = (spine_x0 + spine_x1) / 2
    report.check("header span", span <= plan["max_header_span"],
                 f"{span} um about the spine's middle, the spine {spine_x1 - spine_x0:.1f} um, at most {plan['max_header_span']}")
    fields = tcl_words(settings["header_fields"])
    layers = set(tcl_words(settings["header_layers"]))
    previous_east = None
    for group in tcl_words(settings["header_groups"]):
        pipe = "u_pipe" + group[len("hdr"):]
        column = tcl_words(places[pipe])[0]
        ports = bus_order(layout, [f"{group}_{name}" for name in fields])
        along = check_row_of_pins(report, layout, f"{group} pins", ports, "north", layers, descending=(column == "east"))
        inside = all(middle - span / 2 - 0.5 <= x <= middle + span / 2 + 0.5 for x in along)
        report.check(f"{group} span", inside, f"{min(along):.2f} to {max(along):.2f} um, "
                     f"the span {middle - span / 2:.2f} to {middle + span / 2:.2f}")
        if previous_east is not None:
            report.check(f"{group} after the group before", min(along) > previous_east, f"starts at {min(along):.2f} um")
        previous_east = max(along)
    north = bus_order(layout, tcl_words(settings["north_ports_west"]) + tcl_words(settings["north_ports_middle"])
                      + tcl_words(settings["north_ports_east"]))
    wrong = [port for port in north if edge_of(layout, layout.pins[port]) != "north"]
    report.check("clock, reset and scan side", not wrong, f"{len(north)} pins on the north edge, elsewhere: {wrong[:5]}")
    south = bus_order(layout, tcl_words(settings["south_ports"]))
    check_row_of_pins(report, layout, "south pins", south, "south", set(tcl_words(settings["south_layers"])),
                      descending=False)
    headers = [p for g in tcl_words(settings["header_groups"]) for p in bus_order(layout, [f"{g}_{f}" for f in fields])]
    rest = set(layout.pins) - set(headers) - set(north) - set(south) - {"VDD", "VSS"}
    report.check("all pins placed by the plan", not rest, f"pins outside the lists: {sorted(rest)[:5]}")

    # the top's grid crosses the pipes only above their own layers
    low = []
    for net, layer, width, ax, ay, bx, by in layout.special:
        for key, (column, row, (px0, py0, px1, py1)) in boxes.items():
            if layer_index(layer) <= layer_index(plan["pipe_top_layer"]) and \
                    min(ax, bx) < px1 and max(ax, bx) > px0 and min(ay, by) < py1 and max(ay, by) > py0:
                low.append(f"{net} {layer} over {key}")
    report.check("grid over the pipes", not low, f"only above {plan['pipe_top_layer']}, below it: {low[:3]}")

    # M7 straps over each pipe stand symmetric about its middle, and mirrored and unmirrored pipes
    # meet the same nets at the same points of their own grid (within 0.01 um of rounding)
    def alike(first, second):
        return len(first) == len(second) and all(any(abs(a - b) < 0.01 for b in second) for a in first)

    patterns = {}
    for key, (column, row, (px0, py0, px1, py1)) in sorted(boxes.items()):
        centre = (px0 + px1) / 2
        offsets = {"VDD": [], "VSS": []}
        for net, layer, width, ax, ay, bx, by in layout.special:
            if layer == "M7" and ax == bx and px0 <= ax <= px1 and min(by, py1) - max(ay, py0) > (py1 - py0) / 2:
                offsets.setdefault(net, []).append(ax - centre)
        symmetric = all(alike(values, [-value for value in values]) for values in offsets.values())
        patterns[key] = {net: values if column == "west" else [-value for value in values]
                         for net, values in offsets.items()}
        report.check(f"{key} M7 straps", bool(offsets["VDD"]) and bool(offsets["VSS"]) and symmetric,
                     f"{len(offsets['VDD'])} VDD and {len(offsets['VSS'])} VSS straps across it, symmetric about its middle")
    first = next(iter(patterns.values()))
    same = all(alike(pattern[net], first[net]) for pattern in patterns.values() for net in first)
    report.check("pipes fed alike", same, "the same nets at the same points in every pipe's own coordinates")


def damage_spares(layout, settings, damage):
    """Spoils the first spare group in memory, for the check's self-test."""
    prefix = settings["spare_prefix"]
    members = [c for c in layout.components.values() if c.name.startswith(f"{prefix}0_")]
    if not members:
        raise InputError("self-test: the layout has no spare group 0")
    if damage == "untie":
        victim = next(c for c in members if c.master.startswith("NAND2"))
        for net, connections in layout.nets.items():
            if (victim.name, "A") in connections:
                connections.remove((victim.name, "A"))
                layout.nets.setdefault("self_test_net", []).append((victim.name, "A"))
                break
    elif damage == "move":
        pitch_x = float(tcl_words(settings["spare_lattice"])[2])
        for component in members:
            component.x += pitch_x * 0.3
    else:
        for component in members:
            del layout.components[component.name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(PLAN))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and block LEF files")
    parser.add_argument("--damage", choices=["untie", "move", "drop"],
                        help="self-test: one spare input taken off its tie net, one group moved by a pitch, or one group left out")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.setup)
        sizes, site = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
        missing = sorted({c.master for c in layout.components.values()} - set(sizes))
        if missing:
            raise InputError(f"no LEF size for {missing[:5]}")
        report = Report()
        plan = PLAN[arguments.block]
        check_layers(report, settings, plan, layout)
        if arguments.block == "mfc_pipe":
            check_pipe(report, settings, plan, layout, sizes, site)
        else:
            check_top(report, settings, plan, layout, sizes, site)
        check_scan(report, layout, settings, plan)
        if arguments.damage:
            damage_spares(layout, settings, arguments.damage)
        check_spares(report, settings, plan, layout, sizes, read_lef_pins(arguments.lef, SPARE_GROUP))
    except (InputError, KeyError, ValueError, OSError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    print(f"{'FAIL' if report.failures else 'PASS'} {arguments.block}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
