#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py
# Cells and area by threshold voltage
# ----------------------------------------------------------------------
"""Counts the standard cells of each level's netlist by threshold flavor.

The flavor is the suffix of the master (R, L or SL). Taps, fill and decap
cells are listed apart and left out of the shares. The flat count takes the
top once and the partition once for each of its instances in the top.
"""

import argparse
import re
import sys
from collections import Counter

from saif_activity import read_netlist

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = ("R", "L", "SL")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def count(cells, sizes):
    tally = {"cells": Counter(), "area": Counter(), "physical": Counter(), "other": Counter()}
    missing = set()
    for master, name, pins in cells:
        if PHYSICAL.match(master):
            tally["physical"][master] += 1
            continue
        match = FLAVOR.search(master)
        if not match:
            tally["other"][master] += 1
            continue
        if master not in sizes:
            missing.add(master)
            continue
        tally["cells"][match.group(1)] += 1
        tally["area"][match.group(1)] += sizes[master]
    return tally, missing


def report(name, tally, limit, partitions=None):
    cells = sum(tally["cells"].values())
    area = sum(tally["area"].values())
    print(f"{name}:")
    print(f"  {'flavor':<8}{'cells':>9}{'share':>9}{'area um2':>12}{'share':>9}")
    for flavor in FLAVORS:
        print(f"  {flavor:<8}{tally['cells'][flavor]:>9}{100.0 * tally['cells'][flavor] / max(cells, 1):>8.1f}%"
              f"{tally['area'][flavor]:>12.1f}{100.0 * tally['area'][flavor] / max(area, 1e-9):>8.1f}%")
    print(f"  {'total':<8}{cells:>9}{'':>9}{area:>12.1f}")
    physical = sum(tally["physical"].values())
    others = ", ".join(f"{count} {master}" for master, count in sorted(tally["other"].items()))
    print(f"  left out: {physical} tap, fill and decap cells{'; ' + others if others else ''}")
    if cells == 0:
        print(f"FAIL slvt_share_{name}: no standard cell counted")
        return False
    share = 100.0 * tally["cells"]["SL"] / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt_share_{name}: {share:.1f}% of cells (limit {limit:g}%), "
          f"{100.0 * tally['area']['SL'] / area:.1f}% of cell area")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top-module", default="mcs_top")
    parser.add_argument("--partition-module", default="chan_sched")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the areas")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    top = read_netlist(args.top)
    partition = read_netlist(args.partition)
    if args.top_module not in top or args.partition_module not in partition:
        print(f"FAIL slvt_share: no module {args.top_module} in {args.top} or {args.partition_module} "
              f"in {args.partition}")
        return 1

    top_tally, top_missing = count(top[args.top_module], sizes)
    partition_tally, partition_missing = count(partition[args.partition_module], sizes)
    if top_missing or partition_missing:
        print(f"FAIL slvt_share: no LEF size for {sorted(top_missing | partition_missing)[:5]}")
        return 1

    instances = top_tally["other"].get(args.partition_module, 0)
    if instances == 0:
        print(f"FAIL slvt_share: no instance of {args.partition_module} in {args.top}")
        return 1
    flat = {key: Counter() for key in top_tally}
    for key in ("cells", "area", "physical"):
        flat[key].update(top_tally[key])
        for _ in range(instances):
            flat[key].update(partition_tally[key])
    flat["other"] = Counter({master: count for master, count in top_tally["other"].items()
                             if master != args.partition_module})

    passed = report(args.partition_module, partition_tally, args.limit_pct)
    passed &= report(args.top_module, top_tally, args.limit_pct)
    print(f"flat: {args.top_module} and {instances} x {args.partition_module}")
    passed &= report("flat", flat, args.limit_pct)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
