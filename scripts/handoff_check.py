#!/usr/bin/env python3
"""Holds the gathered hand-off views to what chip integration needs of them: abstracts, merged GDS, one-corner views."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_top_floorplan as floorplan  # noqa: E402

TILE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
TILE_CUTS = ("Via1", "Via2", "Via3")
CORNERS = ("slow", "typ", "fast")
READ = re.compile(r"^read (\S+) generated-by:")


class HandoffError(Exception):
    pass


def die_of(def_path):
    """Units and die outline from the head of a DEF, read up to its first section."""
    if not os.path.isfile(def_path):
        raise HandoffError(f"missing DEF {def_path}")
    design = {"units": None, "die": None}
    with open(def_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = floorplan.points(words)
            elif words[0] in ("ROW", "TRACKS", "COMPONENTS", "PINS", "NETS", "VIAS"):
                break
    if design["units"] is None or design["die"] is None:
        raise HandoffError(f"{def_path}: no UNITS or DIEAREA ahead of its rows")
    return design


def lef_shapes(path, macro):
    """SIZE, pin layers and obstructions {layer: [(x0, y0, x1, y1) or polygon]} of one macro."""
    size = None
    pin_layers = set()
    obstructions = {}
    inside = pin = obs = False
    layer = None
    for words in floorplan.lef_statements(path):
        key = words[0]
        if key == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif key == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = True
        elif key == "END" and pin and len(words) > 1:
            pin = False
        elif key == "OBS":
            obs = True
        elif key == "END" and obs and len(words) == 1:
            obs = False
        elif key == "LAYER":
            layer = words[1]
            if pin:
                pin_layers.add(layer)
            elif obs:
                obstructions.setdefault(layer, [])
        elif key in ("RECT", "POLYGON") and obs:
            obstructions[layer].append(tuple(float(value) for value in words[1:]))
    if size is None:
        raise HandoffError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pin_layers, obstructions


def check_tile_lef(args):
    design = die_of(args.def_file)
    die = design["die"]
    width = (die[1][0] - die[0][0]) / design["units"]
    height = (die[1][1] - die[0][1]) / design["units"]
    size, pin_layers, obstructions = lef_shapes(args.lef, "fpe_tile")
    problems = []
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        problems.append(f"SIZE {size[0]} x {size[1]} is not the die, {width} x {height}")
    extra = sorted(set(obstructions) - set(TILE_LAYERS) - set(TILE_CUTS))
    if extra:
        problems.append(f"obstructions on {', '.join(extra)}, above the tile's Metal1 to Metal4")
    for layer in TILE_LAYERS:
        whole = any(len(shape) == 4 and shape[0] <= 0 and shape[1] <= 0 and shape[2] >= width - 0.001 and
                    shape[3] >= height - 0.001 for shape in obstructions.get(layer, []))
        if not whole:
            problems.append(f"{layer} is not obstructed over the whole tile")
    if not pin_layers or not pin_layers <= set(TILE_LAYERS):
        problems.append(f"pins on {', '.join(sorted(pin_layers)) or 'no layer'}, not within Metal1 to Metal4")
    if problems:
        raise HandoffError("; ".join(problems))
    return (f"{args.lef}: {size[0]} x {size[1]} um, obstructions on {', '.join(sorted(obstructions))} only, "
            f"pins on {', '.join(sorted(pin_layers))}")


def check_top_lef(args):
    design = die_of(args.def_file)
    layers = []
    floorplan.read_lef(os.path.join(args.platform, "lef/sg13g2_tech.lef"), {}, layers)
    routing_layers = [layer[0] for layer in layers if isinstance(layer, tuple) and layer[1] == "ROUTING"]
    if "Metal5" not in routing_layers:
        raise HandoffError("the technology LEF has no routing layer Metal5")
    report = floorplan.Report()
    box, notch = floorplan.outline(design, report)
    floorplan.check_abstract(args.lef, notch, box, design["units"], routing_layers, report)
    if report.failures:
        raise HandoffError(f"{report.failures} checks of the abstract failed")
    return f"{args.lef}: the L as an OVERLAP polygon, no obstruction in the notch"


def check_gds(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise HandoffError(f"{args.gds}: top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    found = []
    for entry in args.cell:
        name, count = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            raise HandoffError(f"{args.gds}: no cell {name}")
        if cell.bbox().empty():
            raise HandoffError(f"{args.gds}: {name} is empty, so it was not merged")
        extent = cell.dbbox()
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        placed_array = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
        if max(placed, placed_array) != int(count):
            raise HandoffError(f"{args.gds}: {args.top} places {name} {placed_array} times, not {count}")
        found.append(f"{count} x {name} ({extent.width():g} x {extent.height():g} um)")
    return f"{args.gds}: top cell {args.top}" + (f", with {', '.join(found)} merged" if found else "")


def check_view(args):
    """A timing view was written in a session with only its own corner's Liberty and parasitics."""
    if not os.path.isfile(args.log):
        raise HandoffError(f"missing session log {args.log}")
    others = [corner for corner in CORNERS if corner != args.corner]
    libraries = []
    parasitics = []
    with open(args.log) as handle:
        for line in handle:
            found = READ.match(line.strip())
            if not found:
                continue
            name = os.path.basename(found.group(1))
            if name.endswith(".lib"):
                libraries.append(name)
            elif name.endswith(".spef"):
                parasitics.append(name)
    if len(libraries) != args.libraries:
        raise HandoffError(f"{args.log}: {len(libraries)} Liberty files read, {args.libraries} expected: "
                           f"{', '.join(libraries) or 'none'}")
    foreign = [name for name in libraries + parasitics
               if args.corner not in name or any(other in name for other in others)]
    if foreign:
        raise HandoffError(f"{args.log}: the {args.corner} view's session read {', '.join(foreign)}")
    if len(parasitics) != 1:
        raise HandoffError(f"{args.log}: {len(parasitics)} SPEF files read, one expected")
    with open(args.lib) as handle:
        head = handle.read(4000)
    name = re.search(r"^library \((\S+)\)", head, re.M)
    if not name or args.corner not in name.group(1) or any(other in name.group(1) for other in others):
        raise HandoffError(f"{args.lib}: library {name.group(1) if name else 'unnamed'} is not of {args.corner}")
    return f"{args.lib}: library {name.group(1)}, its session read only {', '.join(libraries + parasitics)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tile = commands.add_parser("tile-lef")
    tile.add_argument("--lef", required=True)
    tile.add_argument("--def", dest="def_file", required=True)
    top = commands.add_parser("top-lef")
    top.add_argument("--lef", required=True)
    top.add_argument("--def", dest="def_file", required=True)
    top.add_argument("--platform", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--cell", action="append", default=[], help="NAME=COUNT, a merged cell and its placements")
    view = commands.add_parser("view")
    view.add_argument("--lib", required=True)
    view.add_argument("--log", required=True, help="log of the session that wrote the view")
    view.add_argument("--corner", required=True, choices=CORNERS)
    view.add_argument("--libraries", type=int, required=True, help="Liberty files the session reads")
    args = parser.parse_args()

    checks = {"tile-lef": check_tile_lef, "top-lef": check_top_lef, "gds": check_gds, "view": check_view}
    try:
        text = checks[args.command](args)
    except (HandoffError, floorplan.CheckError, OSError, ValueError, IndexError, KeyError, ImportError,
            RuntimeError) as error:
        print(f"FAIL {args.command}: {type(error).__name__}: {error}")
        return 1
    print(f"PASS {args.command}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
