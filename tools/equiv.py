#!/usr/bin/env python3
"""Proves a level's netlist equal to its RTL with eqcheck, against a reference from gatesyn."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# findings of the reference that leave values open, which the job then lets take any value
OPEN_VALUE_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}

# results of an earlier run, removed before each run
RESULTS = ("in", "job.yaml", "ref.out", "report.json", "eqcheck.log", "eqcheck.out")


def fail(message):
    print(f"equivalence: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def real_file(path):
    real = Path(os.path.realpath(path))
    if not real.is_file():
        fail(f"missing input {path}")
    return real


def quoted(text):
    return "'" + str(text).replace("'", "''") + "'"


def yaml_list(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def read_file_list(path):
    sources = []
    for line in real_file(path).read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            sources.append(str(real_file(line)))
    if not sources:
        fail(f"the file list {path} names no source")
    return sources


def netlist_without_ports(text, top, ports):
    """The netlist with the given outputs turned into plain wires."""
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            fail(f"the netlist's {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            fail(f"the netlist declares the output {port} {count} times")
    return text


def output_bits(text):
    bits = 0
    for match in re.finditer(r"^\s*output\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text, re.M):
        width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
        bits += width * len(match.group(3).split(","))
    return bits


def instance_count(text, cell):
    return len(re.findall(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", required=True, help="the eqcheck command")
    parser.add_argument("--synthesis", required=True, help="the gatesyn command")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="working folder, made real and emptied of earlier results")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages of the netlist's own run")
    parser.add_argument("--file-list", required=True, help="the RTL in the order that synthesis read it")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells, macros and hardened blocks")
    parser.add_argument("--boxes", nargs="*", default=[], help="macros and blocks compared at their pins")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs taken off both designs")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=0|1, inputs held")
    parser.add_argument("--several-clocks", action="store_true", help="control_rule: off, as two clocks need")
    parser.add_argument("--wall", type=int, required=True, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    # the real folder, with every input one folder below it
    work = Path(os.path.realpath(args.work))
    work.mkdir(parents=True, exist_ok=True)
    for name in RESULTS:
        path = work / name
        if path.is_dir():
            shutil.rmtree(path)
        elif path.exists():
            path.unlink()
    inputs = work / "in"
    inputs.mkdir()

    libraries = [str(real_file(lib)) for lib in args.lib]
    sources = read_file_list(args.file_list)
    netlist = real_file(args.netlist)
    stages = Path(os.path.realpath(args.stages))
    if not (stages / "hints.lec").is_file() or not (stages / "ladder.txt").is_file():
        fail(f"no synthesis stages in {args.stages}")
    shutil.copytree(stages, inputs / "stages")

    # reference from the RTL
    command = [args.synthesis, "ref", "--top", args.top, "--ignore-assertions", "--threads", str(args.threads),
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for lib in libraries:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    try:
        result = subprocess.run(command + sources, cwd=work, capture_output=True, text=True)
    except OSError as error:
        fail(f"the reference can't be written: {error}")
    (work / "ref.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (inputs / "ref.v").is_file():
        print(result.stdout + result.stderr, file=sys.stderr)
        fail(f"the reference was not written (exit {result.returncode})")
    findings = {}
    for line in (inputs / "ref.findings").read_text().splitlines():
        kind = line.split(" ", 1)[0]
        if kind == "stop":
            fail(f"the reference stops: {line}")
        if kind in OPEN_VALUE_FINDINGS:
            findings.setdefault(kind, []).append(line)
    for kind, lines in findings.items():
        print(f"equivalence: the RTL leaves values open ({kind}): {'; '.join(lines[:4])}")

    # netlist copy without the removed outputs
    text = netlist.read_text()
    text = netlist_without_ports(text, args.top, args.remove_port)
    (inputs / "net.v").write_text(text)
    expected_outputs = output_bits(text)
    expected_dropped = len(re.findall(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;", text, re.M))
    expected_boxes = sum(instance_count(text, box) for box in args.boxes)

    # job
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"a constant needs NAME=0 or NAME=1, not {item}")
        constants[name] = value
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if findings else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.several_clocks:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # the check, with some time past its own budget to write its report
    try:
        with open(work / "eqcheck.out", "w") as output:
            result = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        fail(f"the checker ran past {args.wall + 300} s")
    except OSError as error:
        fail(f"the checker can't run: {error}")
    for line in (work / "eqcheck.out").read_text().splitlines():
        if "Verdict:" in line or "diagnosis:" in line:
            print(line)
    if result.returncode != 0:
        fail(f"the checker exits {result.returncode}; see {work}/eqcheck.out and report.json")

    # counts of the pass against the netlist
    try:
        report = json.loads((work / "report.json").read_text())
        verdict = report["verdict"]
        assumes = report["assumes"]
        outputs = report["counted"]["outputs_compared"]
        dropped = report["counted"]["instances_dropped"]
        box_pins = report["counted"]["box_pins_compared"]
        seconds = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"the checker's report is unreadable: {error}")
    if verdict != "EQUIVALENT":
        fail(f"the checker exits 0 with the verdict {verdict}")
    if outputs != expected_outputs:
        fail(f"{outputs} outputs compared of the netlist's {expected_outputs}")
    if dropped != [0, expected_dropped]:
        fail(f"instances dropped {dropped}, where the netlist has {expected_dropped} without pins")
    boxes = [int(match) for line in assumes for match in re.findall(r"compared at their pins alone: (\d+)", line)]
    if sum(boxes) != expected_boxes:
        fail(f"{sum(boxes)} boxes compared at their pins, where the netlist has {expected_boxes}")
    print(f"equivalence: PASS {args.top}: {outputs} outputs, {expected_boxes} boxes at {box_pins} pins, "
          f"{expected_dropped} instances without pins dropped, in {seconds:.0f} s")


if __name__ == "__main__":
    main()
