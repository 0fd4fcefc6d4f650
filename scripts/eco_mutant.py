#!/usr/bin/env python3
"""Mutants of the ECO's RTL lines"""

import argparse
import json
import shutil
import sys
from pathlib import Path


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
        mutants.append(dict(zip(("name", "file", "original", "mutated", "change"), fields)))
    return mutants


def make_mutant(mutant, source, target, runs):
    # Copy the patched tree without its build folders
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("build"))

    # Change the one line that holds the original text
    path = target / mutant["file"]
    lines = path.read_text().split("\n")
    found = [index for index, line in enumerate(lines) if mutant["original"] in line]
    if len(found) != 1:
        sys.exit(f"eco mutant {mutant['name']}: '{mutant['original']}' is on {len(found)} lines of {mutant['file']}, not one")
    index = found[0]
    if lines[index].count(mutant["original"]) != 1:
        sys.exit(f"eco mutant {mutant['name']}: '{mutant['original']}' stands more than once on line {index + 1}")
    lines[index] = lines[index].replace(mutant["original"], mutant["mutated"])
    path.write_text("\n".join(lines))

    # Run only the new runs of the bench
    design = json.loads((target / "design.json").read_text())
    design["bench"]["plusargs"] = runs
    (target / "design.json").write_text(json.dumps(design, indent=2))
    print(f"eco mutant {mutant['name']}: {mutant['file']} line {index + 1}, {mutant['change']}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="List the mutants, or make one as a copy of the patched tree.")
    parser.add_argument("mutants", help="tab-separated list: name, file, original text, mutated text, change")
    parser.add_argument("name", nargs="?", help="mutant to make")
    parser.add_argument("source", nargs="?", type=Path, help="patched tree")
    parser.add_argument("target", nargs="?", type=Path, help="folder of the mutant's copy")
    parser.add_argument("runs", nargs="*", help="bench runs of the mutant's copy")
    args = parser.parse_args()

    mutants = read_mutants(args.mutants)
    if args.name is None:
        print(" ".join(mutant["name"] for mutant in mutants))
        return
    chosen = [mutant for mutant in mutants if mutant["name"] == args.name]
    if len(chosen) != 1 or args.source is None or args.target is None or not args.runs:
        sys.exit(f"eco mutant {args.name}: give one listed name, the patched tree, a target folder and the runs")
    make_mutant(chosen[0], args.source, args.target, args.runs)


if __name__ == "__main__":
    main()
