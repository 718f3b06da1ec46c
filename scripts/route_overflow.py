#!/usr/bin/env python3
"""Global-route overflow before detailed routing, from the router's logs.

Each --log NAME=FILE is a global route stage's log. The last final congestion
table in it gives the overflow (the Total row's horizontal and vertical
maxima and total). An item passes at zero; a log without that table, or a
table that does not parse, fails.
"""
import argparse
import re
import sys


def overflow(path):
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise ValueError("no final congestion report")
    layers = {}
    for line in lines[starts[-1] + 1:]:
        fields = line.split()
        if not fields or set(line.strip()) <= {"-"} or fields[0] == "Layer":
            continue
        found = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)", line.strip())
        if not found:
            raise ValueError(f"unparsed line: {line.strip()}")
        layers[found.group(1)] = tuple(int(found.group(n)) for n in (5, 6, 7))
        if found.group(1) == "Total":
            break
    if "Total" not in layers:
        raise ValueError("the congestion report has no Total row")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", action="append", required=True, help="NAME=FILE of a global route stage")
    args = parser.parse_args()
    passed = failed = 0
    for entry in args.log:
        name, _, path = entry.partition("=")
        try:
            layers = overflow(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {path}: {error}")
            failed += 1
            continue
        horizontal, vertical, total = layers["Total"]
        detail = ", ".join(f"{layer} {value[2]}" for layer, value in layers.items() if layer != "Total" and value[2])
        text = f"overflow {total} (max {horizontal} horizontal, {vertical} vertical){': ' + detail if detail else ''}, {path}"
        if total == 0 and horizontal == 0 and vertical == 0:
            print(f"PASS {name}: {text}")
            passed += 1
        else:
            print(f"FAIL {name}: {text}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
