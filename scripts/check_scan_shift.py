#!/usr/bin/env python3
"""Shifts random bits through every scan chain of a routed level and holds each chain to its report."""

import argparse
import re
import sys
from pathlib import Path

import gate_level

# cycles that each chain shifts past its length, so a wrong length can't match by chance
MARGIN = 256

# fewest compared bits for a length that the search reports as seen
LEAST_OVERLAP = 64

CHAIN_HEADER = re.compile(r"chain (\d+) clock (\w+) length (\d+) end (buffer|inverter)")


def read_chains(path):
    """The chain report: a header line per chain, then its flops from scan_in to scan_out."""
    chains = {}
    current = None
    for number, line in enumerate(gate_level.need_file(path).read_text().splitlines(), 1):
        header = CHAIN_HEADER.fullmatch(line)
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise gate_level.CheckError(f"{path}:{number}: chain {chain} listed twice")
            current = {"clock": header.group(2), "length": int(header.group(3)),
                       "end": header.group(4), "flops": []}
            chains[chain] = current
        elif line.startswith("  ") and line.strip() and current is not None:
            current["flops"].append(line.strip())
        else:
            raise gate_level.CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise gate_level.CheckError(f"{path} lists no chain")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise gate_level.CheckError(
                f"{path}: chain {chain} lists {len(entry['flops'])} flops for length {entry['length']}")
    return chains


def expected_chains(level, pipe_report, top_report):
    """Every chain at the level's scan ports, with the flops' inversions and the end cell."""
    pipe = read_chains(pipe_report)
    if sorted(pipe) != list(range(8)):
        raise gate_level.CheckError(f"{pipe_report} lists chains {sorted(pipe)}, not 0 to 7")
    if level == "mfc_pipe":
        chains = pipe
    else:
        top = read_chains(top_report)
        if sorted(top) != list(range(32, 40)):
            raise gate_level.CheckError(f"{top_report} lists chains {sorted(top)}, not 32 to 39")
        chains = {8 * copy + chain: entry for copy in range(4) for chain, entry in pipe.items()}
        chains.update(top)

    # every SDFH gives QN, so each flop inverts; an end inverter inverts once more
    for entry in chains.values():
        entry["inverts"] = (entry["length"] + (entry["end"] == "inverter")) % 2
    return chains


def damaged_netlist(netlist, chains, chain, path):
    """A copy in which one flop in the middle of the chain is left out of it."""
    if chain not in chains:
        raise gate_level.CheckError(f"chain {chain} is not in this level's own report")
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        raise gate_level.CheckError(f"chain {chain} is too short to damage")
    middle = len(flops) // 2
    by_name = {instance.name: instance for instance in netlist.instances}
    skipped = by_name.get(gate_level.netlist_name(flops[middle]))
    following = by_name.get(gate_level.netlist_name(flops[middle + 1]))
    if skipped is None or following is None:
        raise gate_level.CheckError(f"flops of chain {chain} are missing from {netlist.path}")
    text = gate_level.replace_pin(netlist, following, "SI", skipped.pins["SI"])
    Path(path).write_text(text)
    return skipped.name


def parse_output(lines, quiet):
    """The harness's chain clocks and the bits driven and seen each cycle, by clock."""
    clocks = {}
    records = {}
    ended = False
    for line in lines:
        words = line.split()
        if words[:1] == ["CHAIN"] and len(words) == 3 and words[1].isdigit() and int(words[1]) not in clocks:
            clocks[int(words[1])] = words[2]
        elif words[:1] == ["SHIFT"] and len(words) == 5 and words[2].isdigit():
            rows = records.setdefault(words[1], [])
            if int(words[2]) != len(rows) or len(words[3]) != len(clocks) or len(words[4]) != len(clocks):
                raise gate_level.CheckError(f"malformed record: {line!r}")
            rows.append((words[3], words[4]))
        elif words == ["END"]:
            ended = True
        elif gate_level.unexpected_line(line, quiet):
            raise gate_level.CheckError(f"unparsed line from the simulation: {line!r}")
    if not ended:
        raise gate_level.CheckError("the harness did not reach its end")
    return clocks, records


def judge_chain(chain, entry, rows):
    """Length and inversion seen at scan_out against the report's."""
    width = len(rows[0][0])
    driven = [row[0][width - 1 - chain] for row in rows]
    seen = [row[1][width - 1 - chain] for row in rows]
    if any(bit not in "01" for bit in driven):
        raise gate_level.CheckError(f"the harness drove an unknown bit into chain {chain}")
    length = entry["length"]
    if len(rows) - length < LEAST_OVERLAP:
        raise gate_level.CheckError(f"chain {chain}: {len(rows)} cycles are too few for length {length}")

    unknown = sum(bit not in "01" for bit in seen[length:])
    misses = sum(bit in "01" and int(bit) != int(driven[cycle - length]) ^ entry["inverts"]
                 for cycle, bit in enumerate(seen) if cycle >= length)

    # the length and inversion that the output shows, whatever the report says
    observed = None
    for delay in range(1, len(rows) - LEAST_OVERLAP + 1):
        for inverts in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == int(driven[cycle - delay]) ^ inverts
                   for cycle in range(delay, len(rows))):
                observed = (delay, inverts)
                break
        if observed:
            break
    return {"unknown": unknown, "misses": misses, "observed": observed,
            "pass": unknown == 0 and misses == 0 and observed == (length, entry["inverts"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mfc_pipe", "mfc_top"])
    parser.add_argument("--pipe-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--pipe-chains", required=True, help="the pipe's chain report")
    parser.add_argument("--top-chains", help="the top's chain report")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--own-models", nargs="+", required=True, help="models of the SRAM and any other macro")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True, help="folder for the file list, wrappers and log")
    parser.add_argument("--sim", required=True, help="simulator command, given the file list and top after it")
    parser.add_argument("--quiet", nargs="*", default=[], help="patterns of harmless simulator lines")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", type=int, metavar="CHAIN",
                        help="run on a copy of the level's netlist with one flop of CHAIN left out")
    arguments = parser.parse_args()

    try:
        level = arguments.level
        if level == "mfc_top" and not (arguments.top_netlist and arguments.top_chains):
            raise gate_level.CheckError("the top needs --top-netlist and --top-chains")
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        chains = expected_chains(level, arguments.pipe_chains, arguments.top_chains)

        netlists = [gate_level.read_netlist(arguments.pipe_netlist, "mfc_pipe")]
        if level == "mfc_top":
            netlists.append(gate_level.read_netlist(arguments.top_netlist, "mfc_top"))
        scan_ports = len(chains)
        own = netlists[-1]
        if own.ports.get("scan_in") != ("input", scan_ports) or own.ports.get("scan_out") != ("output", scan_ports):
            raise gate_level.CheckError(f"{level} has no {scan_ports}-bit scan_in and scan_out")
        sources = [netlist.path for netlist in netlists]
        if arguments.damage is not None:
            own_chains = read_chains(arguments.top_chains if level == "mfc_top" else arguments.pipe_chains)
            damaged = work / f"damaged_chain{arguments.damage}.v"
            skipped = damaged_netlist(own, own_chains, arguments.damage, damaged)
            print(f"damaged copy {damaged}: {skipped} left out of chain {arguments.damage}")
            sources[-1] = damaged

        cells = gate_level.kit_cells(arguments.cell_models)
        wrappers = gate_level.flavour_wrappers(netlists, cells, {"mfc_pipe", "fakeram_256x128"},
                                               work / "flavours.v")
        file_list = gate_level.write_file_list(
            work / "scan_shift.f", arguments.cell_models,
            [wrappers] + [gate_level.need_file(model) for model in arguments.own_models] + sources
            + [gate_level.need_file(arguments.harness)])

        # clk chains shift every clk cycle, clk_reg chains every other one
        longest = {}
        for entry in chains.values():
            longest[entry["clock"]] = max(longest.get(entry["clock"], 0), entry["length"])
        cycles = max(longest.get("clk", 0) + MARGIN, 2 * (longest.get("clk_reg", 0) + MARGIN))
        lines, seconds = gate_level.run_simulation(
            arguments.sim, file_list, Path(arguments.harness).stem, {"cycles": cycles, "seed": arguments.seed},
            work / "scan_shift.log", arguments.timeout)
        clocks, records = parse_output(lines, gate_level.quiet_patterns(arguments.quiet))

        if sorted(clocks) != sorted(chains):
            raise gate_level.CheckError(f"the harness drives chains {sorted(clocks)}, the reports list {sorted(chains)}")
        failed = []
        print(f"scan shift of {level}: {cycles} clk cycles in {seconds:.0f} s, seed {arguments.seed}")
        print(f"{'chain':>5}  {'clock':<7} {'length':>6} {'seen':>6}  {'inverts':<7} {'seen':<5} "
              f"{'unknown':>7} {'wrong':>5}  result")
        for chain in sorted(chains):
            entry = chains[chain]
            if clocks[chain] != entry["clock"]:
                raise gate_level.CheckError(f"chain {chain} is on {entry['clock']}, the harness shifts it on {clocks[chain]}")
            rows = records.get(entry["clock"])
            if not rows:
                raise gate_level.CheckError(f"no cycle of {entry['clock']} was recorded")
            verdict = judge_chain(chain, entry, rows)
            seen_length, seen_inverts = verdict["observed"] or ("none", "none")
            if isinstance(seen_inverts, int):
                seen_inverts = "yes" if seen_inverts else "no"
            result = "pass" if verdict["pass"] else "FAIL"
            print(f"{chain:>5}  {entry['clock']:<7} {entry['length']:>6} {seen_length:>6}  "
                  f"{'yes' if entry['inverts'] else 'no':<7} {seen_inverts:<5} "
                  f"{verdict['unknown']:>7} {verdict['misses']:>5}  {result}")
            if not verdict["pass"]:
                failed.append(chain)
    except gate_level.CheckError as error:
        gate_level.fail(str(error))

    if failed:
        print(f"scan shift {level}: FAIL in chains {' '.join(str(chain) for chain in failed)}")
        sys.exit(1)
    print(f"scan shift {level}: {len(chains)} chains pass")


if __name__ == "__main__":
    main()
