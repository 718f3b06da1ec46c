#!/usr/bin/env python3
"""Holds the placed fpe_tile and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 0.5
SPARE_PREFIX = "spare_"
PIN_LAYERS = {"Metal2", "Metal4"}
SUPPLY_PIN_LAYERS = {"Metal4"}
LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
CHAINS = 4
MAX_CHAIN_LENGTH = 1500
PIN_GROUPS = {
    "node": r"nd_.*",
    "target": r"tl_.*",
    "result": r"rs_.*",
    "control": r"ck_core|rst_n|scan_.*",
}


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path.read_text()


# LEF: cell sizes, pin directions, via layers

def read_lef(paths):
    macros = {}
    vias = {}
    sites = {}
    pitches = {}
    for path in paths:
        lines = read_text(path).splitlines()
        macro = None
        pin = None
        via = None
        site = None
        layer = None
        properties = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            # the kit's technology LEF spells the keyword Via
            elif words[0] in ("VIA", "Via") and len(words) >= 2 and macro is None:
                via = vias.setdefault(words[1], set())
            elif words[0] == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and macro is None and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "PITCH" and layer is not None and via is None and macro is None:
                pitches[layer] = float(words[1])
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "END" and len(words) == 2 and via is not None and words[1] in vias:
                via = None
            elif via is not None and words[0] == "LAYER":
                via.add(words[1])
            elif macro is not None:
                if words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    if not macros:
        raise InputError("no macro in the LEF files")
    return macros, vias, sites, pitches


# DEF

def def_statements(text, path):
    """Splits DEF text into sections of statements, each a list of words."""
    words = text.replace(";", " ; ").split()
    statements = []
    current = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and not current and index + 1 < len(words):
            statements.append(["END", words[index + 1]])
            index += 2
            continue
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    if current:
        raise InputError(f"{path}: text after the last ';'")
    return statements


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(box, origin, orientation):
    (x1, y1), (x2, y2) = box
    ox, oy = origin
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "E":
            point = (y, -x)
        elif orientation == "W":
            point = (-y, x)
        elif orientation == "FE":
            point = (y, x)
        elif orientation == "FW":
            point = (-y, -x)
        else:
            raise InputError(f"orientation {orientation}")
        points.append((point[0] + ox, point[1] + oy))
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def take_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise InputError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    return (words[index + 1], words[index + 2]), index + 4


def parse_route(words, index, layers, via_names):
    """Reads a routed path from its layer on; collects layers and vias."""
    layers.add(words[index])
    index += 1
    while index < len(words) and words[index] != "NEW":
        word = words[index]
        if word == "+":
            if index + 2 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            break
        if word == "RECT":
            if words[index + 1:index + 7:5] != ["(", ")"]:
                raise InputError(f"expected a box at '{' '.join(words[index:index + 7])}'")
            index += 7
            continue
        if word in ("VIRTUAL", "TAPER"):
            index += 1
            continue
        if word == "TAPERRULE":
            index += 2
            continue
        if word == "(":
            _, index = take_point(words, index)
            continue
        if re.fullmatch(r"-?\d+", word):
            index += 1
            continue
        via_names.add(word)
        index += 1
    return index


def read_def(path):
    text = read_text(path)
    statements = def_statements(text, path)
    design = {
        "units": None, "die": None, "rows": [], "components": {}, "pins": {},
        "nets": {}, "special_layers": set(), "route_layers": set(), "via_names": set(),
        "def_vias": {},
    }
    section = None
    skipped_sections = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES"}
    for words in statements:
        if not words:
            continue
        head = words[0]
        if section is None:
            if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"):
                continue
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                (x1, y1), index = take_point(words, 1)
                (x2, y2), index = take_point(words, index)
                if index != len(words):
                    raise InputError(f"{path}: DIEAREA is not a box")
                design["die"] = (int(x1), int(y1), int(x2), int(y2))
            elif head == "ROW":
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise InputError(f"{path}: unparsed ROW {' '.join(words)}")
                design["rows"].append({
                    "site": words[2], "x": int(words[3]), "y": int(words[4]),
                    "columns": int(words[7]), "rows": int(words[9]), "step": int(words[11]),
                })
            elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") or head in skipped_sections:
                section = head
            elif head == "END" and words[1:] == ["DESIGN"]:
                section = "DONE"
            else:
                raise InputError(f"{path}: unparsed statement '{' '.join(words[:6])}'")
            continue
        if section == "DONE":
            raise InputError(f"{path}: text after END DESIGN")
        if head == "END":
            if words[1:] != [section]:
                raise InputError(f"{path}: END {' '.join(words[1:])} inside {section}")
            section = None
            continue
        if section in skipped_sections:
            continue
        if head != "-":
            raise InputError(f"{path}: unparsed line in {section}: '{' '.join(words[:6])}'")
        if section == "VIAS":
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[index + 1])
            design["def_vias"][words[1]] = layers
        elif section == "COMPONENTS":
            component = {"master": words[2], "location": None, "orientation": None}
            index = 3
            while index < len(words):
                if words[index] != "+":
                    raise InputError(f"{path}: unparsed component {words[1]}")
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    point, index = take_point(words, index + 2)
                    component["location"] = (int(point[0]), int(point[1]))
                    component["orientation"] = words[index]
                    index += 1
                elif key == "UNPLACED":
                    index += 2
                elif key in ("SOURCE", "WEIGHT", "REGION"):
                    index += 3
                else:
                    raise InputError(f"{path}: unparsed component field {key} of {words[1]}")
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
            port_boxes = []
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise InputError(f"{path}: unparsed pin {words[1]} at '{words[index]}'")
                key = words[index + 1]
                if key == "NET":
                    pin["net"] = words[index + 2]
                    index += 3
                elif key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                    index += 3
                elif key == "USE":
                    pin["use"] = words[index + 2]
                    index += 3
                elif key == "SPECIAL":
                    index += 2
                elif key == "PORT":
                    port_boxes = []
                    index += 2
                elif key == "LAYER":
                    layer = words[index + 2]
                    first, index = take_point(words, index + 3)
                    second, index = take_point(words, index)
                    box = ((int(first[0]), int(first[1])), (int(second[0]), int(second[1])))
                    port_boxes.append((layer, box))
                elif key in ("PLACED", "FIXED", "COVER"):
                    point, index = take_point(words, index + 2)
                    orientation = words[index]
                    if orientation not in ORIENTATIONS:
                        raise InputError(f"{path}: pin {words[1]} orientation {orientation}")
                    index += 1
                    for layer, box in port_boxes:
                        pin["shapes"].append((layer, transform(box, (int(point[0]), int(point[1])), orientation)))
                else:
                    raise InputError(f"{path}: unparsed pin field {key} of {words[1]}")
            design["pins"][words[1]] = pin
        elif section in ("SPECIALNETS", "NETS"):
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                connections.append(tuple(words[index + 1:end]))
                index = end + 1
            layers = design["special_layers"] if section == "SPECIALNETS" else design["route_layers"]
            while index < len(words):
                if words[index] != "+":
                    raise InputError(f"{path}: unparsed net {words[1]} at '{words[index]}'")
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = parse_route(words, index + 2, layers, design["via_names"])
                    while index < len(words) and words[index] == "NEW":
                        index = parse_route(words, index + 1, layers, design["via_names"])
                elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHAPE"):
                    index += 3
                else:
                    raise InputError(f"{path}: unparsed net field {key} of {words[1]}")
            if section == "NETS":
                design["nets"][words[1]] = connections
    if section != "DONE":
        raise InputError(f"{path}: no END DESIGN")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise InputError(f"{path}: no UNITS, DIEAREA or ROW")
    return design


# flow settings

def setting(text, path, pattern, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise InputError(f"{path}: no {what}")
    return match


def is_spare(name):
    return name.replace("\\", "").startswith(SPARE_PREFIX)


def core_area_of(design, sites):
    core_area = 0.0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError(f"site {row['site']} is not in the LEF")
        width, height = sites[row["site"]]
        core_area += row["columns"] * row["rows"] * width * height
    return core_area


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, name, detail):
        if condition:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--build", default="build/fpe_tile", help="the tile's build folder")
    parser.add_argument("--floorplan-def", help="DEF with scan flops in, before placement")
    parser.add_argument("--placed-def", help="DEF of the placed tile")
    parser.add_argument("--flow", default="flow/tile", help="the tile's stage scripts")
    parser.add_argument("--outline", default="flow/outline.tcl", help="the width shared with the top")
    args = parser.parse_args()

    report = Report()
    try:
        platform = Path(args.platform)
        macros, lef_vias, sites, pitches = read_lef([platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef"])
        floorplan = read_def(args.floorplan_def or Path(args.build) / "2_scan_swap.def")
        placed = read_def(args.placed_def or Path(args.build) / "6_detail_place.def")
        flow = Path(args.flow)
        floorplan_script = flow / "1_floorplan.tcl"
        power_script = flow / "3_power_grid.tcl"
        stitch_script = flow / "5_scan_stitch.tcl"
        floorplan_text = read_text(floorplan_script)
        power_text = read_text(power_script)
        stitch_text = read_text(stitch_script)
        outline_text = read_text(args.outline)
        width_sites = int(setting(outline_text, args.outline, r"^set tile_width_sites (\d+)\s*$",
                                  "tile_width_sites").group(1))

        # settings
        target = float(setting(floorplan_text, floorplan_script, r"^set target_utilization ([0-9.]+)\s*$",
                               "target_utilization").group(1))
        report.check(abs(100 * target - TARGET_UTILIZATION) < 1e-6, "setting utilization",
                     f"flow aims at {100 * target:.1f}%, target {TARGET_UTILIZATION:.1f}%")

        routing = setting(floorplan_text, floorplan_script, r"^set_routing_layers -signal (\S+)-(\S+)\s*$",
                          "set_routing_layers -signal").groups()
        report.check(set(routing) <= LAYERS, "setting routing layers",
                     f"signal routing {routing[0]} to {routing[1]}, allowed Metal1 to Metal4")

        sources_outline = re.search(r"^source flow/outline\.tcl\s*$", floorplan_text, re.MULTILINE)
        width_setting = setting(floorplan_text, floorplan_script, r"^set core_width (.*)$", "core_width").group(1)
        report.check(bool(sources_outline) and "$tile_width_sites" in width_setting, "setting width",
                     f"core width '{width_setting.strip()}' from the shared outline"
                     + ("" if sources_outline else ", which the floorplan does not source"))

        pin_layers = set(setting(floorplan_text, floorplan_script, r"^set pin_layers \{(.*)\}\s*$",
                                 "pin_layers").group(1).split())
        report.check(bool(pin_layers) and pin_layers <= PIN_LAYERS, "setting pin layers",
                     f"pins on {sorted(pin_layers)}, allowed {sorted(PIN_LAYERS)}")

        pins_layer = setting(power_text, power_script, r"^define_pdn_grid .*-pins (\S+)", "define_pdn_grid -pins").group(1)
        stripes = set(re.findall(r"^add_pdn_stripe .*-layer (\S+)", power_text, re.MULTILINE))
        report.check(pins_layer in SUPPLY_PIN_LAYERS and stripes <= {"Metal1", "Metal4"}, "setting power grid",
                     f"supply pins on {pins_layer}, stripes on {sorted(stripes)}")

        stitch = setting(stitch_text, stitch_script,
                         r"^set chains \[scan_stitch \{(\S+) \{([0-9 ]+)\}\} (\S+) (\S+) \S+ (\d+)\]\s*$",
                         "scan_stitch call").groups()
        chain_ids = [int(word) for word in stitch[1].split()]
        max_length = int(stitch[4])
        report.check(len(chain_ids) == CHAINS and max_length <= MAX_CHAIN_LENGTH, "setting scan",
                     f"{len(chain_ids)} chains on {stitch[0]}, at most {max_length} flops")
        sync_text = setting(stitch_text, stitch_script, r"^set sync_first_stages \{(.*)\}\s*$",
                            "sync_first_stages").group(1)
        sync_registers = sync_text.split()
        in_port, out_port = stitch[2], stitch[3]

        # utilization at the floorplan, scan flops in, judged on the function's cells
        core_area = core_area_of(floorplan, sites)
        cell_area = 0.0
        spare_area = 0.0
        spares = 0
        for name, component in floorplan["components"].items():
            if component["master"] not in macros:
                raise InputError(f"cell {component['master']} of {name} is not in the LEF")
            width, height = macros[component["master"]]["size"]
            if is_spare(name):
                spare_area += width * height
                spares += 1
            else:
                cell_area += width * height
        utilization = 100 * cell_area / core_area
        report.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{cell_area:.0f} um2 of cells over {core_area:.0f} um2 of core at the floorplan: "
                     f"{utilization:.2f}%, target {TARGET_UTILIZATION:.1f}% +-{UTILIZATION_TOLERANCE}"
                     + (", spare cells left out" if spares else ""))
        if spares:
            print(f"note: spare cells at the floorplan: {spares} with their ties, {spare_area:.0f} um2, not judged")
            print(f"note: utilization at the floorplan with the spare cells: "
                  f"{100 * (cell_area + spare_area) / core_area:.2f}%, not judged")

        # spare cells after placement, reported apart; fill and decap cells are left out
        if any(is_spare(name) for name in placed["components"]):
            placed_core = core_area_of(placed, sites)
            cell_area = 0.0
            spare_area = 0.0
            spares = 0
            for name, component in placed["components"].items():
                macro = macros.get(component["master"])
                if macro is None:
                    raise InputError(f"cell {component['master']} of {name} is not in the LEF")
                if macro["class"] == "CORE SPACER":
                    continue
                width, height = macro["size"]
                if is_spare(name):
                    spare_area += width * height
                    spares += 1
                else:
                    cell_area += width * height
            print(f"note: spare cells after placement: {spares} with their ties, {spare_area:.0f} um2, not judged")
            print(f"note: utilization after placement: {100 * cell_area / placed_core:.2f}% of the function's "
                  f"cells ({cell_area:.0f} um2), {100 * (cell_area + spare_area) / placed_core:.2f}% with the "
                  f"spare cells, over {placed_core:.0f} um2 of core, not judged")

        # width against the shared outline, at the floorplan and after placement
        for stage, design in (("floorplan", floorplan), ("placed", placed)):
            columns = {row["columns"] for row in design["rows"]}
            starts = {row["x"] for row in design["rows"]}
            site_width = sites[design["rows"][0]["site"]][0]
            die_x1, _, die_x2, _ = design["die"]
            core_x = min(starts) / design["units"]
            margin_left = core_x - die_x1 / design["units"]
            margin_right = die_x2 / design["units"] - core_x - max(columns) * site_width
            report.check(columns == {width_sites} and len(starts) == 1 and abs(margin_left - margin_right) < 1e-3,
                         f"width {stage}",
                         f"rows of {sorted(columns)} sites from x {sorted(s / design['units'] for s in starts)},"
                         f" margins {margin_left:.2f} and {margin_right:.2f} um;"
                         f" shared outline {width_sites} sites ({width_sites * site_width:.2f} um)")

        # pins
        units = placed["units"]
        die = placed["die"]
        bad_pins = []
        supply_pins = []
        signal_pins = 0
        for name, pin in placed["pins"].items():
            if not pin["shapes"]:
                bad_pins.append(f"{name} unplaced")
                continue
            if pin["use"] in ("POWER", "GROUND"):
                supply_pins.append(name)
                layers = {layer for layer, _ in pin["shapes"]}
                if not layers <= SUPPLY_PIN_LAYERS:
                    bad_pins.append(f"{name} on {sorted(layers)}")
                continue
            signal_pins += 1
            for layer, (x1, y1, x2, y2) in pin["shapes"]:
                if layer not in PIN_LAYERS or y1 != die[1] or y2 >= die[3] or x1 <= die[0] or x2 >= die[2]:
                    bad_pins.append(f"{name} on {layer} at ({x1 / units:.2f}, {y1 / units:.2f})")
        report.check(not bad_pins and signal_pins > 0, "pin side",
                     f"{signal_pins - len(bad_pins)} of {signal_pins} signal pins on the south edge"
                     f" on {sorted(PIN_LAYERS)}"
                     + (f"; off: {', '.join(bad_pins[:5])}" if bad_pins else ""))
        report.check(sorted(supply_pins) == ["VDD", "VSS"], "supply pins",
                     f"{sorted(supply_pins)} on Metal4 straps")

        # spacing: pins of one layer at least a track pitch apart
        centres = {}
        by_layer = {}
        for name, pin in placed["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, (x1, y1, x2, y2) in pin["shapes"]:
                centres[name] = (x1 + x2) / 2 / units
                by_layer.setdefault(layer, []).append(((x1 + x2) / 2 / units, name))
        close = []
        for layer, pins in by_layer.items():
            if layer not in pitches:
                raise InputError(f"layer {layer} has no PITCH in the LEF")
            pins.sort()
            for (x_a, name_a), (x_b, name_b) in zip(pins, pins[1:]):
                if x_b - x_a < pitches[layer] - 1e-6:
                    close.append(f"{name_a} and {name_b} {x_b - x_a:.2f} um apart on {layer}")
        gaps = {layer: min((b[0] - a[0] for a, b in zip(pins, pins[1:])), default=0.0)
                for layer, pins in sorted(by_layer.items())}
        report.check(not close and len(centres) == signal_pins, "pin spacing",
                     "least distance " + ", ".join(f"{gap:.2f} um on {layer}" for layer, gap in gaps.items())
                     + (f"; too close: {', '.join(close[:5])}" if close else ""))

        # groups: nodes in the middle in bit order, targets and results on one side, the rest on the other
        spans = {}
        for group, pattern in PIN_GROUPS.items():
            xs = [x for name, x in centres.items() if re.fullmatch(pattern, name)]
            if not xs:
                raise InputError(f"no pin of the {group} group")
            spans[group] = (min(xs), max(xs))
        strays = [f"{name} inside the {group} group" for name, x in centres.items() for group, (low, high)
                  in spans.items() if low <= x <= high and not re.fullmatch(PIN_GROUPS[group], name)]
        node_bits = [centres.get(f"nd_data[{bit}]") for bit in range(208)]
        in_order = None not in node_bits and all(a < b for a, b in zip(node_bits, node_bits[1:]))
        middle = (die[0] + die[2]) / 2 / units
        node_low, node_high = spans["node"]
        sides = {group: "west" if high < node_low else "east" if low > node_high else "across"
                 for group, (low, high) in spans.items() if group != "node"}
        report.check(not strays and in_order and node_low < middle < node_high
                     and sides["target"] == sides["result"] != "across"
                     and sides["control"] not in ("across", sides["target"]), "pin groups",
                     f"nodes {node_low:.2f} to {node_high:.2f} um around the middle {middle:.2f} um"
                     f" ({'in' if in_order else 'out of'} bit order), targets {sides['target']},"
                     f" results {sides['result']}, clock, reset and scan {sides['control']}"
                     + (f"; {', '.join(strays[:5])}" if strays else ""))

        # layers of every wire and via in the database
        via_layers = set()
        for via in placed["via_names"]:
            if via in placed["def_vias"]:
                via_layers |= placed["def_vias"][via]
            elif via in lef_vias:
                via_layers |= lef_vias[via]
            else:
                raise InputError(f"via {via} is neither in the DEF nor in the LEF")
        used = placed["special_layers"] | placed["route_layers"] | via_layers
        report.check(used <= LAYERS, "routing layers",
                     f"wires and vias on {sorted(used)}, allowed Metal1 to Metal4")

        # scan chains by tracing the DEF
        pin_net = {}
        for net, connections in placed["nets"].items():
            for connection in connections:
                if len(connection) != 2:
                    raise InputError(f"net {net}: unparsed connection {connection}")
                pin_net[connection] = net
        loads = {}
        drivers = {}
        for net, connections in placed["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = placed["pins"][pin]["direction"]
                    (drivers if direction == "INPUT" else loads).setdefault(net, []).append((inst, pin))
                    continue
                master = macros[placed["components"][inst]["master"]]
                if pin not in master["pins"]:
                    raise InputError(f"{inst} has no pin {pin}")
                direction = master["pins"][pin]
                (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))

        def pins_of(inst, direction):
            master = macros[placed["components"][inst]["master"]]
            return [pin for pin, pin_direction in master["pins"].items()
                    if pin_direction == direction and (inst, pin) in pin_net]

        def is_scan_flop(inst):
            pins = macros[placed["components"][inst]["master"]]["pins"]
            return "SCD" in pins and "SCE" in pins

        def single_input(inst):
            inputs = pins_of(inst, "INPUT")
            outputs = pins_of(inst, "OUTPUT")
            return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

        def next_in_chain(net, out_pin):
            found = []
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin == out_pin:
                            found.append(("PIN", pin))
                    elif pin == "SCD" and is_scan_flop(inst):
                        found.append((inst, pin))
                    elif not is_scan_flop(inst) and single_input(inst) and single_input(inst)[0] == pin:
                        queue.append(pin_net[(inst, single_input(inst)[1])])
            return found

        def clock_root(inst):
            pin = "CLK"
            for depth in range(64):
                net = pin_net.get((inst, pin))
                if net is None:
                    return None
                driver = drivers.get(net, [])
                if len(driver) != 1:
                    return None
                inst, out = driver[0]
                if inst == "PIN":
                    return out
                master = macros[placed["components"][inst]["master"]]
                if "CLK" in master["pins"] and master["pins"]["CLK"] == "INPUT":
                    pin = "CLK"
                elif single_input(inst):
                    pin = single_input(inst)[0]
                else:
                    return None
            return None

        scan_flops = {name for name in placed["components"] if is_scan_flop(name)}
        chained = set()
        chain_ports = sorted(int(m.group(1)) for name in placed["pins"]
                             if (m := re.fullmatch(re.escape(in_port) + r"\[(\d+)\]", name)))
        report.check(chain_ports == chain_ids, "scan ports",
                     f"{in_port} bits {chain_ports}, chains {chain_ids}")
        lengths = []
        for chain in chain_ports:
            start = pin_net.get(("PIN", f"{in_port}[{chain}]"))
            out_pin = f"{out_port}[{chain}]"
            members = []
            problem = None
            net = start
            while net is not None and problem is None:
                found = next_in_chain(net, out_pin)
                if len(found) != 1:
                    problem = f"{'forks' if found else 'breaks'} after {members[-1] if members else 'the scan input'}"
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    break
                if inst in chained or inst in members:
                    problem = f"{inst} is reached twice"
                    break
                members.append(inst)
                q_net = pin_net.get((inst, "Q"))
                if q_net is None:
                    problem = f"{inst} has no Q net"
                net = q_net
            if start is None:
                problem = "scan input has no net"
            chained.update(members)
            lengths.append(len(members))
            clocks = {clock_root(inst) for inst in members}
            report.check(problem is None and 0 < len(members) <= MAX_CHAIN_LENGTH, f"scan chain {chain}",
                         f"{len(members)} flops from {in_port}[{chain}] to {out_pin}"
                         + (f"; {problem}" if problem else ""))
            report.check(len(clocks) == 1 and None not in clocks, f"scan chain {chain} clock",
                         f"clocked by {sorted(str(clock) for clock in clocks)}")
            last = members[-1] if members else ""
            ends_on_sync = any(register in last.replace("\\", "") for register in sync_registers)
            report.check(bool(members) and not ends_on_sync, f"scan chain {chain} end",
                         f"ends on {last}")
        sync_flops = [name for name in scan_flops
                      if any(register in name.replace("\\", "") for register in sync_registers)]
        print(f"note: {len(sync_flops)} flops are synchronizer first stages ({sync_text})")
        # a spare flop whose clock is still tied stands outside the chains;
        # once a change clocks it, it counts as any flop
        spare_flops = {name for name in scan_flops if is_spare(name)
                       and "_tielow_" in pin_net.get((name, "CLK"), "")}
        if spare_flops:
            print(f"note: {len(spare_flops)} spare scan flops with a tied clock left out of the full scan count")
        report.check(not (chained & spare_flops), "spares off chains",
                     f"{len(chained & spare_flops)} spare flops with a tied clock on chains")
        report.check(chained == scan_flops - spare_flops, "full scan",
                     f"{len(chained)} of {len(scan_flops - spare_flops)} scan flops on chains")
        report.check(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1, "chain balance",
                     f"lengths {lengths}")
    except InputError as error:
        report.check(False, "input", str(error))
    except (IndexError, KeyError, ValueError) as error:
        report.check(False, "input", f"unparsed input: {type(error).__name__} {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
