#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_window_share.py
# Share of DRC windows drawn by sign-off runs
# ----------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def drc_notes(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    report = json.load(open(path))
    checks = report.get("checks", {})
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not drc or drc.get("status") != "pass":
        fail(f"{run} has no passed drc check")
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(f"{run} states no window count")


def window_boxes(run):
    boxes = set()
    for path in sorted(glob.glob(os.path.join(run, "drc", "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            fail(f"{path} has no top cell")
        # Every window keeps the die's outline layer, and rails or straps
        # run across it in one direction, so each axis takes the median
        # centre of the layers that are short along it
        die = top.dbbox()
        xs, ys = [], []
        for index in layout.layer_indexes():
            extent = layout.top_cell().dbbox_per_layer(index)
            if extent.empty():
                continue
            if extent.width() < die.width() / 2:
                xs.append(extent.center().x)
            if extent.height() < die.height() / 2:
                ys.append(extent.center().y)
        if not xs or not ys:
            fail(f"{path} has no clipped shapes")
        xs.sort()
        ys.sort()
        boxes.add((round(xs[len(xs) // 2]), round(ys[len(ys) // 2])))
    return boxes


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+")
args = parser.parse_args()

union = set()
total = None
for run in args.runs:
    drawn, windows = drc_notes(run)
    boxes = window_boxes(run)
    if len(boxes) != drawn:
        fail(f"{run}: {len(boxes)} window layouts for {drawn} windows drawn")
    if total not in (None, windows):
        fail(f"{run}: {windows} windows, others {total}")
    total = windows
    union |= boxes
    print(f"{run}: {drawn} of {windows} windows")

print(f"drawn at least once: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
