#!/usr/bin/env python3
"""Writes the hand-off manifest: commit, sign-off verdict of each level and the checksum of every file."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

LEVELS = ("fpe_tile", "fpe_top")
KINDS = [
    (".gds", "GDS of the routed layout"),
    (".lef", "LEF abstract"),
    (".v", "netlist with scan, from the routed layout"),
    (".def", "DEF of the routed layout"),
    ("_scan.txt", "scan description: test protocol, chains and their order"),
    ("_spares.tsv", "spare cells: name, cell, place, cluster, unit served and nearest unit"),
]


def describe(name, level):
    stem = name[len(level):]
    if level == "fpe_top" and name == "fpe_top.gds":
        return "GDS of the routed layout, with the tiles and SRAMs merged"
    if level == "fpe_top" and name == "fpe_top.lef":
        return "LEF abstract, the L as an OVERLAP polygon, no obstruction in the notch"
    if level == "fpe_tile" and name == "fpe_tile.lef":
        return "LEF abstract, Metal1 to Metal4 obstructed"
    for suffix, text in KINDS:
        if stem == suffix:
            return text
    for corner in ("slow", "typ", "fast"):
        if stem == f"_{corner}.lib":
            return f"Liberty timing view, {corner} corner, written with only that corner loaded"
        if stem == f"_{corner}.spef":
            return f"parasitics, {corner} corner"
    for mode in ("func", "shift", "capture"):
        if stem == f"_{mode}.sdc":
            return f"SDC of the {mode} mode, port delays resolved"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise OSError(result.stderr.strip() or f"git {' '.join(words)} failed")
    return result.stdout


def commit_of(root):
    try:
        commit = git(root, "rev-parse", "HEAD").strip()
        changed = [line for line in git(root, "diff", "--name-only", "HEAD", "--").splitlines() if line]
        untracked = [line for line in git(root, "ls-files", "--others", "--exclude-standard").splitlines() if line]
    except OSError as error:
        return "unknown", f"no commit could be read ({error})"
    if not changed and not untracked:
        return commit, "clean: the files of the tree are those of this commit"
    listed = changed + untracked
    return commit, (f"DIRTY: tracked files that differ from this commit {len(changed)}, files not tracked "
                    f"{len(untracked)} ({', '.join(listed[:8])}{', ...' if len(listed) > 8 else ''})")


def verdict_of(level, reports, root, handoff, hashes, variant=None):
    """(signed, reasons against, notes) of one level from its sign-off report.

    variant is (sign-off name, build folder) where the level's views come from
    a variant's configuration, as an ECO's do; by default the level's own name
    and build/LEVEL."""
    name_expected, folder = variant or (level, f"build/{level}")
    path = os.path.join(reports, name_expected, "report.json")
    if not os.path.isfile(path):
        return False, [f"there is no sign-off report {path}"], []
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        name = report["name"]
        inputs = report["inputs"]
        not_run = report.get("not_run", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return False, [f"the report {path} is unreadable ({type(error).__name__}: {error})"], []

    notes = [f"report {path}, signoff {report.get('version', 'of unknown version')}, verdict SIGNOFF {verdict}"]
    reasons = []
    if name != name_expected:
        reasons.append(f"the report is of {name}, not {name_expected}")
    if verdict != "PASS":
        reasons.append(f"the verdict is SIGNOFF {verdict}, and only SIGNOFF PASS is signed off")
    if not_run:
        reasons.append(f"checks not run: {', '.join(map(str, not_run))}")

    # the report must be of these very files
    changed = []
    for relative, expected in sorted(inputs.items()):
        present = os.path.join(root, relative)
        if not os.path.isfile(present):
            changed.append(f"{relative} is missing")
        elif sha256(present) != expected:
            changed.append(f"{relative} is not the file it judged")
        copy = None
        if relative.startswith(folder + "/"):
            copy = f"{level}/{os.path.relpath(relative, folder)}"
        elif relative.startswith("build/") and not (variant and relative.startswith(f"build/{level}/")):
            # a variant's report also reads the level's own build, such as an
            # ECO's start, which is not what the hand-off holds
            copy = os.path.relpath(relative, "build")
        if copy in hashes and hashes[copy] != expected:
            changed.append(f"the hand-off's {copy} is not the {relative} of the report")
    for view in (f"{folder}/{level}.gds", f"{folder}/{level}.def"):
        if view not in inputs:
            changed.append(f"the report names no {view}")
    if changed:
        reasons.append(f"the report judged other files than these: {'; '.join(changed[:6])}"
                       f"{'; ...' if len(changed) > 6 else ''}")
    else:
        notes.append(f"all {len(inputs)} of the report's inputs, GDS and DEF among them, match the files here")

    figures = report.get("figures", {})
    if "setup_slack_ns" in figures and "hold_slack_ns" in figures:
        notes.append(f"sign-off's worst setup slack {figures['setup_slack_ns']:+.3f} ns, worst hold slack "
                     f"{figures['hold_slack_ns']:+.3f} ns")
    return not reasons, reasons, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the gathered views, one subfolder a level")
    parser.add_argument("--reports", required=True, help="folder with NAME/report.json of each level's sign-off")
    parser.add_argument("--root", default=".", help="project root, against which the reports' inputs are read")
    parser.add_argument("--checks", action="append", default=[], help="file of the hand-off checks' result lines")
    parser.add_argument("--allow-unsigned", choices=("0", "1"), default="0")
    parser.add_argument("--variant", action="append", default=[],
                        help="LEVEL=NAME:FOLDER, a level signed off as configuration NAME on views in FOLDER")
    parser.add_argument("--output", required=True, help="manifest written")
    parser.add_argument("--sums", required=True, help="checksum list written, in the form sha256sum -c reads")
    args = parser.parse_args()

    for path in (args.output, args.sums):
        if os.path.exists(path):
            os.remove(path)
    files = []
    problems = []
    for level in LEVELS:
        folder = os.path.join(args.handoff, level)
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        if not names:
            problems.append(f"no files in {folder}")
        for name in names:
            what = describe(name, level)
            if what is None:
                problems.append(f"{level}/{name} is no hand-off view")
            files.append((level, name, what))
    hashes = {f"{level}/{name}": sha256(os.path.join(args.handoff, level, name)) for level, name, _ in files}
    results = []
    for path in args.checks:
        if not os.path.isfile(path):
            problems.append(f"missing check results {path}")
            continue
        with open(path) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        if not lines or any(not line.startswith("PASS ") for line in lines):
            problems.append(f"{path} holds a line that is no PASS, or none")
        results.extend(lines)

    commit, tree = commit_of(args.root)
    variants = {}
    for entry in args.variant:
        level, _, rest = entry.partition("=")
        name, _, folder = rest.partition(":")
        if level not in LEVELS or not name or not folder:
            sys.exit(f"handoff_manifest: --variant {entry} is not LEVEL=NAME:FOLDER of a level")
        variants[level] = (name, folder.rstrip("/"))
    levels = {level: verdict_of(level, args.reports, args.root, args.handoff, hashes, variants.get(level))
              for level in LEVELS}
    signed = all(level_signed for level_signed, _, _ in levels.values()) and not problems
    allowed = args.allow_unsigned == "1"
    if problems:
        status = f"REFUSED: {len(problems)} problems with the gathered files or their checks, listed below"
    elif signed:
        status = "SIGNED: both levels passed sign-off on exactly these files"
    elif allowed:
        status = "UNSIGNED: a level is not signed off on these files, and HANDOFF_UNSIGNED=1 let the hand-off stand"
    else:
        status = "REFUSED: a level is not signed off on these files; set HANDOFF_UNSIGNED=1 for an unsigned hand-off"

    lines = [f"# Generated by scripts/handoff_manifest.py from {args.handoff} and the sign-off reports in "
             f"{args.reports}; do not edit",
             "Hand-off of Eskolaite-FPE", "",
             f"status: {status}",
             f"commit: {commit}",
             f"tree:   {tree}", "",
             "Sign-off by level", ""]
    for level in LEVELS:
        level_signed, reasons, notes = levels[level]
        verdict = "SIGNOFF PASS" if level_signed else ("UNSIGNED" if allowed else "NOT SIGNED OFF")
        lines.append(f"  {level}: {verdict}")
        lines += [f"    {note}" for note in notes]
        lines += [f"    not signed off: {reason}" for reason in reasons]
    lines += ["", "Hand-off checks", ""]
    lines += [f"  {line}" for line in results] or ["  none were given"]
    lines += [f"  FAIL {problem}" for problem in problems]
    lines += ["", "Files (sha256, bytes, path, contents)", ""]
    for level, name, what in files:
        relative = f"{level}/{name}"
        size = os.path.getsize(os.path.join(args.handoff, relative))
        lines.append(f"  {hashes[relative]}  {size:>10}  {relative:<28}  {what or 'unknown file'}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.sums, "w") as handle:
        handle.write("".join(f"{hashes[f'{level}/{name}']}  {level}/{name}\n" for level, name, _ in files))

    for level in LEVELS:
        level_signed, reasons, _ = levels[level]
        print(f"handoff: {level} " + ("SIGNOFF PASS" if level_signed else f"not signed off: {'; '.join(reasons)}"))
    print(f"handoff: {status.split(':')[0]}, {len(files)} files, commit {commit[:12]}, manifest {args.output}")
    if problems:
        for problem in problems:
            print(f"handoff: FAIL {problem}")
        return 1
    return 0 if signed or allowed else 1


if __name__ == "__main__":
    sys.exit(main())
