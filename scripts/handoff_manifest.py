#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py
# Checks the hand-off views and writes their manifest
# ----------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("chan_sched", "mcs_top")
SDC_GENERATOR = "scripts/handoff_sdc.tcl"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def text(path):
    return Path(path).read_text(encoding="latin-1")


# ----------------------------------------------------------------------
# Expected files
# ----------------------------------------------------------------------

def expected_views(layouts, run_dirs):
    """(file, level, view, corner or mode, source that a sign-off run may list, made from, made by)"""
    router = "flow/handoff_views.tcl in the router"
    views = []
    for level in LEVELS:
        routed = layouts[level].rsplit("/", 1)[0]
        run = run_dirs[level]
        partition = level == "chan_sched"
        abstract = f"build/{level}/abstract/{level}"
        views.append((f"{level}/{level}.gds", level, "gds", "all", f"{routed}/6_final.gds",
                      f"{routed}/6_final.gds", "copy"))
        views.append((f"{level}/{level}.lef", level, "lef", "all", f"{abstract}.lef" if partition else None,
                      f"{abstract}.lef" if partition else f"{routed}/6_final.odb", "copy" if partition else router))
        for corner in CORNERS:
            views.append((f"{level}/{level}_{corner}.lib", level, "liberty", corner.upper(),
                          f"{abstract}_{corner}.lib" if partition else None,
                          f"{abstract}_{corner}.lib" if partition else f"{routed}/6_final.odb, 6_final.spef",
                          "copy" if partition else router))
        views.append((f"{level}/{level}.v", level, "netlist", "all", None, f"{routed}/6_final.odb", router))
        views.append((f"{level}/{level}.pg.v", level, "netlist_pg", "all", None, f"{routed}/6_final.odb", router))
        for corner in CORNERS:
            views.append((f"{level}/{level}_{corner}.spef", level, "spef", corner.upper(), None,
                          f"{run}/parasitics/{corner.upper()}.spef", "copy of the sign-off run's extraction"))
        for corner in CORNERS:
            for mode in MODES:
                views.append((f"{level}/{level}_{corner}.{mode}.sdc", level, "sdc", f"{corner.upper()} {mode}", None,
                              f"constraints/{level}.{mode}.sdc on {routed}/6_final.def with "
                              f"{run}/parasitics/{corner.upper()}.spef", SDC_GENERATOR))
    views.append(("clock_report.txt", "mcs_top", "clock_report", "SS func", None,
                  "routed netlists and SPEF of both levels", "make clock-report, scripts/clock_report.tcl"))
    views.append(("power_report.txt", "mcs_top", "power_report", "SS TT func", None,
                  "gate-level activity of both routed netlists", "make power-report, scripts/power_report.py"))
    return views


# ----------------------------------------------------------------------
# Content checks, each returning a note or raising ValueError
# ----------------------------------------------------------------------

def check_gds(path, level):
    with open(path, "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            raise ValueError("no GDSII header record")
    return ""


def check_lef(path, level):
    lef = text(path)
    macro = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", lef, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level}")
    body = macro.group(1)
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
    uses = {}
    for name, pin in pins:
        use = re.search(r"USE (\w+)", pin)
        uses.setdefault(use.group(1) if use else "SIGNAL", []).append((name, pin))
    if not uses.get("SIGNAL"):
        raise ValueError("no signal pins")
    for kind in ("POWER", "GROUND"):
        if not uses.get(kind):
            raise ValueError(f"no {kind.lower()} supply pin")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstruction:
        raise ValueError("no obstructions")
    obstruction_layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1))))
    if not obstruction_layers:
        raise ValueError("obstructions without a layer")
    supply_layers = sorted({layer for kind in ("POWER", "GROUND") for _, pin in uses[kind]
                            for layer in re.findall(r"LAYER (\S+)", pin)})
    supplies = " ".join(name for kind in ("POWER", "GROUND") for name, _ in uses[kind])
    return (f"{len(uses['SIGNAL'])} signal pins; supply {supplies} on {' '.join(supply_layers)}; "
            f"obstructions on {' '.join(obstruction_layers)}")


def check_liberty(path, level, corner):
    start = head(path)
    name = f"{level}_{corner.lower()}"
    if not re.search(rf"library\s*\(\s*{name}\s*\)", start):
        raise ValueError(f"no library {name}")
    library = text(path)
    if not re.search(rf"cell\s*\(\s*\"?{level}\"?\s*\)", library):
        raise ValueError(f"no cell {level}")
    estimate = re.search(r"/\*\s*Estimate:[^*]*\*/", start)
    if level == "mcs_top" and not estimate:
        raise ValueError("no estimate mark, though the SRAM arcs rest on typical-only views")

    # Clock tree paths of each clock pin at the first input slew point
    trees = []
    for pin, body in re.findall(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)^    \}', library, re.M | re.S):
        if not re.search(r"clock\s*:\s*true", body):
            continue
        ends = {}
        for kind in ("min", "max"):
            arc = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{{\s*values\(\s*\"([-\d.]+)", body)
            if not arc:
                raise ValueError(f"clock pin {pin} has no {kind}_clock_tree_path")
            ends[kind] = float(arc.group(1))
        trees.append(f"{pin} tree {ends['min']:.1f} to {ends['max']:.1f} ps")
    if not trees:
        raise ValueError("no clock pin")
    notes = (["estimate, SRAM arcs on typical-only views"] if estimate else []) + trees
    return "; ".join(notes)


def check_spef(path, level, corner, context):
    start = head(path, 4096)
    if not start.startswith("*SPEF"):
        raise ValueError("no *SPEF header")
    if not re.search(rf'^\*DESIGN "?{level}"?\s*$', start, re.M):
        raise ValueError(f"*DESIGN is not {level}")
    read = Path(context["runs_dir"][level]) / "parasitics" / f"{corner}.spef"
    if not read.is_file():
        raise ValueError(f"the {level} run left no {read.name} to compare with")
    if sha256(read) != sha256(path):
        raise ValueError(f"differs from the parasitics that the {level} run read at {corner}")
    return ""


def extraction(run_dir, corner):
    """(rules, model) of the run's extraction at the corner, or None"""
    script = Path(run_dir) / "parasitics" / f"{corner}.tcl"
    if not script.is_file():
        return None
    commands = text(script)
    rules = re.search(r'"([^"]+\.rules)"', commands)
    model = re.search(r"-ext_model_index\s+(\d+)", commands)
    if not rules or not model:
        raise ValueError(f"{script} names no RC rules and model")
    return Path(rules.group(1)).name, int(model.group(1))


def rc_notes(level, rows, run_dir):
    """Which extraction, and so which RC, each SPEF row carries"""
    spefs = {row["corner_mode"]: row for row in rows if row["level"] == level and row["view"] == "spef"}
    extracted = {corner: extraction(run_dir, corner) for corner in spefs}
    own = {corner: found for corner, found in extracted.items() if found}
    if not own:
        raise ValueError(f"the {level} run left no extraction script that names its RC")
    failures = []
    for corner, row in spefs.items():
        same = [other for other in own if other != corner and spefs[other]["sha256"] == row["sha256"]]
        if corner in own:
            rules, model = own[corner]
            if same:
                failures.append(f"spef {row['file']}: the same extraction as {same[0]}, though the run extracted {corner} apart")
                continue
            row["note"] = f"extracted at {corner} with {rules}, RC model {model}"
        elif same:
            rules, model = own[same[0]]
            row["note"] = f"the {same[0]} extraction ({rules}, RC model {model}), which sign-off also times at {corner}"
        else:
            failures.append(f"spef {row['file']}: no extraction script of the run at {corner}, and equal to none that has one")
    return failures


def check_netlist(path, level, supplies):
    netlist = text(path)
    if not re.search(rf"^module {level}\b", netlist, re.M):
        raise ValueError(f"no module {level}")
    if supplies and not re.search(r"\.VDD\(", netlist):
        raise ValueError("no supply connections")
    physical = len(re.findall(r"^\s*(?:DECAP|FILLER|TAPCELL)\w*\s", netlist, re.M))
    if not supplies and physical:
        raise ValueError(f"{physical} fill, decap or tap cells in the timing netlist")
    return f"{physical} fill, decap and tap cells" if supplies else ""


def check_sdc(path, level, corner_mode, context):
    corner, mode = corner_mode.split()
    sdc = text(path)
    code = "\n".join(line.split("#", 1)[0] for line in sdc.splitlines())

    # A plain timer has none of the sign-off command's files
    sourced = re.search(r"^\s*source\s+(\S+)", code, re.M)
    if sourced:
        raise ValueError(f"sources {sourced.group(1)}")
    called = re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", code)
    if called:
        raise ValueError(f"calls {called.group(1)}, which only the sign-off command defines")
    if "create_clock" not in code:
        raise ValueError("no create_clock")

    # Header of the generator, and the check of its timing
    generator = re.search(r"^# Generated by (\S+)", sdc, re.M)
    if not generator or generator.group(1) != SDC_GENERATOR:
        raise ValueError(f"no header naming {SDC_GENERATOR} as its generator")
    agrees = Path(context["checks"]) / f"{level}_{corner.lower()}.{mode}.agrees"
    verdict = agrees.read_text().strip() if agrees.is_file() else ""
    timed = re.match(r"PASS \S+: worst setup (\S+) hold (\S+) endpoints (\d+)", verdict)
    if not timed:
        raise ValueError(f"no timing check passed in {agrees}")
    made_from = dict(re.findall(r"^#\s+(source|layout|parasitics)\s+\S+ sha256 ([0-9a-f]{64})$", sdc, re.M))
    for kind in ("source", "layout", "parasitics"):
        if kind not in made_from:
            raise ValueError(f"the header names no {kind} with its sum")
    stated = re.search(r"^#\s+corner\s+(\S+)$", sdc, re.M)
    if not stated or stated.group(1) != corner:
        raise ValueError(f"the header names no corner {corner}")

    # Made from the constraints and layout that sign-off judged, with the
    # parasitics handed off beside it
    source = f"constraints/{level}.{mode}.sdc"
    judged_by = context["judged"](source, made_from["source"])
    judged_layout = context["runs"].get(level, (None, {}))[1].get(context["layouts"][level])
    if made_from["layout"] != judged_layout:
        raise ValueError(f"made from another layout than the {level} run judged")
    spef = Path(context["handoff_dir"]) / level / f"{level}_{corner.lower()}.spef"
    if not spef.is_file() or made_from["parasitics"] != sha256(spef):
        raise ValueError(f"made with other parasitics than {spef.name}")

    references = sorted(set(re.findall(
        r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", code)))
    if not references:
        raise ValueError("no port delay with a reference pin")
    pins = "; ".join(f"{clock} at {pin}" for clock, pin in references)
    return (f"from {source} ({judged_by}); {pins}; {timed.group(3)} endpoints timed as the source "
            f"and sign-off, worst setup {timed.group(1)} ns, hold {timed.group(2)} ns")


def check_clock_report(path):
    report = text(path)
    for row in ("mc_clk", "noc_clk"):
        if not re.search(rf"^{row}\s+\d+\s+[\d.]+", report, re.M):
            raise ValueError(f"no {row} row")
    if not re.search(r"^gated flip-flops\s+\d+ of \d+", report, re.M):
        raise ValueError("no gated share")
    verdicts = re.findall(r"^(PASS|FAIL|MISS)\s+(.+?)\s{2,}", report, re.M)
    if not verdicts:
        raise ValueError("no verdict lines")
    failed = [name for verdict, name in verdicts if verdict == "FAIL"]
    missed = [name for verdict, name in verdicts if verdict == "MISS"]
    if failed:
        return f"holds FAIL lines: {', '.join(failed)}"
    if missed:
        return f"holds MISS lines, open in signoff/pending: {', '.join(missed)}"
    return f"{len(verdicts)} PASS lines"


def check_power_report(path):
    report = text(path)
    for run in ("idle_ss", "idle_tt", "workload_ss", "workload_tt"):
        if not re.search(rf"^{run}\s+[\d.]+", report, re.M):
            raise ValueError(f"no {run} row")
    for corner in ("ss", "tt"):
        if not re.search(rf"^(PASS|FAIL) power_ratio_{corner}\b", report, re.M):
            raise ValueError(f"no power_ratio_{corner} verdict")
    failed = re.findall(r"^FAIL (\S+?):", report, re.M)
    return f"holds FAIL lines: {', '.join(failed)}" if failed else "PASS lines only"


def check_view(path, level, view, corner, context):
    if view == "gds":
        return check_gds(path, level)
    if view == "lef":
        return check_lef(path, level)
    if view == "liberty":
        return check_liberty(path, level, corner)
    if view == "spef":
        return check_spef(path, level, corner, context)
    if view in ("netlist", "netlist_pg"):
        return check_netlist(path, level, view == "netlist_pg")
    if view == "sdc":
        return check_sdc(path, level, corner, context)
    if view == "clock_report":
        return check_clock_report(path)
    if view == "power_report":
        return check_power_report(path)
    raise ValueError(f"unknown view {view}")


# ----------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------

def commit_of(repo):
    head_commit = subprocess.run(["git", "-C", repo, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head_commit.returncode != 0:
        raise ValueError(f"git rev-parse failed: {head_commit.stderr.strip()}")
    changes = subprocess.run(["git", "-C", repo, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changes.returncode != 0:
        raise ValueError(f"git status failed: {changes.stderr.strip()}")
    return head_commit.stdout.strip() + (" dirty" if changes.stdout.strip() else "")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def pairs(values, name):
    """LEVEL=VALUE options, one for every level"""
    found = dict(value.split("=", 1) for value in values or [] if "=" in value)
    missing = [level for level in LEVELS if level not in found]
    if missing:
        raise SystemExit(f"FAIL {name}: no value for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff-dir", required=True)
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--run", action="append", help="LEVEL=FOLDER of the level's sign-off run")
    parser.add_argument("--layout", action="append", help="LEVEL=build/.../6_final.def as the run lists it")
    parser.add_argument("--checks", required=True, help="folder of the SDC timing checks")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()
    run_dirs = pairs(args.run, "--run")
    layouts = pairs(args.layout, "--layout")

    failures = []
    handoff = Path(args.handoff_dir)
    build = Path(args.build_dir)

    try:
        commit = commit_of(args.repo)
    except ValueError as error:
        failures.append(f"commit: {error}")
        commit = "unknown"

    # Inputs and verdict of each level's sign-off run
    runs = {}
    for level in LEVELS:
        report = Path(run_dirs[level]) / "report.json"
        try:
            data = json.loads(report.read_text())
            runs[level] = (data["verdict"], data["inputs"])
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"sign-off report {report}: {error}")

    # A source listed by a run is judged when its sums agree
    def judged(source, shipped_sum):
        seen = []
        for level, (verdict, inputs) in runs.items():
            if source in inputs:
                if inputs[source] != shipped_sum:
                    raise ValueError(f"differs from {source} as judged by the {level} run")
                seen.append(f"{level} run {verdict}")
        return ", ".join(seen) if seen else "no"

    # The routed layout that each run judged must be the one the views came from
    for level in LEVELS:
        if level not in runs:
            continue
        source = layouts[level]
        layout = build / Path(source).relative_to("build")
        if source not in runs[level][1]:
            failures.append(f"layout {level}: the {level} run lists no {source}")
        elif not layout.is_file():
            failures.append(f"layout {level}: missing {layout}")
        elif sha256(layout) != runs[level][1][source]:
            failures.append(f"layout {level}: {layout} differs from the layout that the {level} run judged")

    context = {"runs_dir": run_dirs, "handoff_dir": args.handoff_dir, "runs": runs, "judged": judged,
               "layouts": layouts, "checks": args.checks}
    views = expected_views(layouts, run_dirs)
    rows = []
    for name, level, view, corner, judged_source, source, generator in views:
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{view} {name}: missing or empty")
            continue
        try:
            note = check_view(path, level, view, corner, context)
            digest = sha256(path)
            judged_by = judged(judged_source, digest) if judged_source else "no"
        except ValueError as error:
            failures.append(f"{view} {name}: {error}")
            continue
        rows.append({"file": name, "level": level, "view": view, "corner_mode": corner, "source": source,
                     "generator": generator, "commit": commit, "sha256": digest, "bytes": path.stat().st_size,
                     "judged_by_signoff": judged_by, "note": note})

    # The RC that each SPEF carries, from the run's own extraction scripts
    for level in LEVELS:
        try:
            failures += rc_notes(level, rows, run_dirs[level])
        except ValueError as error:
            failures.append(f"spef {level}: {error}")

    # Nothing stray beside the listed views
    listed = {name for name, *_ in views} | {Path(args.manifest).name}
    for path in sorted(handoff.rglob("*")):
        if path.is_file() and str(path.relative_to(handoff)) not in listed:
            failures.append(f"stray {path.relative_to(handoff)}: not a hand-off view")

    for row in rows:
        print(f"{row['file']:28} {row['corner_mode']:10} {row['bytes']:>11}  {row['judged_by_signoff']:22} {row['note']}")
    print(f"commit {commit}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    with open(args.manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"PASS {len(rows)} views, manifest {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
