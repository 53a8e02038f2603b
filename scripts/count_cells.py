#!/usr/bin/env python3
"""Counts the cells of both levels' routed layouts by kind, against their synthesized netlists."""

import argparse
import hashlib
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

from check_targets import InputError, read_layout
from check_floorplan import PLAN, SPARE_GROUP

SPARE_GROUPS = {level: plan["spare_groups"] for level, plan in PLAN.items()}
SPARES_IN_GROUP = sum(SPARE_GROUP.values())

PIPE_MASTER = "mfc_pipe"

DEFAULTS = {
    "pipe_def": "build/mfc_pipe/final.def",
    "top_def": "build/mfc_top/final.def",
    "pipe_netlist": "build/mfc_pipe/synth.v",
    "top_netlist": "build/mfc_top/synth.v",
    "pipe_report": "build/signoff/mfc_pipe/report.json",
    "top_report": "build/signoff/mfc_top/report.json",
}
PIPE_VIEW = "build/mfc_pipe/views/mfc_pipe.lef"

# Kinds in table order; the first group makes up the placed cells that sign-off counts
PLACED_KINDS = [
    ("logic", "synthesized logic"),
    ("rebuilt_logic", "logic rebuilt by setup repair"),
    ("scan_flops", "scan flops"),
    ("plain_flops", "plain flops"),
    ("clock_gates", "clock gates"),
    ("ties", "tie cells"),
    ("clock_tree", "clock tree buffers"),
    ("clock_delay", "clock delay cells"),
    ("hold_buffers", "hold buffers"),
    ("repair_buffers", "repair buffers"),
    ("port_buffers", "port buffers"),
    ("spares", "spare cells"),
    ("spare_ties", "spare tie cells"),
]
PHYSICAL_KINDS = [
    ("taps", "tap cells"),
    ("decaps", "decap cells"),
    ("fillers", "filler cells"),
    ("macros", "SRAM macros"),
    ("blocks", "pipe blocks"),
]
KIND_NAMES = dict(PLACED_KINDS + PHYSICAL_KINDS)

# Names that the layout stages give the cells they add
ADDED_NAMES = [
    (re.compile(r"clkbuf_\S+"), "clock_tree"),
    (re.compile(r"\S+_delay\d+"), "clock_delay"),
    (re.compile(r"hold\d+"), "hold_buffers"),
    (re.compile(r"(rebuffer|load_slew|max_length)\d+"), "repair_buffers"),
    (re.compile(r"(input|output)\d+"), "port_buffers"),
    (re.compile(r"scan_(in|out)_buffer_\d+"), "port_buffers"),
    (re.compile(r"remap\d+"), "rebuilt_logic"),
    (re.compile(r"spare_\d+_tie"), "spare_ties"),
    (re.compile(r"spare_\d+_[A-Za-z0-9]+_\d+"), "spares"),
]
BUFFER_KINDS = {"clock_tree", "clock_delay", "hold_buffers", "repair_buffers", "port_buffers"}
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

# Hold buffers by the paths through them, in this order where a buffer lies on several
HOLD_PATHS = [
    ("input_ports", "from input ports"),
    ("output_ports", "to output ports"),
    ("macros", "into macros or pipe blocks"),
    ("scan_chains", "on scan chains (register to scan input)"),
    ("registers", "register to register"),
]


# Views: each master's LEF class and pin directions
def read_views(paths):
    classes = {}
    directions = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    classes[macro] = ""
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not classes:
        raise InputError(f"no MACRO in {paths}")
    return classes, directions


# Synthesized netlist: instance name to master, names as the layout writes them
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def read_netlist(path, design):
    instances = {}
    modules = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                modules.append(words[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if modules != [design]:
        raise InputError(f"{path} holds the modules {modules}, not {design} alone")
    if not instances:
        raise InputError(f"{path} has no instances")
    return instances


def plain_name(name):
    return name.replace("\\", "")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Kinds
def physical_kind(master, classes, blocks):
    kind = classes.get(master)
    if kind is None:
        raise InputError(f"no LEF for {master}")
    if kind.startswith("CORE WELLTAP"):
        return "taps"
    if kind.startswith("CORE SPACER"):
        return "decaps" if master.startswith("DECAP") else "fillers"
    if kind.startswith("BLOCK"):
        return "blocks" if master in blocks else "macros"
    if kind.startswith("CORE TIE"):
        return "ties"
    if kind == "CORE":
        return None
    raise InputError(f"{master} is of LEF class {kind!r}, which no kind counts")


def synthesized_kind(master, classes, blocks):
    kind = physical_kind(master, classes, blocks)
    if kind:
        return kind
    if SCAN_FLOP.match(master):
        return "scan_flops"
    if PLAIN_FLOP.match(master):
        return "plain_flops"
    if CLOCK_GATE.match(master):
        return "clock_gates"
    return "logic"


def layout_kind(name, master, synthesized, classes, blocks):
    """A placed instance's kind, by its synthesized name or by the name a layout stage gave it."""
    for pattern, kind in ADDED_NAMES[-2:]:
        if pattern.fullmatch(name) and name not in synthesized:
            return kind
    kind = physical_kind(master, classes, blocks)
    if kind:
        return kind
    if name in synthesized:
        kind = synthesized_kind(master, classes, blocks)
        before = synthesized_kind(synthesized[name], classes, blocks)
        # every plain flop of the netlist becomes its scan twin under the same name
        if kind != before and (before, kind) != ("plain_flops", "scan_flops"):
            raise InputError(f"{name} was synthesized as {synthesized[name]} ({KIND_NAMES[before]}) "
                             f"and is placed as {master} ({KIND_NAMES[kind]})")
        return kind
    for pattern, kind in ADDED_NAMES:
        if pattern.fullmatch(name):
            break
    else:
        raise InputError(f"{name} ({master}) is in no synthesized netlist and has a name of no known kind")
    if kind in BUFFER_KINDS and not BUFFER_MASTER.match(master):
        raise InputError(f"{name} is counted as {KIND_NAMES[kind]} but is a {master}, not a buffer or inverter")
    if kind == "rebuilt_logic" and (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or CLOCK_GATE.match(master)):
        raise InputError(f"{name} is counted as {KIND_NAMES[kind]} but is a {master}")
    return kind


# Connectivity: drivers and loads of every signal net
@dataclass
class Graph:
    masters: dict
    driver: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    inputs: dict = field(default_factory=dict)
    outputs: dict = field(default_factory=dict)


def build_graph(layout, directions):
    masters = {plain_name(name): component.master for name, component in layout.components.items()}
    graph = Graph(masters)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port = layout.pins.get(pin)
                if port is None:
                    raise InputError(f"net {net} connects to no port {pin}")
                if port.direction == "INPUT":
                    graph.driver[net] = ("PIN", pin)
                else:
                    graph.loads.setdefault(net, []).append(("PIN", pin))
                continue
            instance = plain_name(instance)
            if instance not in masters:
                raise InputError(f"net {net} connects to no component {instance}")
            direction = directions.get(masters[instance], {}).get(pin)
            if direction is None:
                raise InputError(f"{masters[instance]} has no pin {pin} in the LEF files")
            if direction == "OUTPUT":
                graph.driver[net] = (instance, pin)
                graph.outputs.setdefault(instance, []).append(net)
            else:
                graph.loads.setdefault(net, []).append((instance, pin))
                graph.inputs.setdefault(instance, []).append(net)
    return graph


def is_boundary(master, classes):
    return bool(SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or CLOCK_GATE.match(master)
                or classes.get(master, "").startswith("BLOCK"))


def hold_paths(graph, kinds, classes):
    """Each hold buffer's place, by where the paths through it start and end."""
    origins = {}
    ends = {}

    def origins_of(net):
        if net in origins:
            return origins[net]
        origins[net] = frozenset()
        source = graph.driver.get(net)
        if source is None:
            raise InputError(f"net {net} has no driver")
        if source[0] == "PIN":
            found = frozenset(["port"])
        elif is_boundary(graph.masters[source[0]], classes):
            found = frozenset(["register"])
        else:
            found = frozenset().union(*(origins_of(each) for each in graph.inputs.get(source[0], [])))
        origins[net] = found
        return found

    def ends_of(net):
        if net in ends:
            return ends[net]
        ends[net] = frozenset()
        found = set()
        for instance, pin in graph.loads.get(net, []):
            if instance == "PIN":
                found.add("port")
            elif classes.get(graph.masters[instance], "").startswith("BLOCK"):
                found.add("macro")
            elif is_boundary(graph.masters[instance], classes):
                found.add("scan input" if pin == "SI" else "register")
            else:
                for each in graph.outputs.get(instance, []):
                    found |= ends_of(each)
        ends[net] = frozenset(found)
        return ends[net]

    counts = {key: 0 for key, _ in HOLD_PATHS}
    for name, kind in kinds.items():
        if kind != "hold_buffers":
            continue
        if len(graph.inputs.get(name, [])) != 1 or len(graph.outputs.get(name, [])) != 1:
            raise InputError(f"hold buffer {name} has not one input and one output net")
        start = origins_of(graph.inputs[name][0])
        end = ends_of(graph.outputs[name][0])
        if "port" in start:
            counts["input_ports"] += 1
        elif "port" in end:
            counts["output_ports"] += 1
        elif "macro" in end:
            counts["macros"] += 1
        elif end == {"scan input"}:
            counts["scan_chains"] += 1
        else:
            counts["registers"] += 1
    return counts


def check_port_buffers(graph, kinds):
    """Every port buffer reaches its port, directly or through the buffers that repair put between them."""
    between = {"hold_buffers", "repair_buffers"}

    def from_port(net):
        while True:
            source = graph.driver.get(net, ("",))[0]
            if source == "PIN":
                return True
            if kinds.get(source) not in between:
                return False
            net = graph.inputs[source][0]

    def to_port(net):
        while True:
            loads = graph.loads.get(net, [])
            if any(load[0] == "PIN" for load in loads):
                return True
            if len(loads) != 1 or kinds.get(loads[0][0]) not in between:
                return False
            net = graph.outputs[loads[0][0]][0]

    for name, kind in kinds.items():
        if kind == "port_buffers" and not (from_port(graph.inputs[name][0]) or to_port(graph.outputs[name][0])):
            raise InputError(f"port buffer {name} is on no port's net")


# One level
def count_level(level, def_path, netlist_path, lef_paths, report_path):
    classes, directions = read_views(lef_paths)
    layout = read_layout(def_path, level)
    netlist = read_netlist(netlist_path, level)
    blocks = {PIPE_MASTER} if level != PIPE_MASTER else set()

    synthesized = {key: 0 for key in KIND_NAMES}
    for master in netlist.values():
        synthesized[synthesized_kind(master, classes, blocks)] += 1

    kinds = {}
    for name, component in layout.components.items():
        if component.status == "UNPLACED":
            raise InputError(f"{name} is not placed")
        kinds[plain_name(name)] = layout_kind(plain_name(name), component.master, netlist, classes, blocks)
    placed = {key: 0 for key in KIND_NAMES}
    for kind in kinds.values():
        placed[kind] += 1

    graph = build_graph(layout, directions)
    check_port_buffers(graph, kinds)
    result = {
        "def": def_path,
        "def_sha256": sha256_of(def_path),
        "netlist": netlist_path,
        "netlist_sha256": sha256_of(netlist_path),
        "synthesized": synthesized,
        "placed": placed,
        "hold_paths": hold_paths(graph, kinds, classes),
    }
    for column in ("synthesized", "placed"):
        counts = result[column]
        counts["total"] = sum(counts[key] for key, _ in PLACED_KINDS)
    result["synthesized"]["logic_cells"] = result["synthesized"]["total"] - result["synthesized"]["ties"]
    if report_path:
        result["signoff"] = read_signoff(report_path, level, result)
    return result


def read_signoff(path, level, result):
    """The sign-off report's cell figures, which must come from the same layout and netlist."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise InputError(f"{path} reports on {report.get('top')}, not {level}")
    inputs = set(report.get("inputs", {}).values())
    for key, label in (("def_sha256", "layout"), ("netlist_sha256", "synthesized netlist")):
        if result[key] not in inputs:
            raise InputError(f"{path} was made from another {label} than {result[key.replace('_sha256', '')]}")
    figures = {}
    for name in ("placed_cells", "logic_cells", "all_levels_cells"):
        value = report.get("figures", {}).get(name)
        if value is not None and (isinstance(value, bool) or not isinstance(value, int)):
            raise InputError(f"{path}: {name} is {value!r}")
        figures[name] = value
    if figures["placed_cells"] is None or figures["logic_cells"] is None:
        raise InputError(f"{path} has no placed_cells or logic_cells figure (verdict {report.get('verdict')})")
    return figures


# Both levels
def reconcile(levels, pipes):
    problems = []
    for level, result in levels.items():
        figures = result.get("signoff")
        if not figures:
            continue
        if result["placed"]["total"] != figures["placed_cells"]:
            problems.append(f"{level}: {result['placed']['total']} placed cells counted, "
                            f"{figures['placed_cells']} in the sign-off report")
        if result["synthesized"]["logic_cells"] != figures["logic_cells"]:
            problems.append(f"{level}: {result['synthesized']['logic_cells']} synthesized cells without ties, "
                            f"{figures['logic_cells']} logic cells in the sign-off report")
    # every planned spare group kept to the routed layout (doc/floorplan.rst, Spare cells)
    for level, result in levels.items():
        if "placed" not in result:
            continue
        groups = SPARE_GROUPS[level]
        if result["placed"]["spares"] != groups * SPARES_IN_GROUP or result["placed"]["spare_ties"] != groups:
            problems.append(f"{level}: {result['placed']['spares']} spares and {result['placed']['spare_ties']} spare "
                            f"tie cells placed, the plan {groups * SPARES_IN_GROUP} and {groups}")
    top_figures = levels["mfc_top"].get("signoff")
    if top_figures and top_figures["all_levels_cells"] is not None:
        total = pipes * levels["mfc_pipe"]["synthesized"]["logic_cells"] + levels["mfc_top"]["synthesized"]["logic_cells"]
        if total != top_figures["all_levels_cells"]:
            problems.append(f"all levels: {total} synthesized cells without ties, "
                            f"{top_figures['all_levels_cells']} in the top's sign-off report")
    return problems


def all_levels(levels, pipes):
    combined = {}
    for column in ("synthesized", "placed"):
        pipe = levels["mfc_pipe"][column]
        top = levels["mfc_top"][column]
        combined[column] = {key: pipes * pipe[key] + top[key] for key in pipe if key != "blocks"}
    return combined


def print_counts(levels, combined, pipes):
    columns = [("pipe", levels["mfc_pipe"]), ("top", levels["mfc_top"]), (f"{pipes} pipes and top", combined)]
    header = ["kind"] + [f"{label} {column}" for label, _ in columns for column in ("synthesized", "placed")]
    rows = [(name, key) for key, name in PLACED_KINDS] + [("total (sign-off's placed cells)", "total")]
    rows += [(f"{name} (not placed cells)", key) for key, name in PHYSICAL_KINDS]
    table = [header]
    for name, key in rows:
        line = [name]
        for _, result in columns:
            for column in ("synthesized", "placed"):
                value = result[column].get(key)
                line.append("" if value is None else f"{value:,}")
        table.append(line)
    widths = [max(len(line[index]) for line in table) for index in range(len(header))]
    for line in table:
        print("  ".join([line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]))

    print()
    for level, result in levels.items():
        hold = result["hold_paths"]
        print(f"{level} hold buffers: " + ", ".join(f"{hold[key]:,} {name}" for key, name in HOLD_PATHS))
    for level, result in levels.items():
        figures = result.get("signoff")
        if figures:
            print(f"{level} sign-off: {figures['placed_cells']:,} placed cells, {figures['logic_cells']:,} logic cells "
                  f"(synthesized cells without ties, {result['synthesized']['logic_cells']:,})")
        else:
            print(f"{level} sign-off: no report given, not reconciled")


def count(arguments):
    lef_paths = arguments.lef or default_lefs()
    levels = {
        "mfc_pipe": count_level("mfc_pipe", arguments.pipe_def, arguments.pipe_netlist, lef_paths,
                                arguments.pipe_report),
        "mfc_top": count_level("mfc_top", arguments.top_def, arguments.top_netlist, lef_paths, arguments.top_report),
    }
    pipes = levels["mfc_top"]["placed"]["blocks"]
    if pipes != levels["mfc_top"]["synthesized"]["blocks"] or pipes == 0:
        raise InputError(f"the top places {pipes} pipes and instantiates "
                         f"{levels['mfc_top']['synthesized']['blocks']}")
    return levels, pipes


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or (
        os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else None)
    if not platform:
        raise InputError("no --lef given and neither PLATFORM_DIR nor FLOW_HOME is set")
    cells = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return cells + [os.path.join(platform, "lef", "fakeram_256x128.lef"), PIPE_VIEW]


def write_json(path, levels, combined, pipes, problems, verdict):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump({"verdict": verdict, "problems": problems, "pipes": pipes, "levels": levels,
                   "all_levels": combined}, handle, indent=1)


# Self-test: bad copies of the pipe's inputs, each of which must fail with its own message
def edit_lines(source, target, edit):
    with open(source) as handle:
        lines = handle.read().split("\n")
    edit(lines)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def component_index(lines, pattern):
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    regex = re.compile(pattern)
    for index in range(start, len(lines)):
        if regex.search(lines[index]):
            return start, index
    raise InputError(f"no component matches {pattern}")


def add_component(text):
    def edit(lines):
        start, _ = component_index(lines, r"^\s*- ")
        lines[start] = f"COMPONENTS {int(lines[start].split()[1]) + 1} ;"
        lines.insert(start + 1, text)
    return edit


def set_master(pattern, master):
    def edit(lines):
        _, index = component_index(lines, pattern)
        words = lines[index].split(" ")
        position = words.index("-") + 2
        words[position] = master
        lines[index] = " ".join(words)
    return edit


def garble_component(lines):
    _, index = component_index(lines, r"^\s*- \S+ \S+ .*\+ PLACED")
    lines[index] = lines[index].replace("+ PLACED", "+ PLACE")


def drop_spare_group(lines):
    """Spare group 0 left out, as if a stage had removed it; nets may still name its pins."""
    start, _ = component_index(lines, r"^\s*- ")
    kept = [line for line in lines if not re.match(r"^\s*- spare_0_\S+ ", line)]
    dropped = len(lines) - len(kept)
    if not dropped:
        raise InputError("the layout has no spare group 0")
    lines[:] = kept
    lines[start] = f"COMPONENTS {int(lines[start].split()[1]) - dropped} ;"


def turn_filler(lines):
    _, index = component_index(lines, r"^\s*- FILLER_\S+ \S+ .*\) N ;$")
    lines[index] = lines[index][:-len("N ;")] + "FN ;"


def rename_instance(old, new):
    def edit(lines):
        token = re.compile(rf"(?<![\w$\\\[\]]){re.escape(old)}(?= )")
        for index, line in enumerate(lines):
            if old in line:
                lines[index] = token.sub(new, line)
    return edit


def edit_report(source, target, edit):
    with open(source) as handle:
        report = json.load(handle)
    edit(report)
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


def set_figure(name, value):
    def edit(report):
        report["figures"][name] = value
    return edit


def self_test_cases(arguments, work):
    """Each case: name, the inputs it replaces, how they are made, and the outcome and message it must give."""
    path = lambda name: os.path.join(work, name)
    pipe_def = arguments.pipe_def
    spare = "    - spare_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 10044 10800 ) N ;"
    # the good report's figures, and a repair buffer of the good layout, which the cases change
    with open(arguments.pipe_report) as handle:
        figures = json.load(handle)["figures"]
    placed, logic = int(figures["placed_cells"]), int(figures["logic_cells"])
    with open(pipe_def) as handle:
        repair_buffer = next((match.group(1) for match in map(re.compile(r"^\s*- (rebuffer\d+) ").match, handle)
                              if match), None)
    if repair_buffer is None:
        raise InputError(f"{pipe_def} has no repair buffer for the port buffer case")
    return [
        ("instance of no known kind", {"pipe_def": path("unknown_kind.def")},
         lambda: edit_lines(pipe_def, path("unknown_kind.def"), add_component(spare)),
         "ERROR", "spare_buffer_1 (BUFx2_ASAP7_75t_R) is in no synthesized netlist"),
        ("hold buffer that is a NAND gate", {"pipe_def": path("hold_nand.def")},
         lambda: edit_lines(pipe_def, path("hold_nand.def"), set_master(r"^\s*- hold\d+ ", "NAND2xp5_ASAP7_75t_R")),
         "ERROR", "is counted as hold buffers but is a NAND2xp5_ASAP7_75t_R"),
        ("synthesized gate placed as a flop", {"pipe_def": path("logic_flop.def")},
         lambda: edit_lines(pipe_def, path("logic_flop.def"), set_master(r"^\s*- _\d+_ (AND|OR)", "SDFHx1_ASAP7_75t_R")),
         "ERROR", "is placed as SDFHx1_ASAP7_75t_R (scan flops)"),
        ("port buffer on no port", {"pipe_def": path("port_buffer.def")},
         lambda: edit_lines(pipe_def, path("port_buffer.def"), rename_instance(repair_buffer, "input99999")),
         "ERROR", "port buffer input99999 is on no port"),
        ("unparsed component", {"pipe_def": path("garbled.def")},
         lambda: edit_lines(pipe_def, path("garbled.def"), garble_component),
         "ERROR", "unparsed component"),
        ("netlist missing", {"pipe_netlist": path("no_such_synth.v")}, lambda: None,
         "ERROR", "No such file"),
        ("report of another layout", {"pipe_def": path("turned_filler.def")},
         lambda: edit_lines(pipe_def, path("turned_filler.def"), turn_filler),
         "ERROR", "was made from another layout"),
        ("report of the top given for the pipe", {"pipe_report": arguments.top_report}, lambda: None,
         "ERROR", "reports on mfc_top, not mfc_pipe"),
        ("spare group gone", {"pipe_def": path("no_spare_group.def"), "pipe_report": ""},
         lambda: edit_lines(pipe_def, path("no_spare_group.def"), drop_spare_group),
         "FAIL", f"spare tie cells placed, the plan {SPARE_GROUPS['mfc_pipe'] * SPARES_IN_GROUP} and"),
        ("placed count one over", {"pipe_report": path("placed_over.json")},
         lambda: edit_report(arguments.pipe_report, path("placed_over.json"), set_figure("placed_cells", placed + 1)),
         "FAIL", f"mfc_pipe: {placed} placed cells counted, {placed + 1} in the sign-off report"),
        ("logic count one under", {"pipe_report": path("logic_under.json")},
         lambda: edit_report(arguments.pipe_report, path("logic_under.json"), set_figure("logic_cells", logic - 1)),
         "FAIL", f"{logic - 1} logic cells in the sign-off report"),
    ]


def run_pipe_case(arguments, lef_paths, overrides):
    """The pipe alone, with the good top's figures, so that every case reads one layout."""
    values = {key: getattr(arguments, key) for key in DEFAULTS}
    values.update(overrides)
    try:
        pipe = count_level("mfc_pipe", values["pipe_def"], values["pipe_netlist"], lef_paths, values["pipe_report"])
    except (InputError, OSError, ValueError, KeyError) as error:
        return "ERROR", f"{type(error).__name__}: {error}"
    problems = reconcile({"mfc_pipe": pipe, "mfc_top": {}}, 0)
    return ("FAIL", "; ".join(problems)) if problems else ("PASS", "")


def self_test(arguments):
    work = arguments.self_test
    os.makedirs(work, exist_ok=True)
    lef_paths = arguments.lef or default_lefs()
    cases = self_test_cases(arguments, work)
    for _, _, build, _, _ in cases:
        build()
    with ProcessPoolExecutor(max_workers=4) as pool:
        baseline = pool.submit(run_pipe_case, arguments, lef_paths, {})
        outcomes = [pool.submit(run_pipe_case, arguments, lef_paths, overrides) for _, overrides, *_ in cases]
        baseline = baseline.result()
        outcomes = [outcome.result() for outcome in outcomes]
    print(f"baseline: {baseline[0]} {baseline[1]}".rstrip())
    failures = 0 if baseline[0] == "PASS" else 1
    for (name, _, _, status, message), (result, detail) in zip(cases, outcomes):
        good = result == status and message in detail
        failures += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: {result} {detail}")
    print(f"SELF-TEST {'PASS' if not failures else 'FAIL'}: {len(cases)} bad inputs, "
          f"{failures} not caught as expected" + ("" if baseline[0] == "PASS" else ", and the good inputs failed"))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for key, default in DEFAULTS.items():
        parser.add_argument("--" + key.replace("_", "-"), dest=key, default=default)
    parser.add_argument("--lef", nargs="+", help="cell, SRAM and pipe LEF files (default: the platform's and the pipe view)")
    parser.add_argument("--json", help="also write the counts here")
    parser.add_argument("--self-test", metavar="DIR", help="build bad inputs in DIR and expect each to fail")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)
    if arguments.self_test:
        return self_test(arguments)
    try:
        levels, pipes = count(arguments)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"CELL COUNT ERROR: {type(error).__name__}: {error}")
        return 2
    combined = all_levels(levels, pipes)
    print_counts(levels, combined, pipes)
    problems = reconcile(levels, pipes)
    verdict = "FAIL" if problems else "PASS"
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"CELL COUNT {verdict}: " + ("placed and logic cells match sign-off at both levels" if not problems
                                       else f"{len(problems)} figures differ from sign-off"))
    if arguments.json:
        write_json(arguments.json, levels, combined, pipes, problems, verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
