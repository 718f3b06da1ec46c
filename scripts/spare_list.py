#!/usr/bin/env python3
"""Writes the spare cell list of a placed or routed DEF and checks how its spares are tied off."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "spare_"
TIE_FANOUT = 8
TIE_CELLS = {"tielo": "low", "tiehi": "high"}
HIGH_PINS = {"RESET_B"}
REGISTER_MARKS = ("dfrbp", "sdfrbp", "dllrq")
SPARE_NAME = re.compile(r"spare_(?P<unit>[a-z][a-z0-9_]*?)_(?P<index>\d+)_(?P<cell>[a-z][a-z0-9_]*)_(?P<number>\d+)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACED = {"PLACED", "FIXED"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
SHOWN = 20

# tile units by name, ahead of the u_ prefix
TILE_UNITS = {
    "valid": "control",
    "first": "control",
    "last": "control",
    "g_stage_gate": "control",
    "u_control_gate": "control",
    "node_position": "input",
    "quadrupole": "input",
    "mass_0": "input",
    "eps2_0": "input",
}
LEVELS = {"fpe_tile": "tile", "fpe_top": "top"}


class InputError(Exception):
    pass


def lines_of(path):
    """Words of each line that holds any, comments left out, ';' split off."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = []
            for word in line.split():
                if word.startswith("#"):
                    break
                if word.endswith(";") and word != ";":
                    words += [word[:-1], ";"]
                else:
                    words.append(word)
            if words:
                yield number, words


# LEF: sizes and pins of the cells

LEF_BLOCKS = {"MACRO", "PIN", "OBS", "PORT", "END", "SITE", "LAYER", "VIA", "VIARULE", "UNITS",
              "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


def lef_statements(path):
    """Statements of a LEF: a block's opening or END line stands alone, the rest end at ';'."""
    current = []
    for _, words in lines_of(path):
        if not current and words[0] in LEF_BLOCKS and words[-1] != ";":
            yield words
            continue
        for word in words:
            if word == ";":
                yield current
                current = []
            else:
                current.append(word)
    if current:
        raise InputError(f"{path}: the file ends inside a statement")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for words in lef_statements(path):
            head = words[0] if words else None
            if head == "MACRO" and len(words) == 2:
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif head == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif macros.get(words[1]) is macro:
                    macro = None
            elif head == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif head == "SIZE" and pin is None:
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{path}: unparsed SIZE {' '.join(words)}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif head == "USE" and pin is not None:
                pin["use"] = words[1]
    if not macros:
        raise InputError("no MACRO in the LEF files")
    return macros


# DEF: components and nets

def def_statements(path):
    """Statements of a DEF as (first line, words); a section's END stands alone."""
    current = []
    start = None
    ending = False
    for number, words in lines_of(path):
        for word in words:
            if ending:
                yield start, ["END", word]
                ending = False
            elif word == ";":
                yield start, current
                current = []
            else:
                if not current:
                    start = number
                    ending = word == "END"
                if not ending:
                    current.append(word)
    if current or ending:
        raise InputError(f"{path}:{start}: the file ends inside a statement")


def unescape(name):
    return name.replace("\\", "")


def take_point(words, index, count=2):
    if words[index] != "(":
        raise ValueError(f"expected '(' at '{words[index]}'")
    try:
        end = words.index(")", index)
    except ValueError:
        raise ValueError("'(' without ')'")
    values = words[index + 1:end]
    if len(values) not in (count, count + 1) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
        raise ValueError(f"bad point ( {' '.join(values)} )")
    return values, end + 1


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise ValueError("not a component")
    component = {"master": words[2], "status": None, "location": None, "orientation": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"'{words[index]}' where '+' was expected")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            point, index = take_point(words, index)
            if "*" in point or len(point) != 2 or words[index] not in ORIENTATIONS:
                raise ValueError("bad placement")
            component["status"] = key
            component["location"] = (int(point[0]), int(point[1]))
            component["orientation"] = words[index]
            index += 1
        elif key == "UNPLACED":
            component["status"] = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif key == "PROPERTY":
            index += 2
        elif key == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif key == "ROUTEHALO":
            index += 3
        else:
            raise ValueError(f"unknown field {key}")
        if index > len(words):
            raise ValueError(f"field {key} cut short")
    return unescape(words[1]), component


def parse_route(words, index):
    """Skips one routed path from its layer on; returns the index after it."""
    index += 1
    while index < len(words):
        word = words[index]
        if word == "NEW":
            index += 2
        elif word == "+":
            if words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            else:
                return index
        elif word == "(":
            _, index = take_point(words, index)
        elif word == "RECT":
            _, index = take_point(words, index + 1, 4)
        elif word == "VIRTUAL":
            _, index = take_point(words, index + 1)
        elif word == "TAPER":
            index += 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == ")" or word == ";":
            raise ValueError(f"stray '{word}' in a route")
        else:
            index += 1
    return index


def parse_net(words):
    if len(words) < 2 or words[0] != "-":
        raise ValueError("not a net")
    connections = []
    index = 2
    while index < len(words) and words[index] in ("(", "MUSTJOIN"):
        if words[index] == "MUSTJOIN":
            index += 1
        end = words.index(")", index)
        inside = words[index + 1:end]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            raise ValueError(f"bad connection ( {' '.join(inside)} )")
        connections.append((unescape(inside[0]), inside[1]))
        index = end + 1
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"'{words[index]}' where '+' was expected")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_route(words, index)
        elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
                     "XTALK", "FREQUENCY"):
            index += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"unknown field {key}")
        if index > len(words):
            raise ValueError(f"field {key} cut short")
    return unescape(words[1]), connections


def read_def(path):
    design = {"name": None, "units": None, "components": {}, "nets": {}}
    section = None
    declared = {}
    read = {"COMPONENTS": 0, "NETS": 0}
    finished = False
    for line, words in def_statements(path):
        if finished:
            raise InputError(f"{path}:{line}: text after END DESIGN")
        if not words:
            if section in read:
                raise InputError(f"{path}:{line}: empty statement in {section}")
            continue
        if section is not None:
            if words[0] == "END":
                if words[1] != section:
                    raise InputError(f"{path}:{line}: END {words[1]} inside {section}")
                section = None
                continue
            if section not in read:
                continue
            try:
                if section == "COMPONENTS":
                    name, component = parse_component(words)
                    design["components"][name] = component
                else:
                    name, connections = parse_net(words)
                    design["nets"][name] = connections
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}:{line}: cannot parse {section} line '{' '.join(words[:6])}': {error}")
            read[section] += 1
            continue
        head = words[0]
        if head == "DESIGN" and len(words) == 2:
            design["name"] = words[1]
        elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif head == "END" and words[1] == "DESIGN":
            finished = True
        elif head == "END":
            raise InputError(f"{path}:{line}: END {words[1]} outside its section")
        elif head in DEF_SECTIONS:
            section = head
            if len(words) > 1:
                declared[head] = int(words[1])
    if not finished:
        raise InputError(f"{path}: no END DESIGN")
    for name, count in read.items():
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if count != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]} statements and holds {count}")
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


# units of the registers

def register_unit(name, level):
    if level == "top":
        return name.split("/", 1)[0] if "/" in name else "top"
    base = re.split(r"[.\[$]", name, 1)[0]
    if base in TILE_UNITS:
        return TILE_UNITS[base]
    if base.startswith("u_"):
        return base
    return None


def centre(component, size, units):
    width, height = size
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x / units + width / 2, y / units + height / 2


class Problems:
    def __init__(self):
        self.found = defaultdict(list)

    def add(self, check, detail):
        self.found[check].append(detail)

    def report(self):
        for check, details in self.found.items():
            for detail in details[:SHOWN]:
                print(f"FAIL {check}: {detail}")
            if len(details) > SHOWN:
                print(f"FAIL {check}: and {len(details) - SHOWN} more")
        return sum(len(details) for details in self.found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF, may be given again")
    parser.add_argument("--output", required=True, help="spare list, tab-separated")
    parser.add_argument("--used", help="change file of a metal-only ECO; the spares that it joins are listed as used")
    parser.add_argument("--level", choices=sorted(set(LEVELS.values())),
                        help="naming of the registers; by default from the DEF's design name")
    args = parser.parse_args()
    output = Path(args.output)

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
    except (InputError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 2
    level = args.level or LEVELS.get(design["name"])
    if level is None:
        print(f"FAIL input: design {design['name']} is neither the tile nor the top; give --level")
        return 2
    units = design["units"]
    components = design["components"]
    problems = Problems()

    # pins that a metal-only change joined
    joined = set()
    if args.used:
        try:
            for number, words in lines_of(args.used):
                if len(words) != 4 or words[0] not in ("cut", "join"):
                    raise InputError(f"{args.used}:{number}: unparsed change {' '.join(words)}")
                if words[0] == "join" and words[1].startswith(PREFIX):
                    joined.add((words[1], words[2]))
        except (InputError, OSError) as error:
            print(f"FAIL input: {error}")
            return 2
        if not joined:
            print(f"FAIL input: {args.used} joins no spare")
            return 2
    used = {inst for inst, _ in joined}

    # spares and ties by name
    spares = {}
    for name, component in components.items():
        if not name.startswith(PREFIX):
            continue
        found = SPARE_NAME.fullmatch(name)
        master = component["master"]
        if found is None:
            problems.add("name", f"{name} is not spare_UNIT_K_CELL_N")
            continue
        if master not in macros or macros[master]["size"] is None:
            problems.add("name", f"{name}: cell {master} is not in the LEF")
            continue
        if found.group("cell") != master.split("sg13g2_", 1)[-1]:
            problems.add("name", f"{name} names {found.group('cell')} but is a {master}")
            continue
        if component["status"] not in PLACED:
            problems.add("placement", f"{name} is {component['status'] or 'without a status'}, not PLACED or FIXED")
        pins = macros[master]["pins"]
        spares[name] = {
            "unit": found.group("unit"),
            "cluster": f"{found.group('unit')}_{found.group('index')}",
            "master": master,
            "tie": TIE_CELLS.get(found.group("cell")),
            "inputs": sorted(pin for pin, info in pins.items()
                             if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")),
            "outputs": sorted(pin for pin, info in pins.items()
                              if info["direction"] != "INPUT" and info["use"] not in ("POWER", "GROUND")),
        }
        if spares[name]["tie"] and (spares[name]["inputs"] or len(spares[name]["outputs"]) != 1):
            problems.add("name", f"{name}: {master} is not a tie cell with one output")
    if not any(not spare["tie"] for spare in spares.values()) and not problems.found:
        print(f"FAIL spares: no spare cell named {PREFIX}* in {args.def_file}")
        return 1

    # nets on the spares' pins
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in spares:
                net_of[(inst, pin)] = net
                if pin not in macros[spares[inst]["master"]]["pins"]:
                    problems.add("name", f"{inst} has no pin {pin} in the LEF")

    # outputs open, inputs on a net
    for name, spare in sorted(spares.items()):
        if spare["tie"]:
            continue
        for pin in spare["outputs"]:
            if (name, pin) in net_of and (name, pin) not in joined:
                problems.add("open output", f"{name} {pin} is on net {net_of[(name, pin)]}")
        for pin in spare["inputs"]:
            if (name, pin) not in net_of:
                problems.add("tied input", f"{name} {pin} is on no net")

    # each tie net: one tie, at most TIE_FANOUT loads, all of them spare inputs of its cluster
    tie_of = {}
    for net, connections in design["nets"].items():
        ties = [(inst, pin) for inst, pin in connections
                if inst in spares and spares[inst]["tie"] and pin in spares[inst]["outputs"]]
        if not ties:
            continue
        tie = ties[0][0]
        cluster = spares[tie]["cluster"]
        tie_of[net] = tie
        if len(ties) > 1:
            names = ", ".join(sorted(inst for inst, _ in ties))
            problems.add("tie load", f"net {net} is driven by {len(ties)} ties: {names}")
        loads = [connection for connection in connections if connection not in ties]
        if len(loads) > TIE_FANOUT:
            problems.add("tie fanout", f"net {net} of {tie} has {len(loads)} loads, at most {TIE_FANOUT}")
        for inst, pin in loads:
            if (inst, pin) in joined:
                problems.add("tie load", f"{inst} {pin} is joined by the change and still on tie net {net}")
            spare = spares.get(inst)
            if spare is None or spare["tie"] or spare["cluster"] != cluster or pin not in spare["inputs"]:
                problems.add("tie load", f"{tie} drives {inst} {pin} on net {net}, not a spare input of "
                             f"cluster {cluster}")

    # each spare input on a tie of its own cluster, RESET_B high and the rest low
    for (inst, pin), net in sorted(net_of.items()):
        spare = spares[inst]
        if spare["tie"] or pin not in spare["inputs"] or (inst, pin) in joined:
            continue
        tie = tie_of.get(net)
        if tie is None:
            problems.add("tied input", f"{inst} {pin} is on net {net}, which no spare tie drives")
            continue
        if spares[tie]["cluster"] != spare["cluster"]:
            problems.add("tied input", f"{inst} {pin} is tied by {tie} of cluster {spares[tie]['cluster']}")
        wanted = "high" if pin in HIGH_PINS else "low"
        if spares[tie]["tie"] != wanted:
            problems.add("tie level", f"{inst} {pin} is tied {spares[tie]['tie']} by {tie}, it must be {wanted}")

    # nearest register that is not a spare
    registers = []
    for name, component in components.items():
        if name.startswith(PREFIX) or component["status"] not in PLACED:
            continue
        master = component["master"]
        if not any(mark in master for mark in REGISTER_MARKS):
            continue
        if master not in macros or macros[master]["size"] is None:
            problems.add("name", f"register {name}: cell {master} is not in the LEF")
            continue
        unit = register_unit(name, level)
        if unit is None:
            problems.add("unit", f"register {name} belongs to no unit of the {level}")
            continue
        registers.append((*centre(component, macros[master]["size"], units), name, unit))
    if not registers:
        problems.add("unit", "no placed register to measure the spares against")

    for name in sorted(used - set(spares)):
        problems.add("used", f"{name} is joined by the change but is no spare of {args.def_file}")

    failures = problems.report()
    if failures:
        if output.exists():
            output.unlink()
        print(f"spare-list: FAIL, {args.def_file} has {failures} fault{'s' if failures > 1 else ''}; no list written")
        return 1

    rows = []
    by_cluster = defaultdict(lambda: [0, 0, 0.0])
    by_cell = defaultdict(lambda: [0, 0.0])
    for name, spare in sorted(spares.items()):
        component = components[name]
        width, height = macros[spare["master"]]["size"]
        x, y = centre(component, (width, height), units)
        nearest = min(registers, key=lambda register: (abs(register[0] - x) + abs(register[1] - y), register[2]))
        rows.append([name, spare["master"], f"{x:.3f}", f"{y:.3f}", component["orientation"], spare["cluster"],
                     spare["unit"], nearest[3]] + (["used" if name in used else "free"] if args.used else []))
        counts = by_cluster[spare["cluster"]]
        counts[1 if spare["tie"] else 0] += 1
        counts[2] += width * height
        by_cell[spare["master"]][0] += 1
        by_cell[spare["master"]][1] += width * height

    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as handle:
        handle.write("name\tcell\tx_um\ty_um\torientation\tcluster\tserved_unit\tnearest_unit"
                     + ("\tstate\n" if args.used else "\n"))
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # summary
    print(f"{'cluster':<24}{'spares':>8}{'ties':>6}{'area_um2':>11}")
    for cluster, (cells, ties, area) in sorted(by_cluster.items()):
        print(f"{cluster:<24}{cells:>8}{ties:>6}{area:>11.1f}")
    print(f"{'cell':<24}{'count':>8}{'area_um2':>17}")
    for cell, (count, area) in sorted(by_cell.items()):
        print(f"{cell:<24}{count:>8}{area:>17.1f}")
    if args.used:
        print(f"{'used spare':<32}{'cell':<24}{'cluster':<16}left in the cluster")
        for name in sorted(used):
            cluster = spares[name]["cluster"]
            left = sum(1 for other, spare in spares.items() if spare["cluster"] == cluster and not spare["tie"]
                       and other not in used)
            print(f"{name:<32}{spares[name]['master']:<24}{cluster:<16}{left}")
    ties = sum(counts[1] for counts in by_cluster.values())
    area = sum(counts[2] for counts in by_cluster.values())
    print(f"spare-list: PASS, {len(rows) - ties} spares and {ties} ties, {area:.1f} um2, "
          f"clusters: {len(by_cluster)}, listed in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
