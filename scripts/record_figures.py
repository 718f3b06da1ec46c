#!/usr/bin/env python3
"""Writes a level's recorded sign-off figures from its report into runs/signoff.csv."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="build/signoff/NAME/report.json of a whole run")
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("--update", action="store_true",
                        help="take a partial run's figures in place of the same figures only")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    name = report.get("name")
    if not name or not isinstance(report.get("checks"), dict):
        sys.exit(f"record_figures: FAIL, {arguments.report} has no name or no checks")
    if report.get("not_run") and not arguments.update:
        sys.exit(f"record_figures: FAIL, {arguments.report} is not a whole run: {report['not_run']} not run")
    figures = {}
    for check in report["checks"].values():
        for figure, entry in (check.get("figures") or {}).items():
            if isinstance(entry, dict) and entry.get("recorded"):
                figures[figure] = entry["value"]
    if not figures:
        sys.exit(f"record_figures: FAIL, {arguments.report} records no figure")

    with open(arguments.record, newline="") as record:
        rows = [row for row in csv.reader(record)]
    if rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: FAIL, {arguments.record} does not begin with name,figure,value")
    if arguments.update:
        kept = [row for row in rows[1:] if row[0] != name or row[1] not in figures]
    else:
        kept = [row for row in rows[1:] if row[0] != name]
    new = [[name, figure, f"{value:.6g}" if isinstance(value, float) else str(value)]
           for figure, value in figures.items()]
    with open(arguments.record, "w", newline="") as record:
        writer = csv.writer(record, lineterminator="\n")
        writer.writerow(rows[0])
        writer.writerows(sorted(kept + new))
    print(f"record_figures: {len(new)} figures of {name} written to {arguments.record}")


if __name__ == "__main__":
    main()
