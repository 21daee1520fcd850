#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_share_runs.py
# Writes small DRC runs for the window share tests
# ----------------------------------------------------------------------
import argparse
import os
import shutil

import klayout.db as kdb

# Every case run under tests/cases/drc_share holds the report.json of a
# run and a list of the centres of its windows (x y, in um). The window
# layouts are written here rather than committed, since GDS stays out of
# the repository.
DIE_UM      = (100.0, 20.0)
OUTLINE     = (235, 0)
SHAPE       = (1, 0)
SHAPE_UM    = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--cases", default="tests/cases/drc_share")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for name in sorted(os.listdir(args.cases)):
    case = os.path.join(args.cases, name)
    run = os.path.join(args.out, name)
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(os.path.join(run, "drc"))
    shutil.copy(os.path.join(case, "report.json"), run)

    with open(os.path.join(case, "windows")) as windows:
        centres = [tuple(float(value) for value in line.split()) for line in windows if line.strip()]

    for index, (x, y) in enumerate(centres):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("window")
        top.shapes(layout.layer(*OUTLINE)).insert(kdb.DBox(0, 0, *DIE_UM))
        half = SHAPE_UM / 2
        top.shapes(layout.layer(*SHAPE)).insert(kdb.DBox(x - half, y - half, x + half, y + half))
        layout.write(os.path.join(run, "drc", f"window_{index:02d}.gds"))

    print(f"{run}: {len(centres)} windows")
