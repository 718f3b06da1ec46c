#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS layouts of one top cell, for chip integration."""

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db


class DiffError(Exception):
    pass


def default_layer_names():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"{path}: layer names cannot be read ({error})")
    names = {}
    for entry in tree.getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise DiffError(f"{path}: no layer names found")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise DiffError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"{path}: cannot be read ({str(error).strip()})")
    top_names = sorted(cell.name for cell in layout.top_cells())
    if top_name not in top_names:
        found = ", ".join(top_names) or "none"
        raise DiffError(f"{path}: no top cell {top_name} (top cells: {found})")
    return layout, layout.cell(top_name), [name for name in top_names if name != top_name]


def placements(layout, top):
    """How often each cell is placed in the flattened top."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        multiple = counts.get(index, 0)
        if not multiple:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += multiple * instance.size()
    return counts


def flat_counts(layout, counts, layer_index):
    """Flat numbers of shapes (polygons, paths, boxes) and of labels on one layer."""
    shapes = 0
    labels = 0
    for index, multiple in counts.items():
        local = layout.cell(index).shapes(layer_index)
        if local.is_empty():
            continue
        texts = sum(1 for _ in local.each(db.Shapes.STexts))
        shapes += multiple * (local.size() - texts)
        labels += multiple * texts
    return shapes, labels


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if top.bbox_per_layer(index).empty():
            continue
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def label_set(top, layer_index):
    texts = db.Texts(top.begin_shapes_rec(layer_index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


# Set before the workers fork, so that each worker shares both layouts
# copy-on-write instead of reading them again.
SIDES = []
DBU = None


def compare_layer(key):
    """One row of the table: shape and label counts, XOR polygons and area."""
    try:
        return compare_layer_regions(key)
    except RuntimeError as error:
        raise DiffError(f"layer {key[0]}/{key[1]} cannot be compared ({str(error).strip()})")


def compare_layer_regions(key):
    store = db.DeepShapeStore()
    row = {"key": key, "shapes": ["-", "-"], "labels": ["-", "-"]}
    regions = []
    label_sets = []
    for position, (layout, top, counts, layers) in enumerate(SIDES):
        if key not in layers:
            regions.append(None)
            label_sets.append(None)
            continue
        index = layers[key]
        shapes, labels = flat_counts(layout, counts, index)
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        label_sets.append(label_set(top, index) if labels else Counter())
        row["shapes"][position] = shapes
        row["labels"][position] = labels

    if regions[0] is None or regions[1] is None:
        present = regions[0] if regions[1] is None else regions[1]
        row["status"] = "only-in-A" if regions[1] is None else "only-in-B"
        merged = present.merged()
        merged.flatten()
        row["xor_polygons"] = merged.count()
        row["xor_area"] = merged.area() * DBU * DBU
        row["label_changes"] = "-"
        return row

    difference = regions[0] ^ regions[1]
    difference.flatten()
    difference = difference.merged()
    row["xor_polygons"] = difference.count()
    row["xor_area"] = difference.area() * DBU * DBU
    label_changes = sum(((label_sets[0] - label_sets[1]) + (label_sets[1] - label_sets[0])).values())
    row["label_changes"] = label_changes
    row["status"] = "differs" if row["xor_polygons"] or label_changes else "same"
    return row


def layer_cost(key):
    """Rough work for one layer, to start the slow ones first."""
    cost = 0
    for layout, top, counts, layers in SIDES:
        if key in layers:
            cost += top.shapes(layers[key]).size()
            cost += sum(layout.cell(index).shapes(layers[key]).size() for index in counts) // 4
    return cost


def write_table(rows, names, header, footer):
    columns = ["layer", "name", "status", "shapes A", "shapes B", "labels A", "labels B",
               "label changes", "XOR polygons", "XOR area um2"]
    lines = []
    for row in rows:
        key = row["key"]
        lines.append([f"{key[0]}/{key[1]}", names.get(key, "-"), row["status"],
                      str(row["shapes"][0]), str(row["shapes"][1]),
                      str(row["labels"][0]), str(row["labels"][1]),
                      str(row["label_changes"]), str(row["xor_polygons"]), f"{row['xor_area']:.4f}"])
    widths = [max(len(column), *(len(line[number]) for line in lines)) for number, column in enumerate(columns)]
    text = list(header)
    text.append("")
    text.append("  ".join(column.ljust(widths[number]) if number < 3 else column.rjust(widths[number])
                          for number, column in enumerate(columns)).rstrip())
    text.append("  ".join("-" * width for width in widths))
    for line in lines:
        text.append("  ".join(cell.ljust(widths[number]) if number < 3 else cell.rjust(widths[number])
                              for number, cell in enumerate(line)).rstrip())
    text.append("")
    text.append(footer)
    return "\n".join(text) + "\n"


def run(arguments):
    start = time.monotonic()
    names = read_layer_names(arguments.layer_names)

    layout_a, top_a, extra_a = read_layout(arguments.base, arguments.top)
    layout_b, top_b, extra_b = read_layout(arguments.changed, arguments.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise DiffError(f"database units differ: {layout_a.dbu} um against {layout_b.dbu} um")
    dbu = layout_a.dbu
    read_time = time.monotonic() - start

    global DBU
    DBU = dbu
    SIDES.append((layout_a, top_a, placements(layout_a, top_a), used_layers(layout_a, top_a)))
    SIDES.append((layout_b, top_b, placements(layout_b, top_b), used_layers(layout_b, top_b)))
    keys = sorted(set(SIDES[0][3]) | set(SIDES[1][3]))
    if not keys:
        raise DiffError(f"{arguments.top}: no shapes on any layer in either layout")

    # Layers in parallel
    # Each layer is XORed hierarchically in a store of its own. The deep
    # booleans barely use more than one core, so the threads go to layers.
    # A worker that dies (out of memory, a crash in the library) breaks the
    # pool, which ends the run with an error rather than a short table.
    order = sorted(keys, key=layer_cost, reverse=True)
    context = multiprocessing.get_context("fork")
    try:
        with ProcessPoolExecutor(arguments.threads, mp_context=context) as pool:
            rows = sorted(pool.map(compare_layer, order), key=lambda row: row["key"])
    except BrokenProcessPool as error:
        raise DiffError(f"a layer worker ended abnormally ({error})")

    statuses = Counter(row["status"] for row in rows)
    total_area = sum(row["xor_area"] for row in rows)
    elapsed = time.monotonic() - start
    header = [
        f"Layer XOR of {arguments.top}, flattened, merged per layer",
        f"A (base):    {os.path.abspath(arguments.base)}",
        f"B (changed): {os.path.abspath(arguments.changed)}",
        f"database unit {dbu} um, {arguments.threads} layer workers, layer names from {arguments.layer_names}",
    ]
    for label, extra in (("A", extra_a), ("B", extra_b)):
        if extra:
            header.append(f"note: {label} has other top cells, not compared: {', '.join(extra)}")
    header.append("Shapes and labels are flat counts as stored. XOR polygons and area are of the merged difference.")
    footer = (f"result: {len(rows)} layers, {statuses['same']} same, {statuses['differs']} differ, "
              f"{statuses['only-in-A']} only in A, {statuses['only-in-B']} only in B, "
              f"XOR area {total_area:.4f} um2, read {read_time:.1f} s, total {elapsed:.1f} s")
    report = write_table(rows, names, header, footer)

    directory = os.path.dirname(os.path.abspath(arguments.report))
    os.makedirs(directory, exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(report)
    print(report, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base GDS (A)")
    parser.add_argument("--changed", required=True, help="changed GDS (B)")
    parser.add_argument("--top", required=True, help="top cell, the same name in both")
    parser.add_argument("--report", required=True, help="text table to write")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once, one process each")
    parser.add_argument("--layer-names", default=default_layer_names(),
                        help="KLayout layer properties file that names the layers (default: the kit's)")
    arguments = parser.parse_args()
    if arguments.threads < 1:
        parser.error("--threads must be 1 or more")

    # Drop an old report first so that a failed run never leaves one behind.
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    try:
        run(arguments)
    except DiffError as error:
        print(f"gds_layer_diff: error: {error}", file=sys.stderr)
        return 1
    except (RuntimeError, OSError, MemoryError) as error:
        print(f"gds_layer_diff: error: {type(error).__name__}: {str(error).strip()}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
