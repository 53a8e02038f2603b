#!/usr/bin/env python3
"""Tables the pipe's port budgets beside the flat timing of each port group in each placed copy, and
fails where a group's minimum budget exceeds the least minimum delay that the top leaves at FF."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
SIDES = {"setup": "SS", "hold": "FF"}
GROUP_ORDER = ("hdr", "reg", "evt", "res", "scan")
DIRECTIONS = ("input", "output")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, where, text):
        self.items.append(f"{where}: {text}")


def budgets(config_path, faults):
    """{mode: {direction: [(patterns, (min_ps, max_ps))]}} from the [[timing.port]] entries."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("timing", {}).get("port", [])
    found = {}
    for entry in entries:
        for direction in DIRECTIONS:
            key = f"{direction}_ns"
            if key not in entry:
                continue
            low, high = entry[key]
            for mode in entry.get("modes", []):
                found.setdefault(mode, {}).setdefault(direction, []).append(
                    (entry["name"], (round(low * 1000), round(high * 1000))))
    if not found:
        faults.add(config_path, "no [[timing.port]] entry with modes and budgets")
    return found


def group_budget(rules, ports, where, faults):
    """The one budget of a group's ports; an entry that names a port wins over the "*" entry."""
    values = set()
    for port in ports:
        matched = [value for patterns, value in rules
                   if any(fnmatch.fnmatchcase(port, p) for p in patterns if p != "*")]
        if not matched:
            matched = [value for patterns, value in rules if "*" in patterns]
        if len(matched) != 1:
            faults.add(where, f"port {port} matches {len(matched)} budget entries")
            continue
        values.add(matched[0])
    if len(values) != 1:
        if values:
            faults.add(where, f"the group's ports have the budgets {sorted(values)}")
        return None
    return values.pop()


def read_run(run_dir, side, faults):
    where = str(run_dir)
    summary = run_dir / "summary.txt"
    if not summary.is_file():
        faults.add(where, "no summary.txt, so the run did not finish")
        return None
    lines = summary.read_text().splitlines()
    if not lines or lines[-1] != "finished":
        faults.add(where, "summary.txt does not end with 'finished'")
    corner = next((line.split()[1] for line in lines if re.fullmatch(r"corner \w+", line)), None)
    if corner != SIDES[side]:
        faults.add(where, f"{side} is read at {SIDES[side]}, but the run is at {corner}")

    groups = {}
    path = run_dir / "port_groups.txt"
    if not path.is_file():
        faults.add(where, "no port_groups.txt")
        return None
    rows = path.read_text().splitlines()
    if not rows or rows[0] != "group direction pins ports":
        faults.add(where, "port_groups.txt lacks its header line")
        return None
    for number, row in enumerate(rows[1:], 2):
        fields = row.split(" ")
        if len(fields) != 4 or fields[1] not in DIRECTIONS or not fields[2].isdigit():
            faults.add(where, f"port_groups.txt line {number} unparsed: {row!r}")
            continue
        groups[(fields[0], fields[1])] = (int(fields[2]), fields[3].split(","))

    slacks = {}
    path = run_dir / "ports.txt"
    if not path.is_file():
        faults.add(where, "no ports.txt")
        return None
    rows = path.read_text().splitlines()
    if not rows or rows[0] != "side group direction copy slack_ps startpoint endpoint":
        faults.add(where, "ports.txt lacks its header line")
        return None
    for number, row in enumerate(rows[1:], 2):
        fields = row.split(" ")
        if len(fields) != 7 or not re.fullmatch(NUMBER + "|none", fields[4]):
            faults.add(where, f"ports.txt line {number} unparsed: {row!r}")
            continue
        if fields[0] != side:
            continue
        key = (fields[1], fields[2], fields[3])
        if key in slacks:
            faults.add(where, f"ports.txt repeats {side} {' '.join(key)}")
        slacks[key] = None if fields[4] == "none" else (float(fields[4]), fields[5], fields[6])
    minimum = {}
    path = run_dir / "port_minimum.txt"
    if not path.is_file():
        faults.add(where, "no port_minimum.txt")
        return None
    rows = path.read_text().splitlines()
    if not rows or rows[0] != "group direction copy pin minimum_delay_ps slack_ps mean_arrival_ps":
        faults.add(where, "port_minimum.txt lacks its header line")
        return None
    for number, row in enumerate(rows[1:], 2):
        fields = row.split(" ")
        if (len(fields) != 7 or fields[1] not in DIRECTIONS
                or not all(re.fullmatch(NUMBER, value) for value in fields[4:])):
            faults.add(where, f"port_minimum.txt line {number} unparsed: {row!r}")
            continue
        key = (fields[0], fields[1])
        value = (float(fields[4]), fields[3])
        if key not in minimum or value[0] < minimum[key][0]:
            minimum[key] = value
    return {"groups": groups, "slacks": slacks, "minimum": minimum}


def ordered(groups):
    def rank(key):
        prefix, direction = key
        position = GROUP_ORDER.index(prefix) if prefix in GROUP_ORDER else len(GROUP_ORDER)
        return (position, prefix, DIRECTIONS.index(direction))
    return sorted(groups, key=rank)


def parse_runs(values, side):
    runs = {}
    for value in values:
        mode, _, folder = value.partition("=")
        if not mode or not folder:
            raise SystemExit(f"--{side} takes MODE=FOLDER, not {value!r}")
        runs[mode] = Path(folder)
    return runs


def cell(value):
    return "no path" if value is None else f"{value[0]:.1f}"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True, help="the pipe's sign-off configuration")
    parser.add_argument("--setup", action="append", default=[], help="MODE=FOLDER of a flat run at SS")
    parser.add_argument("--hold", action="append", default=[], help="MODE=FOLDER of a flat run at FF")
    parser.add_argument("--out", type=Path, required=True, help="the reStructuredText table to write")
    options = parser.parse_args()

    faults = Faults()
    rules = budgets(options.config, faults)
    runs = {"setup": parse_runs(options.setup, "setup"), "hold": parse_runs(options.hold, "hold")}
    modes = list(runs["setup"])
    if not modes or sorted(modes) != sorted(runs["hold"]):
        faults.add("arguments", f"setup runs for {sorted(runs['setup'])}, hold runs for {sorted(runs['hold'])}")
    for mode in sorted(set(rules) - set(modes)):
        faults.add("arguments", f"no run for the budgets of mode {mode}")

    read = {}
    for side, by_mode in runs.items():
        for mode, folder in by_mode.items():
            read[(side, mode)] = read_run(folder, side, faults)

    # every run sees the same groups and the same copies
    groups = None
    copies = None
    for (side, mode), run in read.items():
        if run is None:
            continue
        run_copies = sorted({key[2] for key in run["slacks"]})
        if groups is None:
            groups, copies = run["groups"], run_copies
        elif run["groups"] != groups or run_copies != copies:
            faults.add(f"{side} {mode}", "port groups or copies differ from the other runs")
    groups = groups or {}
    copies = copies or []
    if groups and len(copies) != 4:
        faults.add("runs", f"{len(copies)} copies of the pipe, not four")

    rows = []
    group_rows = []
    for prefix, direction in ordered(groups):
        pins, ports = groups[(prefix, direction)]
        group_rows.append([f"``{prefix}`` {direction}s", ", ".join(f"``{port}``" for port in ports), str(pins)])
        for mode in modes:
            where = f"{mode} {prefix} {direction}"
            budget = group_budget(rules.get(mode, {}).get(direction, []), ports, where, faults)
            row = [f"``{prefix}`` {direction}s", mode,
                   "none" if budget is None else str(budget[1]), "none" if budget is None else str(budget[0])]
            for side in SIDES:
                run = read.get((side, mode))
                for copy in copies:
                    key = (prefix, direction, copy)
                    if run is None or key not in run["slacks"]:
                        faults.add(where, f"no {side} figure for {copy}")
                        row.append("missing")
                        continue
                    value = run["slacks"][key]
                    row.append(cell(value))
                    if value is None:
                        faults.add(where, f"no {side} path through {copy}'s pins")
                    elif value[0] < 0:
                        faults.add(where, f"{side} {value[0]:.1f} ps in {copy}, {value[1]} to {value[2]}")
            # the least minimum delay that the top leaves at any pin of the group in the four
            # copies, at FF, which the budget may not exceed
            run = read.get(("hold", mode))
            least = None if run is None else run["minimum"].get((prefix, direction))
            if least is None:
                faults.add(where, "no minimum delay measured at FF")
                row.append("missing")
            else:
                row.append(f"{least[0]:.1f}")
                if budget is not None and budget[0] > least[0]:
                    faults.add(where, f"the minimum budget {budget[0]} ps exceeds the {least[0]:.1f} ps "
                               f"that the top leaves at {least[1]} at FF")
            rows.append(row)

    header = ["group", "mode", "budget max", "budget min"] + [
        f"{side} {copy}" for side in SIDES for copy in copies] + ["least minimum delay at FF"]
    text = [".. Generated by scripts/pipe_budgets.py from the flat timing runs; rebuild with make pipe-budgets.", ""]
    text += rst_table("Pipe port groups", ["group", "ports", "pins"], group_rows)
    text += rst_table("Budgets outside the pipe, the worst slack in each copy, setup at SS and hold at FF, and the "
                      "least minimum delay that the top leaves at any pin of the group in the four copies at FF, in ps",
                      header, rows)
    options.out.write_text("\n".join(text))

    print("".join(f"{name:>16}" for name in header))
    for row in rows:
        print("".join(f"{value.replace('``', ''):>16}" for value in row))
    for fault in faults.items:
        print(f"FAIL {fault}")
    if faults.items:
        print(f"pipe budgets: {len(faults.items)} faults")
        return 1
    print(f"pipe budgets: every port group of every copy meets timing; table in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
