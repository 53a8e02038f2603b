#!/usr/bin/env python3
"""Runs a routed level from unknown state through reset and holds every control output to 0 or 1 after it."""

import argparse
import re
import sys
from pathlib import Path

import gate_level

# The specification keeps the header ready low through the cache clear after a core reset
# (256 cycles), so a run that never sees it high is too short or stuck.
MUST_RISE = re.compile(r"hdr\d*_ready")


def control_outputs(netlist):
    # every 1-bit output is a handshake or status; the buses carry data or scan bits
    return sorted(name for name, (direction, width) in netlist.ports.items() if direction == "output" and width == 1)


def damaged_netlist(netlist, cells, output, path):
    """A copy in which the flop behind one output takes its own output as data, so it never leaves X."""
    if output not in control_outputs(netlist):
        raise gate_level.CheckError(f"{output} is no control output of {netlist.module}")
    flop = gate_level.flop_behind_output(netlist, cells, output)
    Path(path).write_text(gate_level.replace_pin(netlist, flop, "D", flop.pins["QN"]))
    return flop.name


def parse_output(lines, quiet):
    """The outputs' names and states, the SRAMs' pin states, and the first edge out of reset."""
    names = None
    macros = None
    release = None
    records = {"STATE": [], "SRAM": []}
    ended = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OUTPUTS"] and names is None:
            names = words[1:]
        elif words[:1] == ["MACROS"] and len(words) == 2 and words[1].isdigit() and macros is None:
            macros = int(words[1])
        elif words[:1] == ["RELEASE"] and len(words) == 2 and words[1].isdigit() and release is None:
            release = int(words[1])
        elif words[:1] in (["STATE"], ["SRAM"]) and len(words) == 3 and names is not None and macros is not None:
            rows = records[words[0]]
            cycle = -1 if words[1] == "start" else int(words[1]) if words[1].isdigit() else None
            width = len(names) if words[0] == "STATE" else macros
            if cycle is None or cycle != len(rows) - 1 or len(words[2]) != width:
                raise gate_level.CheckError(f"malformed record: {line!r}")
            rows.append(words[2])
        elif words == ["END"]:
            ended = True
        elif gate_level.unexpected_line(line, quiet):
            raise gate_level.CheckError(f"unparsed line from the simulation: {line!r}")
    if not ended or names is None or macros is None or release is None:
        raise gate_level.CheckError("the harness did not reach its end")
    if len(records["STATE"]) != len(records["SRAM"]):
        raise gate_level.CheckError("the harness wrote unequal numbers of output and SRAM records")
    return names, macros, release, records["STATE"], records["SRAM"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mfc_pipe", "mfc_top"])
    parser.add_argument("--pipe-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--own-models", nargs="+", required=True, help="models of the SRAM and any other macro")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True, help="folder for the file list, wrappers and log")
    parser.add_argument("--sim", required=True, help="simulator command, given the file list and top after it")
    parser.add_argument("--quiet", nargs="*", default=[], help="patterns of harmless simulator lines")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--reset-cycles", type=int, default=16, help="rising edges of clk with the resets low")
    parser.add_argument("--run-cycles", type=int, default=600, help="rising edges of clk checked after them")
    parser.add_argument("--damage", metavar="OUTPUT",
                        help="run on a copy of the level's netlist in which the flop behind OUTPUT has no reset")
    arguments = parser.parse_args()

    try:
        level = arguments.level
        if level == "mfc_top" and not arguments.top_netlist:
            raise gate_level.CheckError("the top needs --top-netlist")
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        netlists = [gate_level.read_netlist(arguments.pipe_netlist, "mfc_pipe")]
        if level == "mfc_top":
            netlists.append(gate_level.read_netlist(arguments.top_netlist, "mfc_top"))
        own = netlists[-1]
        outputs = control_outputs(own)
        cells = gate_level.kit_cells(arguments.cell_models)

        sources = [netlist.path for netlist in netlists]
        if arguments.damage:
            damaged = work / f"damaged_{arguments.damage}.v"
            flop = damaged_netlist(own, cells, arguments.damage, damaged)
            print(f"damaged copy {damaged}: {flop} behind {arguments.damage} holds its own output")
            sources[-1] = damaged

        wrappers = gate_level.flavour_wrappers(netlists, cells, {"mfc_pipe", "fakeram_256x128"},
                                               work / "flavours.v")
        file_list = gate_level.write_file_list(
            work / "reset_states.f", arguments.cell_models,
            [wrappers] + [gate_level.need_file(model) for model in arguments.own_models] + sources
            + [gate_level.need_file(arguments.harness)])
        lines, seconds = gate_level.run_simulation(
            arguments.sim, file_list, Path(arguments.harness).stem,
            {"reset_cycles": arguments.reset_cycles, "run_cycles": arguments.run_cycles},
            work / "reset_states.log", arguments.timeout)
        names, macros, release, states, macro_states = parse_output(lines, gate_level.quiet_patterns(arguments.quiet))

        if sorted(names) != outputs or len(set(names)) != len(names):
            raise gate_level.CheckError(f"the harness reads {' '.join(names)}, the netlist's control outputs are "
                                        f"{' '.join(outputs)}")
        srams = sum(instance.cell == "fakeram_256x128" for instance in netlists[0].instances)
        srams *= 4 if level == "mfc_top" else 1
        if macros != srams:
            raise gate_level.CheckError(f"the harness watches {macros} SRAMs, the netlists hold {srams}")
        if release != arguments.reset_cycles or len(states) != 1 + arguments.reset_cycles + arguments.run_cycles:
            raise gate_level.CheckError("the harness ran other cycles than it was given")

        # states[edge] is what that rising edge of clk sees; the first is read before any edge
        failed = []
        edges = len(states)
        print(f"reset states of {level}: resets low at edges 0 to {release - 1}, outputs checked at edges "
              f"{release} to {edges - 1}, {seconds:.0f} s")
        print(f"{'output':<12} {'at edge 0':<9} {'known from edge':>15} {'unknown after reset':>19} "
              f"{'first high':>10}  result")
        for index, name in enumerate(names):
            values = [state[index] for state in states]
            unknown = sum(value not in "01" for value in values[release:])
            last_unknown = max((edge for edge in range(edges) if values[edge] not in "01"), default=-1)
            known_from = "never" if last_unknown == edges - 1 else last_unknown + 1
            first_high = next((edge for edge in range(edges) if values[edge] == "1"), "-")

            # an output known before any edge means the run did not start from unknown flops
            problems = []
            if values[0] in "01":
                problems.append("known before the first edge")
            if unknown:
                problems.append(f"unknown at {unknown} edges after reset")
            if MUST_RISE.fullmatch(name) and first_high == "-":
                problems.append("never high")
            result = "pass" if not problems else "FAIL (" + ", ".join(problems) + ")"
            print(f"{name:<12} {values[0]:<9} {known_from:>15} {unknown:>19} {first_high:>10}  {result}")
            if problems:
                failed.append(name)

        # The SRAM model takes an unknown enable as low, so an X there would hide from the
        # outputs; each SRAM's enable, and with it write and address, must be known too.
        unknown_macros = [index for index in range(macros)
                          if any(state[macros - 1 - index] not in "01" for state in macro_states[release:])]
        print(f"SRAM pins known at every edge after reset: {macros - len(unknown_macros)} of {macros}")
        if unknown_macros:
            failed.append("SRAM " + ",".join(str(index) for index in unknown_macros))
    except gate_level.CheckError as error:
        gate_level.fail(str(error))

    if failed:
        print(f"reset states {level}: FAIL in {' '.join(failed)}")
        sys.exit(1)
    print(f"reset states {level}: {len(names)} control outputs pass")


if __name__ == "__main__":
    main()
