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


def pending_rows(path, key):
    if not os.path.isfile(path):
        fail(f"missing pending list {path}")
    rows = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.split()[0] == key:
            rows.append(line)
    if len(rows) > 1:
        fail(f"{path} lists {key} {len(rows)} times")
    return rows


def level_share(name, runs):
    union = set()
    total = None
    for run in runs:
        drawn, windows = drc_notes(run)
        boxes = window_boxes(run)
        if len(boxes) != drawn:
            fail(f"{run}: {len(boxes)} window layouts for {drawn} windows drawn")
        if total not in (None, windows):
            fail(f"{run}: {windows} windows, others {total}")
        total = windows
        union |= boxes
        print(f"{name} {run}: {drawn} of {windows} windows")
    return len(union), total


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME RUN",
                    help="a level's name and its runs, the whole run and the seeds")
parser.add_argument("--min-share", type=float, default=90.0, metavar="PCT")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

key = "drc-window-share"
listed = bool(pending_rows(args.pending, key))

# Shares
under = []
for name, *runs in args.level:
    if not runs:
        fail(f"level {name} has no runs")
    drawn, total = level_share(name, runs)
    share = 100.0 * drawn / total
    if share >= args.min_share:
        verdict = "PASS"
    else:
        verdict = "MISS" if listed else "FAIL"
        under.append(name)
    print(f"{verdict}  {name} drawn at least once: {drawn} of {total} windows ({share:.1f}%), "
          f"at least {args.min_share:g}%")

# Verdict
if under and not listed:
    fail(f"{key}: {', '.join(under)} under {args.min_share:g}%")
if not under and listed:
    fail(f"{key}: every level draws at least {args.min_share:g}%, "
         f"but {args.pending} lists {key}, so the row must be removed")
if under:
    print(f"OPEN {key}: {', '.join(under)} under {args.min_share:g}%, listed in {args.pending}")
else:
    print(f"PASS {key}: every level draws at least {args.min_share:g}%")
