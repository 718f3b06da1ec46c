#!/usr/bin/env python3
"""Holds the placed fpe_top and its abstract to the floorplan and scan targets of the plan."""

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_WINDOW = 2.0
STRIP_MIN = 110.0
CHANNEL_MAX = 20.0
CORRIDOR_MIN = 200.0
COLUMN_GAP_MAX = 20.0
NODE_PIN_REACH = 300.0
NOTCH_FRACTION = (0.22, 0.28)
TOP_LAYER = "Metal5"
CHAIN_MAX = 1500
TOP_CHAINS = {"ck_core": 2, "ck_fab": 1}
SYNC_FIRST_STAGE = "stage_q[0]"
NOTCH_PORTS = ["node_*", "ck_core", "rst_core_n"]
OUTER_PORTS = ["tgt_*", "res_*", "ahb_*", "scan_*", "ck_fab", "rst_fab_n"]
TILE_MASTER = "fpe_tile"
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


def statements(path):
    """Splits a DEF file into statements ended by ';', or by END lines."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    result = []
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not current and words[0] == "END" and ";" not in words:
                result.append(words)
                continue
            for word in words:
                if word == ";":
                    result.append(current)
                    current = []
                else:
                    current.append(word)
    if current:
        raise CheckError(f"{path}: unterminated statement {' '.join(current[:8])}")
    return result


# LEF

LEF_BLOCKS = {"LAYER", "MACRO", "PIN", "OBS", "PORT", "END", "SITE", "VIA", "VIARULE", "UNITS",
              "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "ARRAY", "BEGINEXT"}


def lef_statements(path):
    """Splits a LEF file into statements: block lines stand alone, the rest end at ';'."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    result = []
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not current and words[0] in LEF_BLOCKS and words[-1] != ";" and not words[-1].endswith(";"):
                result.append(words)
                continue
            current.extend(words)
            if current[-1].endswith(";"):
                current[-1] = current[-1][:-1]
                result.append([word for word in current if word])
                current = []
    if current:
        raise CheckError(f"{path}: unterminated statement {' '.join(current[:8])}")
    return result


def read_lef(path, macros, layers):
    name = None
    pin = None
    in_obs = False
    for words in lef_statements(path):
        key = words[0]
        if key == "LAYER" and name is None and len(words) == 2:
            layers.append(words[1])
        elif key == "TYPE" and name is None and layers:
            layers[-1] = (layers[-1], words[1]) if isinstance(layers[-1], str) else layers[-1]
        elif key == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "class": None, "pins": {}, "obs": []}
        elif name is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif key == "CLASS" and pin is None and not in_obs:
            macros[name]["class"] = words[1]
            macros[name]["spacer"] = "SPACER" in words[2:]
        elif key == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
            obs_layer = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            macros[name]["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin is not None:
            macros[name]["pins"][pin]["use"] = words[1]
        elif key == "LAYER" and in_obs:
            obs_layer = words[1]
        elif key == "RECT" and in_obs:
            x0, y0, x1, y1 = [float(value) for value in words[-4:]]
            macros[name]["obs"].append((obs_layer, [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]))
        elif key == "POLYGON" and in_obs:
            values = [float(value) for value in words[1:]]
            macros[name]["obs"].append((obs_layer, list(zip(values[0::2], values[1::2]))))
        elif key == "RECT" and pin is not None:
            macros[name]["pins"][pin]["rects"].append([float(value) for value in words[-4:]])


# DEF

DEF_SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
DEF_SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                        "SCANCHAINS", "FILLS", "STYLES"}


def points(words):
    """Coordinates of '( x y )' groups; '*' repeats the previous value."""
    result = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            last = result[-1] if result else (0, 0)
            result.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index += 4 if words[index + 3] == ")" else 5
        else:
            index += 1
    return result


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    section = None
    for words in statements(path):
        key = words[0]
        if section is not None:
            if key == "END":
                if len(words) < 2 or words[1] != section:
                    raise CheckError(f"{path}: END {' '.join(words[1:])} inside {section}")
                section = None
            elif section in DEF_SKIPPED_SECTIONS:
                continue
            elif key != "-":
                raise CheckError(f"{path}: unparsed line in {section}: {' '.join(words[:8])}")
            elif section == "COMPONENTS":
                read_component(words, design, path)
            elif section == "PINS":
                read_pin(words, design, path)
            elif section == "NETS":
                read_net(words, design)
            elif section == "BLOCKAGES":
                read_blockage(words, design, path)
            continue
        if key in DEF_SKIPPED:
            continue
        if key == "UNITS":
            design["units"] = int(words[3])
        elif key == "DIEAREA":
            design["die"] = points(words)
        elif key == "ROW":
            design["rows"].append(words)
        elif key in DEF_SKIPPED_SECTIONS or key in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            section = key
        elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
            break
        else:
            raise CheckError(f"{path}: unparsed statement {' '.join(words[:8])}")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def read_component(words, design, path):
    component = {"master": words[2], "status": None, "location": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["status"] = word
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
        elif word == "UNPLACED":
            component["status"] = word
    if component["status"] is None:
        raise CheckError(f"{path}: component {words[1]} has no placement")
    design["components"][words[1]] = component


def read_pin(words, design, path):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None, "orient": "N"}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            corners = points(words[index + 2:index + 12])
            pin["layers"].append((words[index + 1], corners[0], corners[1]))
        elif word in ("PLACED", "FIXED", "FIRM"):
            pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orient"] = words[index + 5]
        index += 1
    design["pins"][words[1]] = pin


def read_net(words, design):
    connections = []
    routing_layers = set()
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    for position in range(index, len(words) - 1):
        if words[position] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            routing_layers.add(words[position + 1])
    design["nets"][words[1]] = {"connections": connections, "layers": routing_layers}


def read_blockage(words, design, path):
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    if kind not in ("LAYER", "PLACEMENT"):
        raise CheckError(f"{path}: unparsed blockage {' '.join(words[:8])}")
    partial = "+ PARTIAL" in " ".join(words) or "+ SOFT" in " ".join(words)
    for index, word in enumerate(words):
        if word == "RECT":
            corners = points(words[index + 1:index + 9])
            design["blockages"].append((kind, layer, partial, (*corners[0], *corners[1])))
        elif word == "POLYGON":
            raise CheckError(f"{path}: polygon blockages are not read")


# geometry

def oriented_box(location, size, orient, units):
    x, y = location
    width, height = size[0] * units, size[1] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def covers(outer, inner, slack=0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def polygon_area(vertices):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]))) / 2


def inside_polygon(point, vertices):
    x, y = point
    inside = False
    for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def polygon_enters(vertices, box):
    """True where a rectilinear polygon has area inside the open box."""
    x0, y0, x1, y1 = box
    for vx, vy in vertices:
        if x0 < vx < x1 and y0 < vy < y1:
            return True
    for (ax, ay), (bx, by) in zip(vertices, vertices[1:] + vertices[:1]):
        if ax == bx and x0 < ax < x1 and min(ay, by) < y1 and max(ay, by) > y0:
            return True
        if ay == by and y0 < ay < y1 and min(ax, bx) < x1 and max(ax, bx) > x0:
            return True
    return inside_polygon(((x0 + x1) / 2, (y0 + y1) / 2), vertices)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# checks

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def outline(design, report):
    die = design["die"]
    if len(die) == 2:
        raise CheckError("the die is a box, not the L")
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    expected_corner = [(x, y) for x, y in die if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(die) != 6 or len(expected_corner) != 1:
        raise CheckError(f"the die {die} is no L")
    inner = expected_corner[0]
    notch = (box[0], box[1], inner[0], inner[1])
    if inside_polygon(((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2), die):
        raise CheckError("the L's missing corner is not at the lower left")
    fraction = (notch[2] - notch[0]) * (notch[3] - notch[1]) / ((box[2] - box[0]) * (box[3] - box[1]))
    report.result("notch", NOTCH_FRACTION[0] <= fraction <= NOTCH_FRACTION[1],
                  f"{fraction * 100:.1f}% of the bounding box (about a quarter: {NOTCH_FRACTION[0] * 100:.0f} to "
                  f"{NOTCH_FRACTION[1] * 100:.0f}%)")
    return box, notch


def macros_of(design, master, macros, units):
    found = []
    for name, component in sorted(design["components"].items()):
        if component["master"] == master:
            if component["status"] not in ("PLACED", "FIXED", "FIRM"):
                raise CheckError(f"{name} is not placed")
            box = oriented_box(component["location"], macros[master]["size"], component["orient"], units)
            found.append((name, component["orient"], box))
    return found


def check_tiles(tiles, box, notch, units, report):
    if len(tiles) not in (4, 5):
        raise CheckError(f"{len(tiles)} tiles found")
    row_y = {tile_box[1] for _, _, tile_box in tiles}
    wrong = [f"{name} {orient}" for name, orient, _ in tiles if orient != "N"]
    wrong += [f"{name} outside the upper arm" for name, _, tile_box in tiles if tile_box[1] < notch[3]]
    report.result("tile orientation", not wrong and len(row_y) == 1,
                  f"{len(tiles)} tiles in one row over the strip, all N with their pins south" +
                  ("" if len(row_y) == 1 else f"; {len(row_y)} rows") +
                  (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    ordered = sorted(tiles, key=lambda tile: tile[2][0])
    channels = []
    for left, right in zip(ordered, ordered[1:]):
        channels.append((left[2][2], max(left[2][1], right[2][1]), right[2][0], min(left[2][3], right[2][3])))
    widths = [(gap[2] - gap[0]) / units for gap in channels]
    span = (ordered[0][2][0] - box[0], box[2] - ordered[-1][2][2])
    report.result("tile channels", all(0 <= width <= CHANNEL_MAX for width in widths) and span == (0, 0),
                  ", ".join(f"{width:.2f}" for width in widths) + f" um (at most {CHANNEL_MAX:.0f}); the row spans "
                  f"the box" + ("" if span == (0, 0) else f" but for {span[0] / units:.2f} and {span[1] / units:.2f} um"))
    strip = (min(row_y) - notch[3]) / units
    report.result("strip", strip >= STRIP_MIN, f"s {strip:.2f} um between the notch and the tile row "
                  f"(at least {STRIP_MIN:.0f})")
    return channels, strip


def check_srams(srams, box, notch, macros, units, report):
    if len(srams) != 8:
        raise CheckError(f"{len(srams)} SRAMs found, 8 expected")
    pin_rects = [rect for pin in macros[SRAM_MASTER]["pins"].values() if pin["use"] == "SIGNAL"
                 for rect in pin["rects"]]
    height = macros[SRAM_MASTER]["size"][1]
    if not pin_rects or max(rect[3] for rect in pin_rects) > height / 2:
        raise CheckError("the SRAM's signal pins are not all on its bottom edge")
    wrong = [f"{name} {orient}" for name, orient, _ in srams if orient not in ("N", "FS")]
    column_x = {sram[2][0] for sram in srams}
    ordered = sorted(srams, key=lambda sram: sram[2][1])
    facing = []
    for index, (name, orient, sram_box) in enumerate(ordered):
        partner_index = index + (-1 if orient == "N" else 1)
        partner = ordered[partner_index] if 0 <= partner_index < len(ordered) else None
        if partner is None or partner[1] == orient:
            facing.append(name)
    inside = all(sram[2][0] >= notch[2] and sram[2][3] <= notch[3] for sram in srams)
    left_gap = (min(column_x) - notch[2]) / units
    report.result("SRAM column", not wrong and not facing and len(column_x) == 1 and inside and
                  left_gap <= COLUMN_GAP_MAX,
                  f"one column of {len(srams)} beside the notch ({left_gap:.2f} um from it, at most "
                  f"{COLUMN_GAP_MAX:.0f}), pairs of N over FS with their pins facing the channel between them" +
                  ("" if len(column_x) == 1 else f"; {len(column_x)} columns") +
                  ("" if inside else "; a macro lies outside the corner region") +
                  (f"; wrong: {', '.join(wrong + facing)}" if wrong or facing else ""))
    column_right = max(sram[2][2] for sram in srams)
    corridor = (box[2] - column_right) / units
    report.result("corridor", corridor >= CORRIDOR_MIN,
                  f"{corridor:.2f} um between the SRAM column and the right edge (at least {CORRIDOR_MIN:.0f})")
    return column_right


def check_pins(design, box, notch, units, report):
    if box[3] - box[1] <= box[2] - box[0]:
        raise CheckError("the right edge is not the long outer edge")
    misplaced = []
    unassigned = []
    layers = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or not pin["layers"]:
            misplaced.append(f"{name} unplaced")
            continue
        rects = []
        for layer, low, high in pin["layers"]:
            layers.setdefault(layer, 0)
            layers[layer] += 1
            if pin["orient"] != "N":
                raise CheckError(f"pin {name} in orientation {pin['orient']} is not read")
            rects.append((pin["location"][0] + low[0], pin["location"][1] + low[1],
                          pin["location"][0] + high[0], pin["location"][1] + high[1]))
        x = (rects[0][0] + rects[0][2]) / 2
        y = (rects[0][1] + rects[0][3]) / 2
        if matches(name, NOTCH_PORTS):
            placed = (any(rect[1] == notch[3] for rect in rects) and notch[2] - NODE_PIN_REACH * units <= x <= notch[2])
        elif matches(name, OUTER_PORTS):
            placed = any(rect[2] == box[2] for rect in rects) and box[1] <= y <= box[3]
        else:
            unassigned.append(name)
            continue
        if not placed:
            misplaced.append(name)
    report.result("pin sides", not misplaced and not unassigned,
                  f"node, ck_core and rst_core_n on the notch's top edge within {NODE_PIN_REACH:.0f} um of the inner "
                  f"corner; the rest on the right edge, the long outer edge "
                  f"({(box[3] - box[1]) / units:.0f} against {(box[2] - box[0]) / units:.0f} um)" +
                  (f"; misplaced: {', '.join(misplaced[:8])}" if misplaced else "") +
                  (f"; no interface: {', '.join(unassigned[:8])}" if unassigned else ""))
    return layers


def check_layers(design, pin_layers, routing_layers, scripts, report):
    allowed = routing_layers[:routing_layers.index(TOP_LAYER) + 1]
    high = sorted(layer for layer in pin_layers if layer not in allowed)
    for name, net in design["nets"].items():
        high += sorted(layer for layer in net["layers"] if layer not in allowed)
    settings = []
    if not os.path.isdir(scripts):
        raise CheckError(f"missing folder {scripts}")
    for script in sorted(os.listdir(scripts)):
        if script.endswith(".tcl"):
            with open(os.path.join(scripts, script)) as handle:
                for line in handle:
                    found = re.match(r"\s*set_routing_layers\s+-signal\s+(\S+)-(\S+)", line)
                    if found:
                        settings.append((script, found.group(2)))
    wrong = [f"{script} {layer}" for script, layer in settings if layer != TOP_LAYER]
    report.result("routing layers", not high and settings and not wrong,
                  f"pins and signal wires up to {TOP_LAYER}; {len(settings)} stage settings at {TOP_LAYER}" +
                  (f"; above it: {', '.join(sorted(set(high)))}" if high else "") +
                  (f"; settings: {', '.join(wrong)}" if wrong else "") +
                  ("" if settings else "; no set_routing_layers in the stage scripts"))


def check_keepouts(design, notch, channels, macros, units, report):
    clearance = units
    placement = [block for kind, _, partial, block in design["blockages"] if kind == "PLACEMENT" and not partial]
    layered = {}
    for kind, layer, _, block in design["blockages"]:
        if kind == "LAYER":
            layered.setdefault(layer, []).append(block)
    problems = []
    if not any(covers(block, notch) for block in placement):
        problems.append("no placement blockage over the notch")
    for layer in design["routing_layers"]:
        if not any(covers(block, notch, clearance) for block in layered.get(layer, [])):
            problems.append(f"no {layer} blockage over the notch")
    for channel in channels:
        if not any(covers(block, channel) for block in placement):
            problems.append("a tile channel without a placement blockage")
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if component["location"] is None:
            continue
        cell = oriented_box(component["location"], master["size"], component["orient"], units)
        if overlap(cell, notch):
            problems.append(f"{name} in the notch")
        if master["class"] != "BLOCK" and any(overlap(cell, channel) for channel in channels):
            problems.append(f"{name} in a tile channel")
    for row in design["rows"]:
        origin = (int(row[3]), int(row[4]))
        if notch[0] <= origin[0] < notch[2] and notch[1] <= origin[1] < notch[3]:
            problems.append(f"row {row[1]} in the notch")
    report.result("keep-outs", not problems,
                  "notch blocked for cells and every routing layer; tile channels hold no cells" +
                  (f"; {'; '.join(problems[:6])}" if problems else ""))


def check_utilization(design, tiles, channels, macros, units, report):
    cell_area = 0.0
    sram_area = 0.0
    spare_area = 0.0
    spares = 0
    for name, component in design["components"].items():
        master = component["master"]
        width, height = macros[master]["size"]
        if master == SRAM_MASTER:
            sram_area += width * height
        elif macros[master]["class"] == "BLOCK" or macros[master].get("spacer"):
            continue
        elif name.replace("\\", "").startswith(SPARE_PREFIX):
            spare_area += width * height
            spares += 1
        else:
            cell_area += width * height
    l_area = polygon_area(design["die"]) / units ** 2
    tile_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in tiles) / units ** 2
    channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in channels) / units ** 2
    top_area = l_area - tile_area - channel_area
    utilization = 100 * (cell_area + sram_area) / top_area
    report.result("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_WINDOW,
                  f"{utilization:.1f}% = (cells {cell_area:.0f} + SRAMs {sram_area:.0f} um2) / (L {l_area:.0f} "
                  f"- tiles {tile_area:.0f} - channels {channel_area:.0f} um2); the specification's "
                  f"{UTILIZATION_TARGET:.0f}%, within {UTILIZATION_WINDOW:.0f} points" +
                  ("; spare cells left out" if spares else ""))

    # spare cells and their ties, reported apart and not judged
    if spares:
        print(f"note: spare cells: {spares} with their ties, {spare_area:.0f} um2, not judged")
        print(f"note: utilization with the spare cells: {100 * (cell_area + spare_area + sram_area) / top_area:.1f}% "
              f"= (cells {cell_area:.0f} + spares {spare_area:.0f} + SRAMs {sram_area:.0f} um2) / {top_area:.0f} um2, "
              f"not judged")


def clock_root(design, pin_of, drivers, macros, net):
    for _ in range(64):
        connection = drivers.get(net)
        if connection is None:
            raise CheckError(f"clock net {net} has no driver")
        instance, pin = connection
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        inputs = [name for name, info in macros[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if "CLK" in inputs:
            net = pin_of.get((instance, "CLK"))
        elif len(inputs) == 1:
            net = pin_of.get((instance, inputs[0]))
        else:
            raise CheckError(f"clock net passes {instance} ({master}), no gate or buffer")
    raise CheckError(f"clock net {net} deeper than 64 cells")


def check_chains(design, macros, report):
    pin_of = {}
    loads = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_of[(instance, pin)] = net_name
            if instance == "PIN":
                drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                direction = macros[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise CheckError(f"pin {pin} of {instance} is not in its LEF")
                drives = direction == "OUTPUT"
            if drives:
                drivers[net_name] = (instance, pin)
            else:
                loads.setdefault(net_name, []).append((instance, pin))

    def is_scan_flop(instance):
        pins = macros[design["components"][instance]["master"]]["pins"]
        return "SCD" in pins and "SCE" in pins

    def next_stops(net):
        """Scan inputs, ports and tile pins that a net reaches through buffers and inverters."""
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    stops.append(("PIN", pin))
                    continue
                master = macros[design["components"][instance]["master"]]
                if is_scan_flop(instance):
                    if pin == "SCD":
                        stops.append((instance, pin))
                    continue
                if master["class"] == "BLOCK":
                    stops.append((instance, pin))
                    continue
                outputs = [name for name, info in master["pins"].items() if info["direction"] == "OUTPUT"]
                inputs = [name for name, info in master["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
                if len(inputs) == 1 and len(outputs) == 1 and (instance, outputs[0]) in pin_of:
                    pending.append(pin_of[(instance, outputs[0])])
        return stops

    scan_flops = {name for name in design["components"] if is_scan_flop(name)}
    chained = set()
    chains = []
    problems = []
    for port in sorted(design["pins"]):
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found:
            continue
        net = design["pins"][port]["net"]
        flops = []
        clocks = set()
        end = None
        while True:
            stops = next_stops(net)
            flop_stops = [stop for stop in stops if stop[0] != "PIN" and stop[0] in scan_flops]
            if not flops and any(stop[0] != "PIN" and stop[0] not in scan_flops for stop in stops):
                end = "tile"
                break
            if len(flop_stops) > 1:
                problems.append(f"chain {found.group(1)} forks after {len(flops)} flops")
                break
            if flop_stops:
                flop = flop_stops[0][0]
                if flop in chained or flop in flops:
                    problems.append(f"chain {found.group(1)} meets {flop} twice")
                    break
                flops.append(flop)
                clocks.add(clock_root(design, pin_of, drivers, macros, pin_of.get((flop, "CLK"))))
                net = pin_of.get((flop, "Q"))
                if net is None:
                    problems.append(f"chain {found.group(1)} ends at {flop}, whose Q is open")
                    break
                continue
            ports = [stop[1] for stop in stops if stop[0] == "PIN"]
            end = ports[0] if ports else None
            break
        if end == "tile":
            continue
        chained.update(flops)
        if end != f"scan_out[{found.group(1)}]":
            problems.append(f"chain {found.group(1)} ends at {end} after {len(flops)} flops")
        if len(clocks) > 1:
            problems.append(f"chain {found.group(1)} mixes {', '.join(sorted(clocks))}")
        if len(flops) > CHAIN_MAX:
            problems.append(f"chain {found.group(1)} holds {len(flops)} flops")
        if flops and SYNC_FIRST_STAGE in flops[-1].replace("\\", ""):
            problems.append(f"chain {found.group(1)} ends on the synchronizer stage {flops[-1]}")
        if flops:
            chains.append((int(found.group(1)), len(flops), ",".join(sorted(clocks))))
    counts = {}
    for _, _, clock in chains:
        counts[clock] = counts.get(clock, 0) + 1
    # a spare flop whose clock is still tied stands outside the chains; once
    # a change clocks it, it counts as any flop
    spare_flops = {name for name in scan_flops if name.replace("\\", "").startswith(SPARE_PREFIX)
                   and "_tielow_" in pin_of.get((name, "CLK"), "")}
    if spare_flops & chained:
        problems.append(f"{len(spare_flops & chained)} spare flops on a chain")
    loose = len(scan_flops - chained - spare_flops)
    if loose:
        problems.append(f"{loose} scan flops in no top chain")
    first_stages = sum(1 for name in scan_flops if SYNC_FIRST_STAGE in name.replace("\\", ""))
    if first_stages == 0:
        problems.append(f"no scan flop named {SYNC_FIRST_STAGE}, so the chain ends are unchecked")
    report.result("scan chains", not problems and counts == TOP_CHAINS,
                  ", ".join(f"chain {index} {length} flops on {clock}" for index, length, clock in sorted(chains)) +
                  f"; expected {', '.join(f'{n} on {c}' for c, n in TOP_CHAINS.items())}; none ends on one of "
                  f"{first_stages} synchronizer first stages" +
                  (f"; {'; '.join(problems[:6])}" if problems else ""))


def check_abstract(path, notch, box, units, routing_layers, report):
    macros = {}
    read_lef(path, macros, [])
    if "fpe_top" not in macros:
        raise CheckError(f"{path}: no MACRO fpe_top")
    abstract = macros["fpe_top"]
    notch_um = tuple(value / units for value in notch)
    width, height = (box[2] - box[0]) / units, (box[3] - box[1]) / units
    if abstract["size"] is None or abs(abstract["size"][0] - width) > 0.01 or abs(abstract["size"][1] - height) > 0.01:
        raise CheckError(f"{path}: SIZE {abstract['size']} is not the bounding box {width} x {height}")
    intruding = sorted({layer for layer, vertices in abstract["obs"]
                        if layer in routing_layers and polygon_enters(vertices, notch_um)})
    overlaps = [vertices for layer, vertices in abstract["obs"] if layer == "OVERLAP"]
    l_area = width * height - (notch_um[2] - notch_um[0]) * (notch_um[3] - notch_um[1])
    l_shaped = (len(overlaps) == 1 and len(overlaps[0]) == 6 and abs(polygon_area(overlaps[0]) - l_area) < 1.0 and
                not polygon_enters(overlaps[0], notch_um))
    report.result("abstract", not intruding and l_shaped,
                  "no routing obstruction in the notch; the L as an OVERLAP polygon" +
                  (f"; obstructions in the notch on {', '.join(intruding)}" if intruding else "") +
                  ("" if l_shaped else f"; {len(overlaps)} OVERLAP shapes, none the L"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed fpe_top")
    parser.add_argument("--abstract", required=True, help="abstract LEF written for fpe_top")
    parser.add_argument("--platform", required=True, help="platform folder with the technology and cell LEFs")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/lef", SRAM_MASTER + ".lef"))
    parser.add_argument("--scripts", required=True, help="folder of the layout's stage scripts")
    args = parser.parse_args()

    report = Report()
    try:
        macros = {}
        layers = []
        read_lef(os.path.join(args.platform, "lef/sg13g2_tech.lef"), macros, layers)
        read_lef(os.path.join(args.platform, "lef/sg13g2_stdcell.lef"), macros, [])
        read_lef(args.sram_lef, macros, [])
        read_lef(args.tile_lef, macros, [])
        routing_layers = [layer[0] for layer in layers if isinstance(layer, tuple) and layer[1] == "ROUTING"]
        if TOP_LAYER not in routing_layers or TILE_MASTER not in macros or SRAM_MASTER not in macros:
            raise CheckError("the LEFs lack Metal5, the tile or the SRAM")
        design = read_def(args.def_file)
        design["routing_layers"] = routing_layers
        units = design["units"]

        box, notch = outline(design, report)
        tiles = macros_of(design, TILE_MASTER, macros, units)
        channels, strip = check_tiles(tiles, box, notch, units, report)
        srams = macros_of(design, SRAM_MASTER, macros, units)
        check_srams(srams, box, notch, macros, units, report)
        pin_layers = check_pins(design, box, notch, units, report)
        check_layers(design, pin_layers, routing_layers, args.scripts, report)
        check_keepouts(design, notch, channels, macros, units, report)
        check_utilization(design, tiles, channels, macros, units, report)
        check_chains(design, macros, report)
        check_abstract(args.abstract, notch, box, units, routing_layers, report)
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        return 1
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
