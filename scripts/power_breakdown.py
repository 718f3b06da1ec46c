#!/usr/bin/env python3
"""Power of a sign-off run's instance report by category and by unit.

Categories go by cell: scan and plain flops are registers, the clock tree's
buffers and inverters (named clkbuf*) and the clock gates are the clock tree,
the SRAM macros are SRAM, and every other cell is combinational. Units are
the first level of the instance name (u_NAME, g_NAME), and cells at the
level itself (input registers, port, repair and hold buffers) count as
"own cells". The tiles inside the top are reported only as what the report
gives them.
"""
import argparse
import collections
import csv
import re
import sys


def category(name, cell):
    if re.match(r"sg13g2_(s?df|sdf)", cell):
        return "registers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp") or name.startswith("clkbuf"):
        return "clock tree"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    with open(arguments.report, newline="") as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0][:2] != ["instance", "cell"] or rows[0][-1] != "total_w":
        sys.exit(f"power_breakdown: FAIL, {arguments.report} has no instance, cell and total_w columns")
    categories = collections.Counter()
    units = collections.Counter()
    total = 0.0
    for line, row in enumerate(rows[1:], start=2):
        try:
            name, cell, power = row[0], row[1], float(row[-1])
        except (IndexError, ValueError):
            sys.exit(f"power_breakdown: FAIL, line {line} of {arguments.report} is not read")
        total += power
        categories[category(name, cell)] += power
        first = re.split(r"[./]", name.replace("\\", ""))[0]
        first = re.sub(r"\[\d+\]$", "[*]", first)
        units[first if re.match(r"[ug]_", first) else "own cells"] += power
    print(f"total,{total * 1e3:.2f}")
    for name in ("registers", "combinational", "clock tree", "SRAM"):
        print(f"category {name},{categories[name] * 1e3:.2f}")
    for name, power in units.most_common():
        print(f"unit {name},{power * 1e3:.2f}")


if __name__ == "__main__":
    main()
