#!/usr/bin/env python3
"""Holds the flat timing of the top and its pipe copies to zero negative slack.

A miss that can't be met stands as a row of the open-items list (--listed), keyed
NAME:MODE_CORNER:SIDE, whose reason starts with its figure, as in '-24.6 ps at 4 endpoints'. The
run's slack faults on that side then print as a listed miss, as long as the worst slack and the
count of failing endpoints are no worse than the row's figure and nothing fails across a pipe's
boundary. A row whose run no longer fails, or whose figure can't be read, is a fault."""

import argparse
import re
import sys
from pathlib import Path

SIDES = ("setup", "hold")
CLASSES = ("pipe_to_top", "top_to_pipe", "pipe_to_port", "port_to_pipe", "pipe_to_pipe", "pipe_to_same_pipe")

# Every pipe exchanges data with the top's registers both ways, so these classes must have paths;
# paths between a pipe and a port of the top, or from pipe to pipe, need not exist.
REQUIRED_CLASSES = ("pipe_to_top", "top_to_pipe")

PATH_REPORTS = ("setup_paths.txt", "hold_paths.txt", "boundary_setup_paths.txt", "boundary_hold_paths.txt")

NUMBER = r"-?\d+(?:\.\d+)?"

# summary lines: key pattern and value pattern
SUMMARY_LINES = [
    (r"mode", r"\w+"),
    (r"corner", r"\w+"),
    (r"copies", r"\d+"),
    (r"unannotated_drivers", r"\d+"),
    (r"partially_unannotated_drivers", r"\d+"),
    (r"unannotated_drivers_\S+", r"\d+"),
    (r"drivers_\S+", r"\d+"),
    (r"(?:setup|hold)_(?:wns|tns)_ps", NUMBER),
    (r"(?:setup|hold)_violations", r"\d+"),
    (r"mean_clock_arrival_ps_\S+", NUMBER),
    (r"boundary_(?:setup|hold)_wns_ps_(?:%s)" % "|".join(CLASSES), NUMBER + "|none"),
    (r"pipe_(?:setup|hold)_wns_ps_\S+", NUMBER),
    (r"run_seconds", NUMBER),
    (r"peak_memory_mb", NUMBER),
]

# Lines of a full path report
PATH_LINES = [
    r"",
    r"-+",
    r"Startpoint: \S+.*",
    r"Endpoint: \S+.*",
    r"\s+\(.*\)",
    r"Path Group: \S+",
    r"Path Type: (?:max|min)",
    r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description",
    r"\s*(?:%s\s+)+\S.*" % NUMBER,
]
SLACK_LINE = re.compile(r"\s*(%s)\s+slack \((MET|VIOLATED)\)" % NUMBER)


class Faults:
    def __init__(self):
        self.items = []
        self.slack = {}

    def add(self, run, text, side=None):
        """A fault; side names a slack fault that a listed miss of that side may cover."""
        self.items.append(f"{run}: {text}")
        if side:
            self.slack.setdefault((run, side), []).append(len(self.items) - 1)


LISTED_FIGURE = re.compile(r"(-\d+(?:\.\d+)?) ps at (\d+) endpoints?\b")


def read_listed(path, name, faults):
    """The rows of the open-items list for NAME: {(run, side): (slack, endpoints, reason)}."""
    listed = {}
    if not path.is_file():
        faults.add("listed", f"missing open-items list {path}")
        return listed
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":")
        if parts[0] != name:
            continue
        if len(parts) != 3 or parts[2] not in SIDES:
            faults.add("listed", f"{path} line {number}: key {key} is not {name}:MODE_CORNER:SIDE")
            continue
        figure = LISTED_FIGURE.match(reason.strip())
        if not figure:
            faults.add("listed", f"{path} line {number}: the reason does not start with its figure, "
                       "'SLACK ps at N endpoints'")
            continue
        listed[(parts[1], parts[2])] = (float(figure.group(1)), int(figure.group(2)), reason.strip())
    return listed


def read_lines(path, faults, run):
    if not path.is_file():
        faults.add(run, f"missing report {path}")
        return None
    return path.read_text().splitlines()


def read_summary(run_dir, faults):
    run = run_dir.name
    lines = read_lines(run_dir / "summary.txt", faults, run)
    if lines is None:
        faults.add(run, "no summary, so the run did not finish")
        return None
    if not lines or lines[-1] != "finished":
        faults.add(run, "summary does not end with 'finished'")
    summary = {}
    for number, line in enumerate(lines[:-1], 1):
        parts = line.split(" ")
        matched = len(parts) == 2 and any(
            re.fullmatch(key, parts[0]) and re.fullmatch(value, parts[1]) for key, value in SUMMARY_LINES)
        if not matched:
            faults.add(run, f"summary line {number} unparsed: {line!r}")
            continue
        if parts[0] in summary:
            faults.add(run, f"summary line {number} repeats {parts[0]}")
        summary[parts[0]] = parts[1]
    return summary


def number(summary, key, faults, run):
    if key not in summary:
        faults.add(run, f"summary lacks {key}")
        return None
    if summary[key] == "none":
        return None
    return float(summary[key])


def check_summary(run_dir, summary, faults):
    run = run_dir.name
    figures = {}
    if f"{summary.get('mode')}_{summary.get('corner')}" != run:
        faults.add(run, f"summary is of mode {summary.get('mode')} at {summary.get('corner')}")

    # parasitics of every copy
    copies = sorted(key[len("drivers_"):] for key in summary if key.startswith("drivers_"))
    figures["copies"] = copies
    if not copies or int(summary.get("copies", -1)) != len(copies):
        faults.add(run, f"summary gives {summary.get('copies')} copies and drivers of {len(copies)}")
    for key in ["unannotated_drivers", "partially_unannotated_drivers", "unannotated_drivers_top"] + [
            f"unannotated_drivers_{copy}" for copy in copies]:
        value = number(summary, key, faults, run)
        if value:
            faults.add(run, f"{key} is {value:.0f}")
    for copy in copies:
        if float(summary[f"drivers_{copy}"]) == 0:
            faults.add(run, f"{copy} has no drivers")

    # design slack
    for side in SIDES:
        wns = number(summary, f"{side}_wns_ps", faults, run)
        tns = number(summary, f"{side}_tns_ps", faults, run)
        count = number(summary, f"{side}_violations", faults, run)
        if wns is not None and wns < 0:
            faults.add(run, f"{side} WNS {wns:.1f} ps", side)
        if tns is not None and tns < 0:
            faults.add(run, f"{side} TNS {tns:.1f} ps", side)
        if count:
            faults.add(run, f"{side} fails at {count:.0f} endpoints", side)
        figures[side] = (wns, tns, count)

        for kind in CLASSES:
            key = f"boundary_{side}_wns_ps_{kind}"
            slack = number(summary, key, faults, run)
            if key in summary and slack is None and kind in REQUIRED_CLASSES:
                faults.add(run, f"{key} has no path")
            if slack is not None and slack < 0:
                faults.add(run, f"{side} across the boundary, {kind}: {slack:.1f} ps")
            figures[(side, kind)] = slack

        inside = []
        for copy in copies:
            slack = number(summary, f"pipe_{side}_wns_ps_{copy}", faults, run)
            if slack is not None:
                inside.append(slack)
                if slack < 0:
                    faults.add(run, f"{side} inside {copy}: {slack:.1f} ps", side)
        figures[(side, "inside")] = min(inside) if inside else None
    if not any(key.startswith("mean_clock_arrival_ps_") for key in summary):
        faults.add(run, "summary lacks the mean clock arrival")
    for key in ("run_seconds", "peak_memory_mb"):
        figures[key] = number(summary, key, faults, run)
    return figures


def check_table(run_dir, name, header, faults):
    run = run_dir.name
    lines = read_lines(run_dir / name, faults, run)
    if lines is None:
        return []
    if not lines or lines[0] != header:
        faults.add(run, f"{name} lacks its header line")
        return []
    columns = header.split(" ")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(" ")
        if len(fields) != len(columns) or not re.fullmatch(NUMBER, fields[columns.index("slack_ps")]):
            faults.add(run, f"{name} line {number} unparsed: {line!r}")
            continue
        rows.append(fields)
    return rows


def check_boundary(run_dir, summary, copies, faults):
    run = run_dir.name
    worst = {}
    failing = []
    header = "side class copy slack_ps startpoint endpoint"
    for fields in check_table(run_dir, "boundary.txt", header, faults):
        side, kind, copy, slack = fields[0], fields[1], fields[2], float(fields[3])
        if side not in SIDES or kind not in CLASSES or copy not in copies:
            faults.add(run, f"boundary.txt row of unknown side, class or copy: {' '.join(fields)}")
            continue
        if slack < 0:
            failing.append((slack, f"{side} {kind} from {fields[4]} to {fields[5]}"))
        worst.setdefault((side, kind), {}).setdefault(copy, []).append(slack)
    if failing:
        slack, path = min(failing)
        faults.add(run, f"boundary.txt lists {len(failing)} failing paths, the worst {slack:.1f} ps: {path}")
    for side in SIDES:
        for kind in REQUIRED_CLASSES:
            missing = [copy for copy in copies if copy not in worst.get((side, kind), {})]
            if missing:
                faults.add(run, f"boundary.txt has no {side} path {kind} for {' '.join(missing)}")
        for kind in CLASSES:
            listed = [slack for slacks in worst.get((side, kind), {}).values() for slack in slacks]
            stated = summary.get(f"boundary_{side}_wns_ps_{kind}")
            if stated is None:
                continue
            if stated == "none" and listed:
                faults.add(run, f"boundary.txt lists {side} paths {kind} that the summary lacks")
            if stated != "none" and (not listed or abs(min(listed) - float(stated)) > 0.051):
                faults.add(run, f"boundary.txt and the summary differ on {side} {kind}")


def check_inside(run_dir, summary, copies, faults):
    run = run_dir.name
    seen = {}
    for fields in check_table(run_dir, "pipes.txt", "side copy slack_ps startpoint endpoint", faults):
        side, copy, slack = fields[0], fields[1], float(fields[2])
        if (side, copy) in seen or side not in SIDES or copy not in copies:
            faults.add(run, f"pipes.txt row repeated or of unknown side or copy: {' '.join(fields)}")
            continue
        seen[(side, copy)] = slack
        stated = summary.get(f"pipe_{side}_wns_ps_{copy}")
        if stated is None or abs(float(stated) - slack) > 0.051:
            faults.add(run, f"pipes.txt and the summary differ on {side} inside {copy}")
    for side in SIDES:
        for copy in copies:
            if (side, copy) not in seen:
                faults.add(run, f"pipes.txt has no {side} path inside {copy}")


def check_paths(run_dir, summary, faults):
    run = run_dir.name
    patterns = [re.compile(pattern) for pattern in PATH_LINES]
    for name in PATH_REPORTS:
        lines = read_lines(run_dir / name, faults, run)
        if lines is None:
            continue
        slacks = []
        for number, line in enumerate(lines, 1):
            slack = SLACK_LINE.fullmatch(line)
            if slack:
                slacks.append(float(slack.group(1)))
                if (slack.group(2) == "MET") != (float(slack.group(1)) >= 0):
                    faults.add(run, f"{name} line {number} contradicts itself: {line.strip()}")
            elif not any(pattern.fullmatch(line) for pattern in patterns):
                faults.add(run, f"{name} line {number} unparsed: {line!r}")
        if not slacks:
            faults.add(run, f"{name} holds no path")
            continue
        failing = [slack for slack in slacks if slack < 0]
        side = "hold" if "hold" in name else "setup"
        if failing:
            faults.add(run, f"{name} shows {len(failing)} failing paths, the worst {min(failing):.1f} ps",
                       None if name.startswith("boundary") else side)
        if name.startswith("boundary"):
            listed = [summary.get(f"boundary_{side}_wns_ps_{kind}", "none") for kind in CLASSES]
            listed = [float(value) for value in listed if value != "none"]
            stated = min(listed) if listed else None
        else:
            stated = float(summary[f"{side}_wns_ps"]) if f"{side}_wns_ps" in summary else None
        if stated is not None and abs(min(slacks) - stated) > 0.051:
            faults.add(run, f"{name} starts at {min(slacks):.1f} ps, the summary says {stated:.1f}")


# The pipe's own routed figures at a corner
def pipe_alone(reports, corner, faults):
    path = reports / f"final_{corner}_summary.txt"
    if not path.is_file():
        faults.add("pipe", f"missing report {path}")
        return {}
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(NUMBER, parts[1]):
            figures[parts[0]] = float(parts[1])
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if key not in figures:
            faults.add("pipe", f"{path} lacks {key}")
    return figures


def text(value, digits=1):
    if value is None:
        return "none"
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe-reports", type=Path, required=True,
                        help="the pipe's routed reports, with final_CORNER_summary.txt")
    parser.add_argument("runs", type=Path, nargs="+", help="folders MODE_CORNER that the flat timing wrote")
    parser.add_argument("--listed", type=Path, help="the open-items list, whose rows NAME:MODE_CORNER:SIDE "
                        "stand for misses that can't be met")
    parser.add_argument("--name", help="the name of these runs in the open-items list")
    options = parser.parse_args()
    if bool(options.listed) != bool(options.name):
        parser.error("--listed and --name go together")

    faults = Faults()
    listed = read_listed(options.listed, options.name, faults) if options.listed else {}
    run_figures = {}
    columns = []
    for run_dir in options.runs:
        if not run_dir.is_dir():
            faults.add(run_dir.name, f"missing folder {run_dir}")
            continue
        summary = read_summary(run_dir, faults)
        if summary is None:
            continue
        figures = check_summary(run_dir, summary, faults)
        check_boundary(run_dir, summary, figures["copies"], faults)
        check_inside(run_dir, summary, figures["copies"], faults)
        check_paths(run_dir, summary, faults)
        figures["alone"] = pipe_alone(options.pipe_reports, summary.get("corner", ""), faults)
        columns.append((run_dir.name.replace("_", " "), figures))
        run_figures[run_dir.name] = figures

    rows = [("copies", lambda f: str(len(f["copies"])))]
    for side in SIDES:
        rows += [
            (f"{side} WNS (ps)", lambda f, s=side: text(f[s][0])),
            (f"{side} TNS (ps)", lambda f, s=side: text(f[s][1])),
            (f"{side} failing endpoints", lambda f, s=side: text(f[s][2], 0)),
        ]
        for kind in CLASSES:
            rows.append((f"{side} {kind.replace('_', ' ')} (ps)", lambda f, s=side, k=kind: text(f[(s, k)])))
        rows += [
            (f"{side} inside a pipe (ps)", lambda f, s=side: text(f[(s, "inside")])),
            (f"{side} pipe alone, WNS (ps)", lambda f, s=side: text(f["alone"].get(f"{s}_wns_ps"))),
        ]
    rows += [
        ("hold inside minus alone (ps)", lambda f: text(
            None if f[("hold", "inside")] is None or "hold_wns_ps" not in f["alone"]
            else f[("hold", "inside")] - f["alone"]["hold_wns_ps"])),
        ("run time (s)", lambda f: text(f["run_seconds"], 0)),
        ("peak memory (MB)", lambda f: text(f["peak_memory_mb"], 0)),
    ]
    print(f"{'flat timing':32}" + "".join(f"{name:>12}" for name, _ in columns))
    for label, value in rows:
        print(f"{label:32}" + "".join(f"{value(figures):>12}" for _, figures in columns))

    # listed misses: a run's slack faults on one side, no worse than the row's figure
    covered = set()
    misses = []
    for (run, side), (slack, endpoints, reason) in sorted(listed.items()):
        key = f"{options.name}:{run}:{side}"
        figures = run_figures.get(run)
        if figures is None:
            faults.add("listed", f"{key} names a run that was not checked")
            continue
        indices = faults.slack.get((run, side), [])
        if not indices:
            faults.add("listed", f"{key} no longer fails: remove its row")
            continue
        wns, _, count = figures[side]
        boundary = [figures[(side, kind)] for kind in CLASSES if figures[(side, kind)] is not None]
        worse = []
        if wns is None or wns < slack - 0.05:
            worse.append(f"WNS {text(wns)} ps against {slack:.1f}")
        if count is None or count > endpoints:
            worse.append(f"{text(count, 0)} failing endpoints against {endpoints}")
        if boundary and min(boundary) < 0:
            worse.append(f"a boundary path at {min(boundary):.1f} ps")
        if worse:
            faults.add("listed", f"{key} is worse than its row: {', '.join(worse)}")
            continue
        covered.update(indices)
        misses.append((key, reason, [faults.items[index] for index in indices]))

    for key, reason, items in misses:
        print(f"MISS {key} (listed: {reason})")
        for item in items:
            print(f"  {item}")
    left = [fault for index, fault in enumerate(faults.items) if index not in covered]
    for fault in left:
        print(f"FAIL {fault}")
    if left:
        print(f"flat timing: {len(left)} faults")
        return 1
    if misses:
        print(f"flat timing: {len(misses)} listed {'misses' if len(misses) != 1 else 'miss'}, "
              "none worse than its row, and no other fault")
        return 0
    print("flat timing: every run finished without negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
