#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_figures.py
# Partition utilization and channel widths from DEF
# ----------------------------------------------------------------------
"""Reads the partition's and the top's DEF for two floorplan figures.

Utilization counts standard cells, taps and macros over the core, the
bounding box of the rows. Fill and decap cells are left out. A channel is
the gap between two partition instances that face each other with no block
between them, or between a partition and the core edge where no block or
macro stands in between. The top's rows are cut under the partitions, so
its core also spans them.
"""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def read_lef(paths):
    """Returns {macro or site: (width, height, class)} in microns."""
    shapes = {}
    for path in paths:
        name = None
        kind = ""
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                    kind = "SITE" if words[0] == "SITE" else ""
                elif name and words[0] == "CLASS" and len(words) > 1 and kind != "SITE":
                    kind = words[1]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    shapes[name] = (float(words[1]), float(words[3]), kind)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if name in shapes:
                        shapes[name] = (shapes[name][0], shapes[name][1], kind)
                    name = None
    return shapes


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            match = UNITS.match(text)
            if match:
                units = int(match.group(1))
                continue
            match = ROW.match(text)
            if match:
                rows.append(match.groups())
                continue
            if text.startswith("COMPONENTS"):
                in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components:
                statement = f"{statement} {text}".strip()
                if statement.endswith(";"):
                    match = COMPONENT.match(statement)
                    if match:
                        components.append(match.groups())
                    elif statement.startswith("-"):
                        raise ValueError(f"unplaced or unread component: {statement[:80]}")
                    statement = ""
    if units is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
    if not rows:
        raise ValueError(f"{path} has no ROW")
    return units, rows, components


def core_box(units, rows, shapes):
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in shapes:
            raise ValueError(f"no LEF size for site {site}")
        width, height, _ = shapes[site]
        x0 = int(x) / units
        y0 = int(y) / units
        x1 = x0 + (int(count_x) - 1) * int(step_x) / units + width
        y1 = y0 + (int(count_y) - 1) * int(step_y) / units + height
        left, bottom, right, top = min(left, x0), min(bottom, y0), max(right, x1), max(top, y1)
    return left, bottom, right, top


def placed_box(units, shapes, master, x, y, orientation):
    width, height, _ = shapes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / units
    y0 = int(y) / units
    return x0, y0, x0 + width, y0 + height


# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

def utilization(path, shapes, target, tolerance):
    units, rows, components = read_def(path)
    left, bottom, right, top = core_box(units, rows, shapes)
    core = (right - left) * (top - bottom)
    areas = Counter()
    counts = Counter()
    for name, master, x, y, orientation in components:
        if master not in shapes:
            raise ValueError(f"no LEF size for {master}")
        width, height, kind = shapes[master]
        if LEFT_OUT.match(master):
            group = "fill and decap (left out)"
        elif TAP.match(master):
            group = "taps"
        elif kind == "BLOCK":
            group = "macros"
        else:
            group = "standard cells"
        areas[group] += width * height
        counts[group] += 1
    used = areas["standard cells"] + areas["taps"] + areas["macros"]
    percent = 100.0 * used / core
    print(f"{path}: core {right - left:.3f} x {top - bottom:.3f} um, {core:.1f} um2")
    print(f"  {'group':<28}{'count':>9}{'area um2':>12}")
    for group in ("standard cells", "taps", "macros", "fill and decap (left out)"):
        print(f"  {group:<28}{counts[group]:>9}{areas[group]:>12.1f}")
    verdict = "PASS" if abs(percent - target) <= tolerance else "FAIL"
    print(f"{verdict} utilization: {percent:.1f}% of the core (target {target:g} +/- {tolerance:g}%)")
    return verdict == "PASS"


# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(path, shapes, block, limit):
    units, rows, components = read_def(path)
    left, bottom, right, top = core_box(units, rows, shapes)
    blocks = {}
    obstacles = []
    for name, master, x, y, orientation in components:
        if master not in shapes:
            if master == block:
                raise ValueError(f"no LEF size for {block}")
            continue
        if master == block:
            blocks[name] = placed_box(units, shapes, master, x, y, orientation)
            obstacles.append(blocks[name])
        elif shapes[master][2] == "BLOCK":
            obstacles.append(placed_box(units, shapes, master, x, y, orientation))
    if not blocks:
        raise ValueError(f"no instance of {block} in {path}")

    # Rows are cut where the blocks stand, so the core reaches over them too
    left = min([left] + [box[0] for box in blocks.values()])
    bottom = min([bottom] + [box[1] for box in blocks.values()])
    right = max([right] + [box[2] for box in blocks.values()])
    top = max([top] + [box[3] for box in blocks.values()])

    found = []
    names = sorted(blocks, key=lambda name: (blocks[name][1], blocks[name][0]))
    for name in names:
        x0, y0, x1, y1 = blocks[name]

        # Nearest block or macro on each side, within the side's span
        def nearest(side):
            best = None
            for other in obstacles:
                if other == blocks[name]:
                    continue
                ox0, oy0, ox1, oy1 = other
                if side in ("east", "west") and overlap(y0, y1, oy0, oy1) <= 0:
                    continue
                if side in ("north", "south") and overlap(x0, x1, ox0, ox1) <= 0:
                    continue
                gap = {"east": ox0 - x1, "west": x0 - ox1, "north": oy0 - y1, "south": y0 - oy1}[side]
                if gap < 0:
                    continue
                if best is None or gap < best[0]:
                    best = (gap, other)
            return best

        edges = {"east": right - x1, "west": x0 - left, "north": top - y1, "south": y0 - bottom}
        for side in ("west", "east", "south", "north"):
            hit = nearest(side)
            if hit is None:
                found.append((f"{name} {side} to core edge", edges[side]))
            else:
                neighbour = [other for other, box in blocks.items() if box == hit[1]]
                # Each channel between two blocks is listed once, from its west or south side
                if neighbour and side in ("east", "north"):
                    found.append((f"{name} {side} to {neighbour[0]}", hit[0]))

    print(f"{path}: core {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um, {len(blocks)} x {block}")
    passed = True
    for label, width in found:
        verdict = "PASS" if -1e-6 <= width <= limit + 1e-6 else "FAIL"
        passed &= verdict == "PASS"
        print(f"{verdict} channel {label}: {width:.3f} um (limit {limit:g} um)")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition-def", help="DEF of the partition")
    parser.add_argument("--top-def", help="DEF of the top")
    parser.add_argument("--block", default="chan_sched")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--target-pct", type=float, default=50.0)
    parser.add_argument("--tolerance-pct", type=float, default=3.0)
    parser.add_argument("--channel-um", type=float, default=12.0)
    args = parser.parse_args()
    if not args.partition_def and not args.top_def:
        print("FAIL layout: no DEF given")
        return 1

    try:
        shapes = read_lef(args.lef)
        passed = True
        if args.partition_def:
            passed &= utilization(args.partition_def, shapes, args.target_pct, args.tolerance_pct)
        if args.top_def:
            passed &= channels(args.top_def, shapes, args.block, args.channel_um)
    except (OSError, ValueError) as error:
        print(f"FAIL layout: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
