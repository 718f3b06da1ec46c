#!/usr/bin/env python3
"""Passes a project check's report only where every failed item is listed.

The check's report (PASS/FAIL lines and a closing "N passed, M failed" line)
is read from a file. Each failed item must stand in the pending list under
KEY.ITEM, and each listed item under KEY must have failed, so that a miss
is never hidden and a mended one is taken off the list.

A listed item also holds its figure to a bound, which opens the row's reason,
as in "at most 51.37%; ..." for a floorplan check's utilization and "at most
2 tracks of overflow; ..." (or "at most 2 tracks on 2 gcell edges; ...") for
a route overflow. The item fails where its FAIL line gives a worse figure,
where that line or the row has no figure to compare, and, for utilization,
where the figure lies under the check's target rather than over it. A bound
on gcell edges needs a FAIL line that counts them.
"""
import argparse
import re
import sys

NUMBER = r"\d+(?:\.\d+)?"

# FAIL lines of the tile's and the top's floorplan checks
UTILIZATION_LINES = [
    re.compile(rf"FAIL utilization: \d+ um2 of cells over \d+ um2 of core at the floorplan: "
               rf"(?P<figure>{NUMBER})%, target (?P<target>{NUMBER})% \+-{NUMBER}(?:, spare cells left out)?"),
    re.compile(rf"FAIL utilization: (?P<figure>{NUMBER})% = \(cells .*\); "
               rf"the specification's (?P<target>{NUMBER})%, within {NUMBER} points(?:; spare cells left out)?"),
]

# FAIL lines of the route overflow check, with the total in tracks
OVERFLOW_LINES = [
    re.compile(r"FAIL [^:]+: overflow (?P<tracks>\d+) \(max \d+ horizontal, \d+ vertical\)(?:: .*)?, \S+"),
    re.compile(r"FAIL [^:]+: (?P<tracks>\d+) tracks? of overflow on (?P<edges>\d+) gcell edges?(?:[,;] .*)?"),
]

UTILIZATION_BOUND = re.compile(rf"at most (?P<figure>{NUMBER})%;")
OVERFLOW_BOUND = re.compile(r"at most (?P<tracks>\d+) tracks?(?: of overflow)?(?: on (?P<edges>\d+) gcell edges?)?;")


def parse(patterns, text):
    for pattern in patterns:
        found = pattern.fullmatch(text)
        if found:
            return found
    return None


def judge_utilization(line, reason):
    """Returns (passed, text) for a failed utilization item."""
    measured = parse(UTILIZATION_LINES, line)
    if not measured:
        return False, f"no utilization figure in its FAIL line '{line}'"
    bound = UTILIZATION_BOUND.match(reason)
    if not bound:
        return False, "its row opens with no bound such as 'at most 51.37%;'"
    figure, target, limit = (float(value) for value in (measured["figure"], measured["target"], bound["figure"]))
    if figure <= target:
        return False, (f"{measured['figure']}%, under the target of {measured['target']}%, "
                       f"where the bound of at most {bound['figure']}% lists a miss over it")
    if figure > limit:
        return False, f"{measured['figure']}%, worse than the bound of at most {bound['figure']}%"
    return True, f"{measured['figure']}%, within the bound of at most {bound['figure']}%"


def judge_overflow(line, reason):
    """Returns (passed, text) for a failed route overflow item."""
    measured = parse(OVERFLOW_LINES, line)
    if not measured:
        return False, f"no overflow figure in its FAIL line '{line}'"
    bound = OVERFLOW_BOUND.match(reason)
    if not bound:
        return False, "its row opens with no bound such as 'at most 2 tracks of overflow;'"
    edges = measured.groupdict().get("edges")
    figure = f"{measured['tracks']} tracks of overflow" + (f" on {edges} gcell edges" if edges else "")
    limit = f"at most {bound['tracks']} tracks" + (f" on {bound['edges']} gcell edges" if bound["edges"] else "")
    if bound["edges"] and not edges:
        return False, f"{figure}, and its FAIL line counts no gcell edges for the bound of {limit}"
    if int(measured["tracks"]) > int(bound["tracks"]) or (bound["edges"] and int(edges) > int(bound["edges"])):
        return False, f"{figure}, worse than the bound of {limit}"
    return True, f"{figure}, within the bound of {limit}"


JUDGES = {"floorplan_check-": judge_utilization, "route_overflow-": judge_overflow}


def judge(key, line, reason):
    for prefix, judge_item in JUDGES.items():
        if key.startswith(prefix):
            return judge_item(line, reason)
    return False, f"no figure is known for the items of {key}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="the check's output")
    parser.add_argument("--status", type=int, required=True, help="the check's exit code")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    parser.add_argument("--key", required=True, help="pending key of the check, such as floorplan_check-fpe_tile")
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    failed = {}
    for line in lines:
        found = re.match(r"FAIL ([^:]+):", line)
        if found:
            failed.setdefault(found.group(1), []).append(line)
    summary = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    summary = [m for m in summary if m]
    count = sum(len(item_lines) for item_lines in failed.values())
    if len(summary) != 1 or int(summary[0].group(2)) != count or args.status not in (0, 1) \
            or (args.status == 1) != bool(failed):
        print(f"FAIL listed misses: the report of {args.key} is incomplete or its exit code {args.status} "
              f"does not match its {count} failed items")
        return 1

    # The project's own items stand under keys without a colon, which sign-off
    # keeps for its own checks.
    status = 0
    listed = {}
    for row in open(args.pending).read().splitlines():
        fields = row.split(None, 1)
        if fields and fields[0].startswith(args.key + "."):
            item = fields[0][len(args.key) + 1:]
            if item in listed:
                print(f"FAIL listed misses: {args.key}.{item} stands twice in {args.pending}")
                status = 1
            listed[item] = fields[1].strip() if len(fields) > 1 else ""

    for item, item_lines in failed.items():
        if item not in listed:
            print(f"FAIL listed misses: {item} failed and is not in {args.pending} as {args.key}.{item}")
            status = 1
            continue
        if len(item_lines) != 1:
            print(f"FAIL listed misses: {item} fails on {len(item_lines)} lines, so its figure is not one")
            status = 1
            continue
        passed, text = judge(args.key, item_lines[0], listed[item])
        if passed:
            print(f"LISTED MISS {item}: {text}")
        else:
            print(f"FAIL listed misses: {item}: {text} ({args.key}.{item} in {args.pending})")
            status = 1
    for item in sorted(set(listed) - set(failed)):
        print(f"FAIL listed misses: {args.key}.{item} is listed but did not fail; take it off the list")
        status = 1
    if status == 0:
        print(f"PASS listed misses: {count} failed items of {args.key}, each listed and within its bound")
    return status


if __name__ == "__main__":
    sys.exit(main())
