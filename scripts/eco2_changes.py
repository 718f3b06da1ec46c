#!/usr/bin/env python3
"""Derives release 1.5's metal-only change of the routed top from the reference netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402

BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+$")
FANOUT_LIMIT = 8
SPARE_ROW = re.compile(r"^(spare_\S+)\t(\S+)\t(\S+)\t(\S+)\t\S+\t(\S+)\t")
CELL_LOGIC = {
    "inv": lambda p: 1 - p["A"],
    "buf": lambda p: p["A"],
    "and2": lambda p: p["A"] & p["B"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nand2b": lambda p: 1 - ((1 - p["A_N"]) & p["B"]),
    "or2": lambda p: p["A"] | p["B"],
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
}


def fail(message):
    raise SystemExit(f"eco2 changes: {message}")


def flatten(path, directions):
    modules = eco_cones.parse_netlist(path)
    return eco_cones.Flat(modules, "fpe_top", directions)


def registers(flat):
    return {name for name, (master, _) in flat.cells.items() if eco_cones.is_register(master)}


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def read_positions(def_path):
    positions = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
    for name, _, x, y in pattern.findall(Path(def_path).read_text()):
        positions[name.replace("\\", "")] = (int(x) / 1000, int(y) / 1000)
    if not positions:
        fail(f"no placed component in {def_path}")
    return positions


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines()[1:]:
        match = SPARE_ROW.match(line)
        if not match:
            fail(f"unparsed spare row: {line}")
        name, cell, x, y, cluster = match.groups()
        spares[name] = (cell, float(x), float(y), cluster)
    return spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_distance(point, points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    dx = max(min(xs) - point[0], 0, point[0] - max(xs))
    dy = max(min(ys) - point[1], 0, point[1] - max(ys))
    return dx + dy


def cell_kind(master):
    match = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", master)
    return match.group(1) if match else master


def evaluate(flat, net, values, depth=0):
    """Logic value of a net from the values given, through simple gates; None where it depends on others."""
    if net in values:
        return values[net]
    if depth > 8 or net not in flat.drivers or flat.drivers[net][0] is None:
        return None
    cell, _ = flat.drivers[net]
    master, pins = flat.cells[cell]
    logic = CELL_LOGIC.get(cell_kind(master))
    if logic is None:
        return None
    inputs = {pin: evaluate(flat, other, values, depth + 1) for pin, other in pins.items()
              if flat.pin_direction(master, pin) != "OUTPUT"}
    open_pins = [pin for pin, value in inputs.items() if value is None]
    results = set()
    for combination in range(1 << len(open_pins)):
        trial = dict(inputs)
        for bit, pin in enumerate(open_pins):
            trial[pin] = (combination >> bit) & 1
        results.add(logic(trial))
    return results.pop() if len(results) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base-reference", required=True, help="synthesized netlist of the routed top's RTL")
    parser.add_argument("--routed", required=True, help="routed top's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top's DEF")
    parser.add_argument("--spares", required=True, help="routed top's spare list")
    parser.add_argument("--scan-report", required=True, help="routed top's scan chain report")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clusters", default="cdc_", help="prefix of the clusters that may serve")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--changes", required=True, help="change file to write")
    parser.add_argument("--scan-output", required=True, help="scan chain report of the changed top")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = eco_cones.parse_lef_directions(args.lef)
    reference = flatten(args.reference, directions)
    base = flatten(args.base_reference, directions)
    routed = flatten(args.routed, directions)
    positions = read_positions(args.def_path)
    spares = read_spares(args.spares)
    report = []

    # new registers of the reference: one two-flop chain on ck_fab without reset
    new = sorted(registers(reference) - registers(base), key=register_key)
    removed = sorted(registers(base) - registers(reference))
    if removed:
        fail(f"the reference netlist drops registers: {' '.join(removed[:5])}")
    if len(new) != 2:
        fail(f"{len(new)} new registers in the reference netlist, a two-flop synchronizer expected: {' '.join(new[:5])}")
    first, second = new
    first_pins = reference.cells[first][1]
    second_pins = reference.cells[second][1]
    if second_pins["D"] != first_pins["Q"] or first_pins["CLK"] != "ck_fab" or second_pins["CLK"] != "ck_fab":
        fail(f"{first} and {second} are not a ck_fab chain")
    for name in new:
        reset = reference.cells[name][1].get("RESET_B")
        if reset is not None and reference.drivers.get(reset, (None,))[0] is not None \
                and reference.cells[reference.drivers[reset][0]][0] != "sg13g2_tiehi":
            fail(f"{name} has a reset, the synchronizer wrapper has none")
    raw = first_pins["D"]
    decision = second_pins["Q"]
    unit = first.split("/")[0] + "/"
    raw_units = sorted({cell.split("/")[0] for cell, _ in reference.loads[raw] if cell != first})
    if any(cell.startswith(unit) for cell, _ in reference.loads[raw] if cell != first):
        fail(f"the raw indication {raw} still reaches {unit} beside the first stage in the reference")
    if any(not cell.startswith(unit) for cell, _ in reference.loads[decision] if cell != second):
        fail(f"the decision {decision} reaches cells outside {unit} in the reference")
    indicator = register_key(next(name for name in registers(reference) if "u_core_indicator/stage_q[1]" in name))
    report.append(f"reference: new registers {register_key(first)} and {register_key(second)} on ck_fab, no reset")
    report.append(f"reference: the raw indication {raw} reaches the first stage and {' '.join(raw_units) or 'nothing else'}; "
                  f"the decision {decision} reaches {len(reference.loads[decision])} pins, all in {unit}")

    # the raw indication in the routed top: the indicator's output and its buffer and inverter tree
    last_stage = next(name for name in routed.cells if register_key(name) == indicator)
    stage_net = routed.cells[last_stage][1]["Q"]
    scan_mode = "scan_mode"
    root = None
    for net, (cell, _) in routed.drivers.items():
        if cell is None or not cell.startswith("u_cdc/u_core_indicator/") or BUFFERS.match(routed.cells[cell][0]):
            continue
        if eco_cones.is_register(routed.cells[cell][0]):
            continue
        loads = [load for load, _ in routed.loads[net]]
        if loads and all(not load.startswith("u_cdc/u_core_indicator/") or BUFFERS.match(routed.cells[load][0])
                         for load in loads):
            if root is not None:
                fail(f"two outputs of the indicator: {root} and {net}")
            root = net
    if root is None:
        fail("no output of the indicator found")
    polarity = [evaluate(routed, root, {stage_net: value, scan_mode: 0}) for value in (0, 1)]
    if polarity not in ([0, 1], [1, 0]):
        fail(f"{root} does not follow {last_stage}")
    running = polarity == [0, 1]

    # the tap: the first net of the tree with the raw indication's polarity (1 in reset)
    tap = root
    in_reset = not running
    while not in_reset:
        loads = routed.loads[tap]
        if len(loads) != 1 or not BUFFERS.match(routed.cells[loads[0][0]][0]):
            fail(f"{tap} has the running polarity and more than one load; no single tap")
        cell = loads[0][0]
        tap = routed.cells[cell][1]["Y" if "inv" in routed.cells[cell][0] else "X"]
        in_reset = not in_reset if "inv" in routed.cells[cell][0] else in_reset
    # Uses that move: the loads of the raw tree in the synchronizer's unit. A
    # buffer or inverter whose whole subtree lies there moves with it.
    def leaves(net):
        found = []
        for cell, pin in routed.loads[net]:
            master = routed.cells[cell][0]
            if BUFFERS.match(master):
                found += leaves(routed.cells[cell][1]["Y" if "inv" in master else "X"])
            else:
                found.append(cell)
        return found

    uses = []
    kept = []

    def split(net, in_reset_high):
        for cell, pin in routed.loads[net]:
            master = routed.cells[cell][0]
            if BUFFERS.match(master):
                output = routed.cells[cell][1]["Y" if "inv" in master else "X"]
                below = leaves(output)
                if below and all(leaf.startswith(unit) for leaf in below):
                    uses.append((cell, pin, net, in_reset_high))
                elif any(leaf.startswith(unit) for leaf in below):
                    split(output, not in_reset_high if "inv" in master else in_reset_high)
                else:
                    kept.append((cell, pin))
            elif cell.startswith(unit):
                uses.append((cell, pin, net, in_reset_high))
            else:
                kept.append((cell, pin))

    split(tap, True)
    polarities = {use[3] for use in uses}
    if not uses or len(polarities) != 1:
        fail(f"the uses in {unit} are {len(uses)} pins of {len(polarities)} polarities; one polarity expected")
    uses_in_reset = polarities.pop()
    report.append(f"routed: indicator output {root} ({'running' if running else 'in reset'} high), "
                  f"raw indication {tap} driven by {routed.drivers[tap][0]}")
    report.append("routed: uses that move to the decision: "
                  + ", ".join(f"{cell}/{pin} on {net}" for cell, pin, net, _ in uses)
                  + f" ({'in reset' if uses_in_reset else 'running'} high)")
    report.append("routed: uses that keep the raw indication: " + ", ".join(f"{cell}/{pin}" for cell, pin in kept))

    # spares: two flops and an x8 buffer of one serving cluster, closest to the tap and the uses
    tap_points = [positions[cell] for cell, _ in routed.loads[tap] + [routed.drivers[tap]]]
    use_points = [positions[cell] for cell, _, _, _ in uses]
    clusters = collections.defaultdict(list)
    for name, (cell, x, y, cluster) in spares.items():
        if cluster.startswith(args.clusters):
            clusters[cluster].append((name, cell, (x, y)))
    best = None
    for cluster, members in sorted(clusters.items()):
        flops = sorted((m for m in members if m[1].startswith("sg13g2_sdfrbp")), key=lambda m: box_distance(m[2], tap_points))
        buffers = [m for m in members if m[1] == "sg13g2_buf_8"]
        if len(flops) < 2 or not buffers:
            continue
        cost = box_distance(flops[0][2], tap_points) + distance(flops[0][2], flops[1][2]) \
            + distance(flops[1][2], buffers[0][2]) + max(distance(buffers[0][2], p) for p in use_points)
        report.append(f"cluster {cluster}: estimated wire {cost:.0f} um")
        if best is None or cost < best[0]:
            best = (cost, cluster, flops[0], flops[1], buffers[0])
    if best is None:
        fail(f"no cluster {args.clusters}* holds two flops and an x8 buffer")
    _, cluster, flop_first, flop_second, buffer = best
    report.append(f"spares: {flop_first[0]} and {flop_second[0]} (stages), {buffer[0]} (driver of the uses), cluster {cluster}")

    # clock: the nearest ungated ck_fab leaf with room for both flops
    leaves = []
    for net in routed.loads:
        if re.fullmatch(r"clknet_leaf_\d+_ck_fab", net):
            sinks = routed.loads[net]
            driver = routed.cells[routed.drivers[net][0]][0]
            if len(sinks) + 2 <= FANOUT_LIMIT and int(driver.rsplit("_", 1)[1]) >= 4:
                points = [positions[cell] for cell, _ in sinks] + [positions[routed.drivers[net][0]]]
                leaves.append((box_distance(flop_first[2], points) + box_distance(flop_second[2], points), net, len(sinks), driver))
    if not leaves:
        fail("no ck_fab leaf with room for two sinks")
    leaf_cost, leaf, leaf_sinks, leaf_driver = min(leaves)
    report.append(f"clock: {leaf} ({leaf_driver}, {leaf_sinks} sinks before, {leaf_sinks + 2} after), "
                  f"{leaf_cost:.0f} um from the flops")

    # scan: the ck_fab chain's link closest to the flops, and a scan enable net with room
    chains = [line.split() for line in Path(args.scan_report).read_text().splitlines() if line.strip()]
    fab_chains = [fields for fields in chains if fields[3] == "ck_fab"]
    if len(fab_chains) != 1:
        fail(f"{len(fab_chains)} ck_fab chains in {args.scan_report}, one expected")
    chain = fab_chains[0]
    first_flop = chain[7].replace("\\", "")
    order = [first_flop]
    while True:
        q = routed.cells[order[-1]][1]["Q"]
        following = [cell for cell, pin in routed.loads[q] if pin == "SCD" and eco_cones.is_register(routed.cells[cell][0])]
        if len(following) != 1:
            break
        order.append(following[0])
    if len(order) != int(chain[5]) or order[-1] != chain[9].replace("\\", ""):
        fail(f"traced {len(order)} flops of chain {chain[1]}, the report gives {chain[5]} ending at {chain[9]}")
    links = sorted((distance(positions[a], flop_first[2]) + distance(positions[b], flop_second[2]), a, b)
                   for a, b in zip(order, order[1:]))
    _, ahead, behind = links[0]
    enables = collections.Counter()
    for cell, (master, pins) in routed.cells.items():
        if "SCE" in pins and not cell.startswith("spare_"):
            enables[pins["SCE"]] += 1
    candidates = []
    for net, count in enables.items():
        driver = routed.drivers.get(net, (None,))[0]
        if count + 2 <= FANOUT_LIMIT and driver is not None and "tie" not in routed.cells[driver][0]:
            points = [positions[cell] for cell, _ in routed.loads[net]]
            candidates.append((box_distance(flop_first[2], points), net, count))
    if not candidates:
        fail("no scan enable net with room for two loads")
    enable_cost, enable, enable_count = min(candidates)
    report.append(f"scan: chain {chain[1]} ({chain[3]}), between {ahead} and {behind}; "
                  f"scan enable {enable} ({enable_count} loads before), {enable_cost:.0f} um away")

    # the change
    spare_first, spare_second, spare_buffer = flop_first[0], flop_second[0], buffer[0]

    def tie_of(cell, pin):
        net = routed.cells[cell][1].get(pin)
        if net is None or not re.match(rf"{re.escape(cell.rsplit('_', 3)[0])}.*_tie(low|high)_\d+$", net) \
                and not re.match(r"spare_.*_tie(low|high)_\d+$", net):
            fail(f"{cell}/{pin} is on {net}, not on a tie net of its cluster")
        return net

    first_stage_net = f"{args.prefix}indication_first"
    decision_net = f"{args.prefix}indication"
    running_net = f"{args.prefix}running"
    buffered_net = f"{args.prefix}{'indication' if uses_in_reset else 'running'}_buffered"
    link_net = routed.cells[ahead][1]["Q"]
    changes = []
    for cell in (spare_first, spare_second):
        for pin in ("CLK", "D", "SCD", "SCE"):
            changes.append(("cut", cell, pin, tie_of(cell, pin)))
    changes.append(("cut", spare_buffer, "A", tie_of(spare_buffer, "A")))
    for cell, pin, net, _ in uses:
        changes.append(("cut", cell, pin, net))
    changes.append(("cut", behind, "SCD", link_net))
    changes += [
        ("join", spare_first, "CLK", leaf),
        ("join", spare_second, "CLK", leaf),
        ("join", spare_first, "D", tap),
        ("join", spare_first, "Q", first_stage_net),
        ("join", spare_second, "D", first_stage_net),
        ("join", spare_second, "Q", decision_net),
        ("join", spare_second, "Q" if uses_in_reset else "Q_N", decision_net if uses_in_reset else running_net),
        ("join", spare_buffer, "A", decision_net if uses_in_reset else running_net),
        ("join", spare_buffer, "X", buffered_net),
    ]
    changes = [change for index, change in enumerate(changes) if change not in changes[:index]]
    changes += [("join", cell, pin, buffered_net) for cell, pin, _, _ in uses]
    changes += [
        ("join", spare_first, "SCD", link_net),
        ("join", spare_second, "SCD", first_stage_net),
        ("join", behind, "SCD", decision_net),
        ("join", spare_first, "SCE", enable),
        ("join", spare_second, "SCE", enable),
    ]
    with open(args.changes, "w") as handle:
        handle.write(f"# generated by scripts/eco2_changes.py from {args.reference} against {args.routed}\n")
        handle.write("# action\tinstance\tpin\tnet\n")
        for row in changes:
            handle.write("\t".join(row) + "\n")

    # the changed top's chains: two more flops on the ck_fab chain
    with open(args.scan_output, "w") as handle:
        for fields in chains:
            if fields is chain:
                fields = list(fields)
                fields[5] = str(int(fields[5]) + 2)
            handle.write(" ".join(fields) + "\n")
    report.append(f"change: {sum(1 for row in changes if row[0] == 'cut')} cuts, "
                  f"{sum(1 for row in changes if row[0] == 'join')} joins, written to {args.changes}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
