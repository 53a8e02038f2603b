#!/usr/bin/env python3
"""Finds a metal-only patch: the fewest two-input fixes on nets of the start layout that give its
changed registers the next state of the patched netlist.

Both gate-level netlists are simulated on the same values, as in the flow-label ECO's cone
search, but the bytes that the change is about take chosen values (--field, --value): random
bytes almost never hit a 16-bit compare. A register pin whose values differ is a root. A fix
puts op(n, m) in place of net n at those of its loads that reach roots alone, where op is AND or
OR, m or its complement is another net of the start layout, and the new values must keep every
pattern that already matches and mend those that the fix can mend. Fixes are chosen one at a
time, the one that mends the most patterns first, until every root matches. Matching values are
a strong hint, not a proof: the equivalence check of the finished layout is the proof.
"""

import argparse
import json
import re
import sys

import eco_cones
from eco_cones import Design, read_lef_directions, read_liberty_functions

# The flow-label ECO's 2,560 patterns are too few here: a fix found on them once left one pattern
# in 2,560 wrong on fresh values. Each round is another 2,560 patterns of the same kind.
ROUNDS = 8
PLAIN_VALUES = eco_cones.random_values

OPS = ("and", "or")


def widen(rounds, seed):
    """Signatures of rounds times the flow-label ECO's patterns, each round drawn on its own."""
    plain = PLAIN_VALUES
    eco_cones.PATTERNS = eco_cones.BLOCK * len(eco_cones.ONE_CHANCES) * rounds
    eco_cones.MASK = (1 << eco_cones.PATTERNS) - 1
    eco_cones.LEAST_OF_EACH = 64 * rounds
    width = eco_cones.BLOCK * len(eco_cones.ONE_CHANCES)

    def values(name):
        word = 0
        for index in range(rounds):
            word |= plain(f"{name} seed {seed} round {index}") << (index * width)
        return word
    eco_cones.random_values = values


def directed_values(fields, values, leaves, seed):
    """Per-pattern values of the chosen fields, and the leaf values that put them into the bits.
    Each leaf pattern (the input register, a window slot) draws its own values: with one draw for
    both, a fix that read the slot's bits where the input register's were selected matched every
    pattern and failed the equivalence check."""
    import random
    chooser = random.Random(seed)
    patterns = eco_cones.PATTERNS
    bits = []
    for _ in leaves:
        words = {}
        for field in fields:
            drawn = [chooser.choice(values) if chooser.random() < 0.85 else chooser.getrandbits(16)
                     for _ in range(patterns)]
            for bit in range(16):
                # the ethertype's high byte comes first on the wire
                index = field + (bit - 8 if bit >= 8 else 8 + bit)
                word = 0
                for pattern, value in enumerate(drawn):
                    word |= ((value >> bit) & 1) << pattern
                words[index] = word
        bits.append(words)
    plain = eco_cones.random_values

    def leaf_values(name):
        for pattern, words in zip(leaves, bits):
            match = re.fullmatch(pattern, name)
            if match and int(match.group("bit")) in words:
                word = words[int(match.group("bit"))]
                return (~word & eco_cones.MASK) if match.group("pin").startswith("QN") else word
        return plain(name)
    return leaf_values


class Cone:
    """The start netlist's logic in front of the roots, simulated with some load pins overridden."""

    def __init__(self, design, root_pins):
        self.design = design
        self.roots = root_pins
        self.cells = {}
        stack = [design.cells[cell][1][pin] for cell, pin in root_pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in design.driver:
                continue
            seen.add(net)
            cell, _ = design.driver[net]
            if design.is_boundary(cell):
                continue
            self.cells[cell] = design.cells[cell]
            master, pins = design.cells[cell]
            stack.extend(n for p, n in pins.items() if design.directions[master][p] != "OUTPUT")
        self.nets = seen
        self.order = self.topological()
        self.pure = self.pure_pins()

    def topological(self):
        order, state = [], {}
        for start in self.cells:
            stack = [(start, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell):
                    continue
                state[cell] = 1
                stack.append((cell, True))
                master, pins = self.cells[cell]
                for pin, net in pins.items():
                    if self.design.directions[master][pin] == "OUTPUT":
                        continue
                    driver = self.design.driver.get(net)
                    if driver and driver[0] in self.cells and not state.get(driver[0]):
                        stack.append((driver[0], False))
        return order

    def output_net(self, cell):
        master, pins = self.cells[cell]
        outputs = [n for p, n in pins.items() if self.design.directions[master][p] == "OUTPUT"]
        return outputs[0]

    def pure_pins(self):
        """Load pins (cell, pin) whose every path ends at a root pin."""
        roots = set(self.roots)
        pure_net = {}

        def net_is_pure(net):
            if net in pure_net:
                return pure_net[net]
            pure_net[net] = False
            if net in self.design.ports:
                return False
            result = True
            for cell, pin in self.design.loads.get(net, []):
                if self.design.is_boundary(cell):
                    result = result and (cell, pin) in roots
                elif cell in self.cells:
                    result = result and net_is_pure(self.output_net(cell))
                else:
                    result = False
            pure_net[net] = result
            return result

        pins = {}
        for net in self.nets:
            for cell, pin in self.design.loads.get(net, []):
                if (cell, pin) in roots or (cell in self.cells and net_is_pure(self.output_net(cell))):
                    pins.setdefault(net, []).append((cell, pin))
        return pins

    def simulate(self, overrides, fixes=()):
        """Root values with load pins (cell, pin) given other values, after the fixes so far."""
        values = {}
        design = self.design

        def value_of(net):
            if net in values:
                return values[net]
            return design.signature(net)

        pin_values = dict(overrides)
        for fix in fixes:
            for load in fix["pins"]:
                pin_values.setdefault(load, fix["value"])
        for cell in self.order:
            master, pins = self.cells[cell]
            inputs = {}
            output = None
            for pin, net in pins.items():
                if design.directions[master][pin] == "OUTPUT":
                    output = (pin, net)
                else:
                    inputs[pin] = pin_values.get((cell, pin), value_of(net))
            inputs["MASK"] = eco_cones.MASK
            values[output[1]] = eval(design.functions[master][output[0]], {}, inputs) & eco_cones.MASK
        result = {}
        for cell, pin in self.roots:
            net = design.cells[cell][1][pin]
            result[(cell, pin)] = pin_values.get((cell, pin), value_of(net))
        return result

    def fix_value(self, fix, fixes):
        """A fix's output, with the fixes before it in place."""
        n = self.net_value(fix["n"], fixes)
        m = self.net_value(fix["m"], fixes)
        if fix["invert_m"]:
            m = ~m & eco_cones.MASK
        return n & m if fix["op"] == "and" else n | m

    def net_value(self, net, fixes):
        if not fixes:
            return self.design.signature(net)
        # a net in the cone may itself sit behind an earlier fix
        values = {}
        pin_values = {}
        for fix in fixes:
            for load in fix["pins"]:
                pin_values[load] = fix["value"]
        design = self.design
        for cell in self.order:
            master, pins = self.cells[cell]
            inputs = {}
            output = None
            for pin, name in pins.items():
                if design.directions[master][pin] == "OUTPUT":
                    output = (pin, name)
                else:
                    inputs[pin] = pin_values.get((cell, pin), values.get(name, design.signature(name)))
            inputs["MASK"] = eco_cones.MASK
            values[output[1]] = eval(design.functions[master][output[0]], {}, inputs) & eco_cones.MASK
        return values.get(net, design.signature(net))


def held_nets(def_path, held):
    """Nets of the start layout with a wire or via on a held layer, which the fixes may not touch."""
    layers = set(held)
    found = set()
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{def_path} has no NETS section")
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        words = statement.split()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words) and words[index + 1] in layers:
                found.add(match.group(1).replace("\\", ""))
                break
            if word in layers and index > 0 and words[index - 1] == ")":
                found.add(match.group(1).replace("\\", ""))
                break
    return found


def component_places(def_path):
    """The place of each component of the start layout, in database units."""
    places = {}
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{def_path} has no COMPONENTS section")
    for statement in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"{def_path}: no placed component read")
    return places


def field_support(design, nets, pattern):
    """For each net, the registers of the chosen fields that it depends on."""
    support = {}

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            if current not in design.driver:
                support[current] = frozenset()
                stack.pop()
                continue
            cell, _ = design.driver[current]
            if design.is_boundary(cell):
                support[current] = frozenset([cell]) if re.fullmatch(pattern, cell) else frozenset()
                stack.pop()
                continue
            master, pins = design.cells[cell]
            inputs = [n for p, n in pins.items() if design.directions[master][p] != "OUTPUT"]
            waiting = [n for n in inputs if n not in support]
            if waiting:
                stack.extend(waiting)
                continue
            support[current] = frozenset().union(*[support[n] for n in inputs])
            stack.pop()
        return support[net]
    return {net: of(net) for net in nets}


def find_fixes(cone, targets, masks, limit, held=frozenset(), narrow=None, sources=None, blocked=None):
    fixes = []
    for _ in range(limit):
        now = cone.simulate({}, fixes)
        wrong = 0
        for root, value in now.items():
            wrong |= value ^ targets[root]
        if not wrong:
            return fixes, 0
        best = None
        for net, pins in sorted(cone.pure.items()):
            if net in held or (narrow is not None and net not in narrow):
                continue
            # a net that a fix already replaced at its loads takes no second fix there
            if any(fix["n"] == net for fix in fixes):
                continue
            value = cone.net_value(net, fixes)
            flipped = ~value & eco_cones.MASK
            after = cone.simulate({pin: flipped for pin in pins}, fixes)
            mended = eco_cones.MASK
            for root, root_value in after.items():
                mended &= ~(root_value ^ targets[root])
            must_keep = ~wrong & eco_cones.MASK
            must_keep &= ~(mended)  # right both ways: either value serves
            must_flip = wrong & mended
            if not must_flip:
                continue
            for m_net, m_value in masks:
                if m_net == net or m_net in held or (narrow is not None and m_net not in narrow):
                    continue
                if sources is not None and sources[m_net] != sources[net]:
                    continue
                if blocked is not None and blocked(net, m_net):
                    continue
                for invert in (False, True):
                    m = (~m_value & eco_cones.MASK) if invert else m_value
                    for op in OPS:
                        new = value & m if op == "and" else value | m
                        if (new ^ value) & must_keep:
                            continue
                        gained = bin(must_flip & (new ^ value)).count("1")
                        if gained and (best is None or gained > best[0]):
                            best = (gained, {"n": net, "m": m_net, "invert_m": invert, "op": op,
                                             "pins": sorted(pins), "value": new})
        if best is None:
            return fixes, bin(wrong).count("1")
        fixes.append(best[1])
    now = cone.simulate({}, fixes)
    wrong = 0
    for root, value in now.items():
        wrong |= value ^ targets[root]
    return fixes, bin(wrong).count("1")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start layout's netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--field", type=int, action="append", required=True,
                        help="bit index of the low bit of the first byte of a 16-bit field that takes chosen values")
    parser.add_argument("--value", action="append", required=True, help="a chosen field value, such as 0x9100")
    parser.add_argument("--neighbours", action="store_true",
                        help="draw each chosen value's sixteen one-bit neighbours too, as often as the value itself")
    parser.add_argument("--leaf", action="append", required=True,
                        help="regular expression of a leaf that holds a field bit, with groups 'bit' and 'pin'")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF")
    parser.add_argument("--held", nargs="+", required=True,
                        help="layers and vias that must keep their shapes, as the DEF names them")
    parser.add_argument("--bit-registers", help="regular expression of the registers that hold the fields' bits; "
                        "each net that a fix joins then depends on at most one bit of them, from either register, "
                        "so that a fix masks one bit with another and never stands in for a whole compare")
    parser.add_argument("--pair", nargs=2, metavar=("FIRST", "SECOND"),
                        help="parts of the names of two registers that hold the same field bits, one selected at a time")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=6, help="most fixes")
    parser.add_argument("--out", required=True, help="JSON file of the fixes")
    parser.add_argument("--tcl", help="the same as a Tcl dict, for the layout stage")
    args = parser.parse_args()

    def draw(seed):
        """Both netlists on one draw of values, with the register pins that differ."""
        widen(ROUNDS, seed)
        chosen = [int(v, 0) for v in args.value]
        if args.neighbours:
            # each value as often as all its neighbours together
            chosen = [v for v in chosen for _ in range(16)] + [v ^ (1 << b) for v in chosen for b in range(16)]
        eco_cones.random_values = directed_values(args.field, chosen, args.leaf, seed)
        start = Design(args.start, directions, functions)
        patched = Design(args.patched, directions, functions)
        if start.ports != patched.ports:
            raise SystemExit("the patched netlist's ports differ from the start layout's")
        targets = {}
        for name, (master, pins) in sorted(patched.cells.items()):
            if not patched.is_boundary(name):
                continue
            old = start.cells.get(name)
            if old is None or not start.is_boundary(name):
                raise SystemExit(f"register {name} is new or changed in kind: no metal-only change makes it")
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    continue
                value = patched.signature(net)
                if start.signature(old[1][pin]) != value:
                    targets[(name, pin)] = value
        for port, direction in patched.ports.items():
            if direction == "output" and not port.startswith("scan_out") and start.signature(port) != patched.signature(port):
                raise SystemExit(f"output port {port} changes: this search handles register pins alone")
        return start, patched, targets

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    start, patched, targets = draw(args.seed)
    roots = sorted(targets)
    if not roots:
        raise SystemExit("no register pin changes: the chosen values do not reach the change")
    print(f"eco metal: {len(roots)} changed register pins: {', '.join(f'{c}/{p}' for c, p in roots)}")

    held = held_nets(args.def_file, args.held)
    print(f"eco metal: {len(held)} nets of the start layout have wires on {', '.join(args.held)} and stay as they are")
    cone = Cone(start, roots)
    masks = []
    seen = set()
    for net in sorted(cone.nets | {n for c in cone.cells.values() for n in c[1].values()}):
        if net in ("1'b0", "1'b1") or net in held:
            continue
        # The fields' bytes reach the compares only when the window selects them, which random
        # control values seldom do: a byte's own nets take few ones, and the flow-label ECO's
        # measure of a well-mixed net (64 of each value a round) left them all out.
        value = start.signature(net)
        ones = bin(value).count("1")
        if 32 <= ones <= eco_cones.PATTERNS - 32:
            masks.append((net, value))
    print(f"eco metal: {len(cone.cells)} cells in front of them, {len(cone.pure)} nets with loads that reach "
          f"them alone, {len(masks)} nets to draw on, {eco_cones.PATTERNS} patterns")
    narrow = None
    if args.bit_registers:
        nets = set(cone.pure) | {net for net, _ in masks}
        support = field_support(start, nets, args.bit_registers)
        bit = lambda name: re.search(r"\[(\d+)\][^\[]*$", name).group(1)
        narrow = {net for net in nets if len({bit(cell) for cell in support[net]}) == 1}
        # the registers that a net reads its bit from: a fix joins two nets that read theirs from
        # the same registers, so that the mask follows the same selection as the bit it masks
        sources = {net: frozenset(re.sub(r"\[\d+\][^\[]*$", "", cell) for cell in support[net]) for net in nets}
        print(f"eco metal: {len(narrow)} nets depend on one bit of the fields")
    def twin_nets(n, m):
        """The nets of the same fix on the other register of the pair, or None where n and m are
        not both bits of one register of the pair."""
        first, second = args.pair
        names = []
        for net in (n, m):
            driver = start.driver.get(net)
            if not driver or not start.is_boundary(driver[0]):
                return None
            cell, pin = driver
            for one, other in ((first, second), (second, first)):
                if one in cell:
                    twin_cell = cell.replace(one, other)
                    if twin_cell in start.cells:
                        names.append(start.cells[twin_cell][1].get(pin))
                    break
        if len(names) != 2 or None in names:
            return None
        return names

    # A fix between bits of one register of the pair is taken only where the same fix on the
    # other register can be made too: on the ECO'd pipe laid out with the 3T + P(H) rule, the
    # search took a fix whose twin had wires on a held layer, went on without the twin, and
    # the result failed the equivalence check on all four changed registers.
    # The twin's m may be read from another net of the start layout with the same value, or the
    # complement, on every pattern, where m itself has wires on a held layer (the input
    # register's outputs run on M5 to the window). The equivalence check proves the result.
    unheld_by_value = {}
    for net, value in masks:
        unheld_by_value.setdefault(value, []).append(net)

    def twin_m_source(twin_m, invert):
        """(net, invert) that gives twin_m's value without a held net, or None."""
        if twin_m not in held:
            return twin_m, invert
        # first the output of a buffer or an inverter on twin_m itself, which is its value or its
        # complement by structure
        for cell, _ in sorted(start.loads.get(twin_m, [])):
            master, pins = start.cells[cell]
            kind = re.match(r"(BUF|INV)x", master)
            outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
            if kind and len(outputs) == 1 and outputs[0] not in held:
                return outputs[0], invert if kind.group(1) == "BUF" else not invert
        value = start.signature(twin_m)
        same = sorted(unheld_by_value.get(value, []))
        if same:
            return same[0], invert
        other = sorted(unheld_by_value.get(~value & eco_cones.MASK, []))
        if other:
            return other[0], not invert
        return None

    blocked = None
    if args.pair:
        def blocked(n, m):
            names = twin_nets(n, m)
            if names is None:
                return False
            return names[0] in held or not cone.pure.get(names[0]) or twin_m_source(names[1], False) is None
    fixes, wrong = find_fixes(cone, targets, masks, args.limit, held, narrow, sources if args.bit_registers else None,
                              blocked)
    if wrong:
        for fix in fixes:
            print(f"eco metal: found {fix['op']}({fix['n']}, {'~' if fix['invert_m'] else ''}{fix['m']}) into "
                  f"{', '.join(f'{c}/{p}' for c, p in fix['pins'])}")
        raise SystemExit(f"eco metal: {len(fixes)} fixes leave {wrong} patterns wrong")
    for fix in fixes:
        print(f"eco metal: {fix['op']}({fix['n']}, {'~' if fix['invert_m'] else ''}{fix['m']}) into "
              f"{', '.join(f'{c}/{p}' for c, p in fix['pins'])}")

    # A fix between bits of one register that holds the fields is made between the same bits of
    # the other too: the fields' bytes come from the input register or the window slot, one at a
    # time, and the control that selects the input register's bytes is so rare under random
    # values that a fix on the slot's bits alone matched every pattern and failed the
    # equivalence check.
    if args.pair:
        first, second = args.pair
        twins = []
        for fix in fixes:
            names = twin_nets(fix["n"], fix["m"])
            if names is None:
                continue
            twin_n, twin_m = names
            source = twin_m_source(twin_m, fix["invert_m"])
            if twin_n in held or source is None:
                raise SystemExit(f"eco metal: the same fix on the other register would join {twin_n} and {twin_m}, "
                                 f"and one of them has wires on a held layer")
            if source[0] != twin_m:
                print(f"eco metal: the same fix on the other register reads {'~' if source[1] != fix['invert_m'] else ''}"
                      f"{source[0]} for {twin_m}, which has wires on a held layer")
            twin_m, twin_invert = source
            pins = cone.pure.get(twin_n)
            if not pins:
                raise SystemExit(f"eco metal: the same fix on the other register: {twin_n} has no loads that "
                                 f"reach the changed registers alone")
            if any(f["n"] == twin_n for f in fixes + twins):
                continue
            twin = {"n": twin_n, "m": twin_m, "invert_m": twin_invert, "op": fix["op"], "pins": sorted(pins)}
            twin["value"] = cone.fix_value(twin, fixes + twins)
            twins.append(twin)
            print(f"eco metal: {twin['op']}({twin_n}, {'~' if twin['invert_m'] else ''}{twin_m}) into "
                  f"{', '.join(f'{c}/{p}' for c, p in twin['pins'])}, the same fix on the other register")
        fixes = fixes + twins

    # A fix reads m from the nearest of the nets that carry m's value on every pattern, under the
    # same structure rules as the search, so that its new wire is short: the wire that a change
    # adds switches on every cycle that its net does.
    places = component_places(args.def_file)

    def wire_to(net, loads):
        points = [places[cell] for cell, _ in ([start.driver[net]] if net in start.driver else []) + start.loads.get(net, [])
                  if cell in places]
        if not points:
            return None
        return sum(min(abs(x - lx) + abs(y - ly) for x, y in points) for lx, ly in loads)

    by_value = {}
    for net, value in masks:
        by_value.setdefault(value, []).append(net)
    for fix in fixes:
        loads = [places[cell] for cell, _ in fix["pins"] if cell in places]
        if not loads:
            continue
        value = start.signature(fix["m"])
        first = wire_to(fix["m"], loads)
        best = (first, fix["m"])
        for net in sorted(by_value.get(value, [])):
            if net in (fix["m"], fix["n"]) or (narrow is not None and net not in narrow):
                continue
            if args.bit_registers and sources[net] != sources[fix["n"]]:
                continue
            wire = wire_to(net, loads)
            if wire is not None and (best[0] is None or wire < best[0]):
                best = (wire, net)
        if best[1] != fix["m"]:
            print(f"eco metal: the fix on {fix['n']} reads {best[1]} for {fix['m']}, the same value on every "
                  f"pattern, {best[0] / 1000:.1f} um from its loads for "
                  f"{'no place' if first is None else f'{first / 1000:.1f} um'}")
            fix["m"] = best[1]

    # the fixes on a fresh draw, which the search never saw
    check_start, check_patched, changed = draw(args.seed + 1000)
    if not set(changed) <= set(roots):
        raise SystemExit(f"eco metal: a fresh draw changes other register pins: {sorted(set(changed) - set(roots))[:5]}")
    check_targets = {(cell, pin): check_patched.signature(check_patched.cells[cell][1][pin]) for cell, pin in roots}
    check_cone = Cone(check_start, roots)
    applied = []
    for fix in fixes:
        entry = dict(fix)
        entry["value"] = check_cone.fix_value(entry, applied)
        applied.append(entry)
    wrong = 0
    for root, value in check_cone.simulate({}, applied).items():
        wrong |= value ^ check_targets[root]
    if wrong:
        raise SystemExit(f"eco metal: the fixes leave {bin(wrong).count('1')} patterns of a fresh draw wrong")
    print(f"eco metal: the fixes hold on a fresh draw of {eco_cones.PATTERNS} patterns")

    complements = {value: net for net, value in masks}
    result = []
    for fix in fixes:
        entry = {key: fix[key] for key in ("n", "m", "invert_m", "op")}
        entry["pins"] = [list(pin) for pin in fix["pins"]]
        # start nets that carry the complement of n or m on every pattern, so that the stage can
        # build the fix from fewer spares; the equivalence check proves the result
        for key in ("n", "m"):
            complement = complements.get(~start.signature(fix[key]) & eco_cones.MASK)
            if complement:
                entry[f"{key}_complement"] = complement
        result.append(entry)
    with open(args.out, "w") as out:
        json.dump({"roots": [list(r) for r in roots], "fixes": result}, out, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/eco_metal.py from the start layout's and the patched netlist\n")
            out.write("set metal_fixes " + eco_cones.tcl_value(result) + "\n")
    print(f"eco metal: {len(fixes)} fixes make every changed register pin match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
