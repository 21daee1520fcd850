#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_fault.py
# Puts one faulty line into a copy of a design file for a bench run
# ----------------------------------------------------------------------
"""Writes a copy of the design with one line replaced, for a bench run.

A fault case is a text file of four keys, each on a line of its own:

    file:  design file, as named in the source list
    old:   the whole line as it stands in that file
    new:   the line that replaces it
    runs:  bench runs that must fail on the fault, each the bench's top
           module, or TOP:TEST for a test of a bench that takes +test=

The text after "old: " and "new: " is taken exactly, leading spaces
included. The old line must occur exactly once and differ from the new one,
so a case whose line has left the design is refused instead of running the
bench on the design unchanged. Each bench named by a run has its source list
LISTS/TOP.f, which must name the file once. The copy goes to OUT/NAME/,
where NAME is the case file's name without its suffix, together with a
source list TOP.f for each bench named, with the copy in place of the
original, and the list of runs, one per line.
"""

import argparse
import os
import sys

KEYS = ("file", "old", "new", "runs")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_case(path):
    case = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, sep, value = line.partition(": ")
            if not sep or key not in KEYS:
                fail(f"{path}, line {number}: not a 'key: value' line of {', '.join(KEYS)}: {line!r}")
            if key in case:
                fail(f"{path}, line {number}: key {key} given twice")
            case[key] = value
    missing = [key for key in KEYS if key not in case]
    if missing:
        fail(f"{path}: missing {', '.join(missing)}")
    if case["old"] == case["new"]:
        fail(f"{path}: the new line equals the old one")
    if not case["runs"].split():
        fail(f"{path}: no runs named")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="fault case file")
    parser.add_argument("--lists", required=True, help="folder of the benches' source lists, TOP.f each")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.case))[0]
    case = read_case(args.case)

    # Source lists of the benches named
    benches = {}
    for run in case["runs"].split():
        top = run.split(":")[0]
        if top in benches:
            continue
        path = os.path.join(args.lists, f"{top}.f")
        if not os.path.isfile(path):
            fail(f"{name}: run {run} names bench {top}, which has no source list {path}")
        with open(path) as handle:
            sources = [line.strip() for line in handle if line.strip()]
        if sources.count(case["file"]) != 1:
            fail(f"{name}: {case['file']} is named {sources.count(case['file'])} times in {path}, not once")
        benches[top] = sources

    with open(case["file"]) as handle:
        lines = handle.read().split("\n")
    found = [i for i, line in enumerate(lines) if line == case["old"]]
    if len(found) != 1:
        fail(f"{name}: the old line is found {len(found)} times in {case['file']}, not once: {case['old']!r}")
    lines[found[0]] = case["new"]

    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(case["file"]))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    for top, sources in benches.items():
        with open(os.path.join(folder, f"{top}.f"), "w") as handle:
            handle.write("\n".join(copy if source == case["file"] else source for source in sources) + "\n")
    with open(os.path.join(folder, "runs"), "w") as handle:
        handle.write("\n".join(case["runs"].split()) + "\n")
    print(f"{name}: {case['file']} line {found[0] + 1} replaced in {copy}; runs {case['runs']}")


if __name__ == "__main__":
    main()
