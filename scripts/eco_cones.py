#!/usr/bin/env python3
"""Finds the logic that a functional ECO must bring from the patched netlist into the layout.

Both gate-level netlists are simulated on the same random values, given by name to every
register, macro, clock gate and input port, and each net gets the values that it takes. A
register or macro pin whose values differ between the two netlists, or that belongs to a new
register, is changed. Its fan-in cone in the patched netlist is written out, cut wherever a
net takes the values of a frozen net, so that the ECO reuses the frozen net's driver where the
layout still has it. Matching values are a strong hint, not a proof: the equivalence check of
the finished layout is the proof.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
# Values come in blocks of 512 patterns, each with its own chance of a one at every leaf, so
# that wide AND and OR terms also see both values. A net that takes one value in nearly every
# pattern is never matched to a frozen net: a first trial matched such a net of the walker to
# a frozen net of another function, which the equivalence check of the finished layout found.
BLOCK = 512
ONE_CHANCES = ((1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or"))
PATTERNS = BLOCK * len(ONE_CHANCES)
MASK = (1 << PATTERNS) - 1
LEAST_OF_EACH = 64
# names that the layout stages give the buffers and inverters they add
LAYOUT_BUFFER = re.compile(r"(rebuffer|load_slew|max_length|hold|input|output)\d+")


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions on their pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        expression = "MASK" if text == "1" else "0"
                    else:
                        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell + "/" + pin, "eval")
    return functions


def random_block(name, index):
    return int.from_bytes(hashlib.sha512(f"{name} {index}".encode()).digest(), "big")


def random_values(name):
    values = 0
    for block, (terms, kind) in enumerate(ONE_CHANCES):
        part = random_block(name, (block, 0))
        for term in range(1, terms):
            other = random_block(name, (block, term))
            part = part & other if kind == "and" else part | other
        values |= part << (block * BLOCK)
    return values


def well_mixed(values):
    ones = bin(values).count("1")
    return LEAST_OF_EACH <= ones <= PATTERNS - LEAST_OF_EACH


def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, and the ports with their directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = unescape(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [part for part in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = normal_net(bit)
            elif net:
                pins[pin] = normal_net(net)
        cells[unescape(name)] = (master, pins)
    return cells, ports


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    match = re.fullmatch(r"(\S+?)\s*\[\s*(\d+)\s*\]", net)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return net


class Design:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.leaf = {}
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.signatures = {}

    def is_boundary(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def signature(self, net):
        """The values that a net takes, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signatures[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) != "input":
                    raise SystemExit(f"net {current} has no driver")
                self.signatures[current] = random_values("port " + current)
                self.leaf[current] = "port " + current
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if self.is_boundary(name):
                self.signatures[current] = random_values(f"register {name} {pin}")
                self.leaf[current] = f"register {name} {pin}"
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"]
            waiting = [n for n in inputs if n not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                raise SystemExit(f"no function for {master}/{pin}")
            values = {p: self.signatures[n] for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}
            values["MASK"] = MASK
            self.signatures[current] = eval(self.functions[master][pin], {}, values) & MASK
            stack.pop()
        return self.signatures[net]


def tcl_value(value):
    """A Tcl dict or list for the layout script, which has no JSON reader."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return tcl_word(str(value).lower() if isinstance(value, bool) else str(value))


def tcl_word(text):
    if re.search(r"[{}\\\n]", text):
        raise SystemExit(f"a name holds a brace or backslash: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="the frozen layout's netlist")
    parser.add_argument("--ignore-ports", nargs="*", default=[],
                        help="output ports that layout rewires, such as the scan outputs")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True, help="JSON file of the changed cones")
    parser.add_argument("--tcl", help="the same as a Tcl dict, for the layout script")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    frozen = Design(args.frozen, directions, functions)
    patched = Design(args.patched, directions, functions)
    if frozen.ports != patched.ports:
        raise SystemExit("the patched netlist's ports differ from the frozen layout's")

    # frozen nets by their values, each with the cell pin or port that drives it. A net that a
    # layout stage's buffer or inverter drives is not reused: that cell was sized for the frozen
    # loads alone. On the layout with spare cells, one repair inverter sized for one load took six
    # loads of the new hash cones, and the hash register missed setup by 37 ps (runs/spares).
    frozen_nets = {}
    for net in sorted(set(frozen.driver) | set(frozen.loads)):
        if net in ("1'b0", "1'b1"):
            continue
        if net in frozen.driver and LAYOUT_BUFFER.fullmatch(frozen.driver[net][0]) \
                and re.match(r"(BUF|INV|HB)", frozen.cells[frozen.driver[net][0]][0]):
            continue
        values = frozen.signature(net)
        if not well_mixed(values) or values in frozen_nets:
            continue
        if net in frozen.driver:
            cell, pin = frozen.driver[net]
            frozen_nets[values] = {"net": net, "cell": cell, "pin": pin}
        else:
            frozen_nets[values] = {"net": net, "port": net}

    # changed register and macro pins, and output ports
    roots = []
    added = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched.is_boundary(name):
            continue
        old = frozen.cells.get(name)
        if old is None:
            added.append({"name": name, "master": master, "pins": pins})
        elif not frozen.is_boundary(name):
            raise SystemExit(f"{name} is a {old[0]} in the frozen netlist and a {master} in the patched one")
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                continue
            if old is None or old[1].get(pin) is None or frozen.signature(old[1][pin]) != patched.signature(net):
                roots.append({"cell": name, "pin": pin, "net": net, "new": old is None})
    removed = sorted(name for name in frozen.cells if frozen.is_boundary(name) and name not in patched.cells)
    for port, direction in sorted(patched.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_ports):
            continue
        if direction == "output" and frozen.signature(port) != patched.signature(port):
            roots.append({"port": port, "net": port})

    # the cones behind them, cut at nets that the frozen netlist also has
    cone = {}
    reused = {}
    leaves = {}
    stack = [root["net"] for root in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = patched.signature(net)
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"cone net {net} is a constant")
        if net in patched.leaf:
            leaves[net] = patched.leaf[net]
            continue
        if signature in frozen_nets and not any(r["net"] == net for r in roots):
            reused[net] = frozen_nets[signature]
            continue
        name, _ = patched.driver[net]
        master, pins = patched.cells[name]
        cone[name] = {"master": master, "pins": pins}
        for pin, input_net in pins.items():
            if directions[master][pin] != "OUTPUT":
                stack.append(input_net)

    result = {
        "roots": roots,
        "added_registers": added,
        "removed_registers": removed,
        "cone_cells": cone,
        "reused_nets": reused,
        "leaves": leaves,
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/eco_cones.py from the two netlists\n")
            out.write("set cones " + tcl_value(result) + "\n")
    print(f"eco cones: {len(roots)} changed pins on {len({r.get('cell', r.get('port')) for r in roots})} "
          f"registers and ports, {len(added)} new and {len(removed)} removed registers, "
          f"{len(cone)} cells to bring in, {len(reused)} nets reused, {len(leaves)} leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
