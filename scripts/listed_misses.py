#!/usr/bin/env python3
"""Passes a project check's report only where every failed item is listed.

The check's report (PASS/FAIL lines and a closing "N passed, M failed" line)
is read from a file. Each failed item must stand in the pending list under
KEY.ITEM, and each listed item under KEY must have failed, so that a miss
is never hidden and a mended one is taken off the list.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the check's output")
    parser.add_argument("--status", type=int, required=True, help="the check's exit code")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    parser.add_argument("--key", required=True, help="pending key of the check, such as floorplan_check-fpe_tile")
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    failed = [m.group(1) for m in (re.match(r"FAIL ([^:]+):", line) for line in lines) if m]
    summary = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    summary = [m for m in summary if m]
    if len(summary) != 1 or int(summary[0].group(2)) != len(failed) or args.status not in (0, 1) \
            or (args.status == 1) != bool(failed):
        print(f"FAIL listed misses: the report of {args.key} is incomplete or its exit code {args.status} "
              f"does not match its {len(failed)} failed items")
        return 1

    # The project's own items stand under keys without a colon, which sign-off
    # keeps for its own checks.
    listed = {}
    for row in open(args.pending).read().splitlines():
        fields = row.split(None, 1)
        if fields and fields[0].startswith(args.key + "."):
            listed[fields[0][len(args.key) + 1:]] = fields[1] if len(fields) > 1 else ""

    status = 0
    for item in failed:
        if item in listed:
            print(f"LISTED MISS {item}: {listed[item]}")
        else:
            print(f"FAIL listed misses: {item} failed and is not in {args.pending} as {args.key}.{item}")
            status = 1
    for item in sorted(set(listed) - set(failed)):
        print(f"FAIL listed misses: {args.key}.{item} is listed but did not fail; take it off the list")
        status = 1
    if status == 0:
        print(f"PASS listed misses: {len(failed)} failed items of {args.key}, each listed")
    return status


if __name__ == "__main__":
    sys.exit(main())
