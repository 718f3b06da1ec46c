#!/usr/bin/env python3
"""Writes the scan description of one level: its test protocol and every chain with its order."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402

MODES = ("func", "shift", "capture")
TEST_CONTROLS = {"func": (0, 0), "shift": (1, 1), "capture": (1, 0)}
SHIFT_PERIOD_NS = 40.0
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{([^}]*)\}\]$")
RECORD = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")


class DescriptionError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_record(path):
    """{chain: (clock, length, first, last)} from the stitch's record."""
    if not os.path.isfile(path):
        raise DescriptionError(f"missing stitch record {path}")
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            found = RECORD.match(line.strip())
            if not found:
                raise DescriptionError(f"{path}: unparsed line: {line.strip()}")
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)), plain(found.group(4)),
                                           plain(found.group(5)))
    if not chains:
        raise DescriptionError(f"{path}: no chain")
    return chains


def read_mode(path):
    """Clock periods and constant ports of one hand-off SDC."""
    if not os.path.isfile(path):
        raise DescriptionError(f"missing SDC {path}")
    periods = {}
    constants = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            found = CLOCK.match(line)
            if found:
                periods[found.group(1)] = float(found.group(2))
                continue
            found = CASE.match(line)
            if found:
                for port in found.group(2).split():
                    constants[port] = int(found.group(1))
    if not periods:
        raise DescriptionError(f"{path}: no clock")
    return periods, constants


def protocol(sdc_files, design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    resets = [design["reset"]] + design.get("more_resets", [])
    inactive = {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets}

    modes = {}
    for mode in MODES:
        modes[mode] = read_mode(sdc_files[mode])
    clocks = sorted(modes["func"][0])
    problems = []
    for mode, (periods, constants) in modes.items():
        if sorted(periods) != clocks:
            problems.append(f"{mode} has clocks {sorted(periods)}, func has {clocks}")
        controls = (constants.get("scan_mode"), constants.get("scan_en"))
        if controls != TEST_CONTROLS[mode]:
            problems.append(f"{mode} holds scan_mode and scan_en at {controls}, not {TEST_CONTROLS[mode]}")
        for port, value in inactive.items():
            if port in constants and constants[port] != value:
                problems.append(f"{mode} holds the reset {port} active ({constants[port]})")
    for clock in clocks:
        if modes["shift"][0].get(clock) != SHIFT_PERIOD_NS:
            problems.append(f"shift clocks {clock} at {modes['shift'][0].get(clock)} ns, not {SHIFT_PERIOD_NS} ns")
        if modes["capture"][0].get(clock) != modes["func"][0][clock]:
            problems.append(f"capture clocks {clock} at {modes['capture'][0].get(clock)} ns, not at the "
                            f"functional {modes['func'][0][clock]} ns")
    if problems:
        raise DescriptionError("; ".join(problems))
    return clocks, modes, inactive


def trace_chains(netlists, top, count):
    modules = scan_trace.parse(netlists)
    if top not in modules:
        raise DescriptionError(f"no module {top} in {' '.join(netlists)}")
    chains = {}
    cache = {}
    for chain in range(count):
        out_port, order, inverted = scan_trace.trace(modules, top, f"scan_in[{chain}]", cache)
        if out_port != f"scan_out[{chain}]":
            raise DescriptionError(f"{top}: the chain from scan_in[{chain}] ends at {out_port}")
        chains[chain] = (order, inverted)
    flops = [flop for order, _ in chains.values() for flop in order]
    if len(set(flops)) != len(flops):
        raise DescriptionError(f"{top}: a flop stands in two chains")
    total = scan_trace.count_flops(modules, top)
    if total != len(flops):
        raise DescriptionError(f"{top}: {total} scan flops, {len(flops)} in chains")
    return chains


def held_to_record(chains, record, level, path):
    problems = []
    for chain, (clock, length, first, last) in sorted(record.items()):
        if chain not in chains:
            problems.append(f"chain {chain} of {path} is not traced")
            continue
        order = chains[chain][0]
        if len(order) != length:
            problems.append(f"chain {chain}: {len(order)} flops traced in the netlist, {length} in {path}")
        elif order[0] != first or order[-1] != last:
            problems.append(f"chain {chain}: runs from {order[0]} to {order[-1]}, {path} gives {first} to {last}")
    if problems:
        raise DescriptionError(f"{level}: " + "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("fpe_tile", "fpe_top"))
    parser.add_argument("--record", required=True, help="the stitch's record of the level's own chains")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--chains", type=int, required=True, help="scan ports of the level")
    parser.add_argument("--tile-record", help="the tile's stitch record, for the top")
    parser.add_argument("--tile-netlist", help="routed netlist of the tile, for the top")
    parser.add_argument("--design", required=True, help="designs/LEVEL.json, for the resets")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the hand-off SDC of each mode")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        sdc_files = dict(entry.split("=", 1) for entry in args.sdc)
        if sorted(sdc_files) != sorted(MODES):
            raise DescriptionError(f"--sdc names the modes {sorted(sdc_files)}, not {list(MODES)}")
        clocks, modes, inactive = protocol(sdc_files, args.design)

        record = read_record(args.record)
        netlists = [args.netlist]
        tile_chains = {}
        if args.level == "fpe_top":
            if not args.tile_record or not args.tile_netlist:
                raise DescriptionError("the top needs --tile-record and --tile-netlist")
            tile_record = read_record(args.tile_record)
            tile_chains = trace_chains([args.tile_netlist], "fpe_tile", len(tile_record))
            held_to_record(tile_chains, tile_record, "fpe_tile", args.tile_record)
            netlists.append(args.tile_netlist)
        chains = trace_chains(netlists, args.level, args.chains)
        held_to_record(chains, record, args.level, args.record)

        # top chains that pass a tile whole, from its scan_in[k] to its scan_out[k]
        rows = []
        for chain, (order, inverted) in sorted(chains.items()):
            if chain in record:
                clock = record[chain][0]
                contents = "flops of this level, order below"
            else:
                prefixes = {flop.split("/", 1)[0] for flop in order}
                inner = [flop.split("/", 1)[1] for flop in order if "/" in flop]
                matched = [index for index, (tile_order, _) in tile_chains.items()
                           if len(prefixes) == 1 and tile_order == inner]
                if len(matched) != 1:
                    raise DescriptionError(f"chain {chain} is in no stitch record and passes no single tile chain")
                instance = prefixes.pop()
                clock = read_record(args.tile_record)[matched[0]][0]
                contents = f"tile {instance}, its chain {matched[0]} (order in fpe_tile_scan.txt)"
            rows.append((chain, clock, len(order), inverted, contents))
    except (DescriptionError, scan_trace.TraceError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan description of {args.level}: {error}")
        return 1

    sources = [args.record, args.netlist] + ([args.tile_record, args.tile_netlist] if args.tile_record else [])
    lines = [f"# Generated by scripts/scan_description.py from {', '.join(sources)} and the hand-off SDC of "
             f"each mode; do not edit",
             f"Scan description of {args.level}", ""]

    lines += ["Test protocol", ""]
    lines.append(("  " + f"{'mode':<9}{'scan_mode':<11}{'scan_en':<9}" +
                  "".join(f"{clock + ' period':<23}" for clock in clocks)).rstrip())
    for mode in MODES:
        periods, constants = modes[mode]
        lines.append(("  " + f"{mode:<9}{constants['scan_mode']:<11}{constants['scan_en']:<9}" +
                      "".join(f"{periods[clock]:g} ns ({1000 / periods[clock]:g} MHz)".ljust(23)
                              for clock in clocks)).rstrip())
    longest = max(row[2] for row in rows)
    resets = ", ".join(f"{port} at {value}" for port, value in inactive.items())
    lines += ["",
              f"  Resets are held inactive ({resets}) through shift and capture, and scan_mode stays 1.",
              "  Each pattern loads with scan_en at 1, shifting every chain on its own clock at the shift period,",
              f"  {longest} shift cycles for the longest chain. Capture takes scan_en to 0 and pulses the clocks",
              "  at their functional periods. The next load unloads the captured values at scan_out.",
              "  A chain that is marked inverted delivers each bit inverted at scan_out.", ""]

    lines += ["Chains", ""]
    lines.append(f"  {'chain':<7}{'scan_in':<14}{'scan_out':<15}{'clock':<9}{'length':<8}{'inverted':<10}contents")
    for chain, clock, length, inverted, contents in rows:
        lines.append(f"  {chain:<7}{f'scan_in[{chain}]':<14}{f'scan_out[{chain}]':<15}{clock:<9}{length:<8}"
                     f"{'yes' if inverted else 'no':<10}{contents}")
    for chain, (order, _) in sorted(chains.items()):
        if chain not in record:
            continue
        lines += ["", f"Order of chain {chain}, from scan_in[{chain}] to scan_out[{chain}]", ""]
        lines += [f"  {position:>5} {flop}" for position, flop in enumerate(order, 1)]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    own = sum(row[2] for row in rows if row[0] in record)
    print(f"PASS scan description of {args.level}: {len(rows)} chains, {own} flops of its own, "
          f"longest {longest}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
