#!/usr/bin/env python3
"""Split each tile port's period between the top and the tile from the flat paths that partition_split.tcl prints."""

import argparse
import sys

GROUPS = {
    "nd_*": (["nd_data", "nd_first", "nd_last", "nd_valid"], "in"),
    "tl_*": (["tl_data", "tl_word", "tl_valid"], "in"),
    "rs_ready": (["rs_ready"], "in"),
    "rst_n": (["rst_n"], "in"),
    "scan_in": (["scan_in"], "in"),
    "rs_* out": (["rs_data", "rs_valid", "rs_last", "rs_ovf"], "out"),
    "scan_out": (["scan_out"], "out"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--uncertainty", type=float, default=0.225)
    args = parser.parse_args()

    mean = None
    paths = {}
    done = False
    with open(args.log) as log:
        for line in log:
            if not line.startswith("SPLIT"):
                continue
            words = line.split()
            if words[1] == "FAIL":
                sys.exit(f"partition split: {line.strip()}")
            elif words[1] == "MEAN":
                mean = float(words[2])
            elif words[1] == "PATH" and len(words) == 8:
                paths.setdefault(words[2], []).append((words[3], float(words[4]), float(words[5])))
            elif words[1] == "DONE":
                done = True
            else:
                sys.exit(f"partition split: unparsed line: {line.strip()}")
    if mean is None or not done:
        sys.exit("partition split: the log has no mean arrival or did not finish")

    # Each side's use of a path: the top's from the mean clock edge to the
    # crossing for an input, the tile's for an output, and the other side the
    # rest of the period that the path takes (slack and uncertainty off).
    budget = args.period - args.uncertainty
    print(f"period {args.period} ns, {budget:.3f} ns after uncertainty, mean clock arrival {mean:.3f} ns")
    print(f"{'ports':10s} {'top needs':>9s} {'tile needs':>10s} {'spare':>6s} {'top share':>9s} {'tile share':>10s} {'least flat slack':>16s}")
    for name, (groups, direction) in GROUPS.items():
        rows = []
        for group in groups:
            if group not in paths or len(paths[group]) == 0:
                sys.exit(f"partition split: no path through {group}")
            for tile, slack, crossing in paths[group]:
                first = crossing - mean
                second = budget - slack - first
                top, tile_use = (first, second) if direction == "in" else (second, first)
                rows.append((top, tile_use, slack))
        top_need = max(row[0] for row in rows)
        tile_need = max(row[1] for row in rows)
        spare = budget - top_need - tile_need
        print(f"{name:10s} {top_need:9.2f} {tile_need:10.2f} {spare:6.2f} {top_need + spare / 2:9.2f} "
              f"{tile_need + spare / 2:10.2f} {min(row[2] for row in rows):16.3f}")


if __name__ == "__main__":
    main()
