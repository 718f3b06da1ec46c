#!/usr/bin/env python3
"""Pin table of a hardened level by edge, written from its LEF abstract."""

import argparse
import re
import sys
from collections import OrderedDict


def fail(message):
    print(f"pin_table: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: macro {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON ([\d.\s]+);", body)
    outline = None
    if overlap:
        values = [float(value) for value in overlap.group(1).split()]
        outline = list(zip(values[0::2], values[1::2]))
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, text_of_pin = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", text_of_pin)
        use = re.search(r"USE (\w+) ;", text_of_pin)
        shapes = []
        layer = None
        for line in text_of_pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                numbers = [float(value) for value in line[5:].rstrip(" ;").split()]
                if len(numbers) != 4 or layer is None:
                    fail(f"{path}: pin {name} has an unreadable shape: {line}")
                shapes.append((layer, numbers))
            elif line.startswith(("PORT", "END", "DIRECTION", "USE", "SHAPE", "ANTENNA", "CLASS")) or not line:
                continue
            else:
                fail(f"{path}: pin {name} has an unread line: {line}")
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        })
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    return width, height, outline, pins


def edges_of(width, height, outline):
    """Each edge as (name, fixed axis, value, low, high)."""
    if outline is None:
        return [("left", "x", 0.0, 0.0, height), ("right", "x", width, 0.0, height),
                ("bottom", "y", 0.0, 0.0, width), ("top", "y", height, 0.0, width)]
    edges = []
    points = outline + outline[:1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            low, high = sorted((y0, y1))
            if x0 == 0.0:
                name = "left"
            elif x0 == width:
                name = "right"
            else:
                name = "notch, right side"
            edges.append((name, "x", x0, low, high))
        elif y0 == y1:
            low, high = sorted((x0, x1))
            if y0 == 0.0:
                name = "bottom"
            elif y0 == height:
                name = "top"
            else:
                name = "notch, top side"
            edges.append((name, "y", y0, low, high))
        else:
            fail("the outline has an edge that is neither horizontal nor vertical")
    return edges


def edge_of_shape(shape, edges):
    x0, y0, x1, y1 = shape
    for name, axis, value, low, high in edges:
        if axis == "x" and (abs(x0 - value) < 1e-6 or abs(x1 - value) < 1e-6) and low - 1e-6 <= y0 and y1 <= high + 1e-6:
            return name, (y0 + y1) / 2
        if axis == "y" and (abs(y0 - value) < 1e-6 or abs(y1 - value) < 1e-6) and low - 1e-6 <= x0 and x1 <= high + 1e-6:
            return name, (x0 + x1) / 2
    return None, None


def bus_name(bus, indices):
    """A bus's bits as a range, with their parity where the bits alternate between layers."""
    if not indices:
        return bus
    indices = sorted(indices)
    if len(indices) == 1:
        return f"{bus}[{indices[0]}]"
    steps = {b - a for a, b in zip(indices, indices[1:])}
    text = f"{bus}[{indices[-1]}:{indices[0]}]"
    if steps == {1}:
        return text
    if steps == {2}:
        return f"{text}, {'even' if indices[0] % 2 == 0 else 'odd'} bits"
    return f"{text}, {len(indices)} bits"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--source", required=True, help="what the table is written from, for its first line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    width, height, outline, pins = read_lef(arguments.lef, arguments.macro)
    edges = edges_of(width, height, outline)

    # signal pins grouped by bus and edge
    groups = OrderedDict()
    supplies = OrderedDict()
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            for layer, shape in pin["shapes"]:
                edge, _ = edge_of_shape(shape, edges)
                key = (pin["name"], layer, edge or "straps over the area")
                supplies[key] = supplies.get(key, 0) + 1
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, shape = pin["shapes"][0]
        edge, position = edge_of_shape(shape, edges)
        if edge is None:
            fail(f"signal pin {pin['name']} at {shape} lies on no edge of the outline")
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        index = re.search(r"\[(\d+)\]$", pin["name"])
        key = (bus, edge, layer)
        group = groups.setdefault(key, {"direction": pin["direction"], "indices": [], "positions": []})
        if index:
            group["indices"].append(int(index.group(1)))
        group["positions"].append(position)

    lines = [
        f".. Generated by scripts/pin_table.py from {arguments.source}; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - pins",
        "     - direction",
        "     - edge",
        "     - layer",
        "     - from (um)",
        "     - to (um)",
    ]
    axis_of_edge = {name: axis for name, axis, _, _, _ in edges}
    for (bus, edge, layer), group in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]["positions"]))):
        name = bus_name(bus, group["indices"])
        coordinate = "y" if axis_of_edge[edge] == "x" else "x"
        lines += [
            f"   * - {name}",
            f"     - {group['direction']}",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {coordinate} = {min(group['positions']):.2f}",
            f"     - {coordinate} = {max(group['positions']):.2f}",
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - supply",
        "     - layer",
        "     - edge",
        "     - shapes",
    ]
    for (name, layer, edge), count in supplies.items():
        lines += [f"   * - {name}", f"     - {layer}", f"     - {edge}", f"     - {count}"]
    if not supplies:
        fail("the abstract has no supply pins")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: {sum(len(group['positions']) for group in groups.values())} signal pins in "
          f"{len(groups)} groups, {len(supplies)} supply rows, written to {arguments.output}")


if __name__ == "__main__":
    main()
