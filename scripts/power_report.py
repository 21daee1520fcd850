#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_report.py
# Idle against full-load cell power of the block
# ----------------------------------------------------------------------
"""Judges idle cell power against full-load cell power at each corner, and
full-load cell power at one corner against its bound.

Each run is given as NAME=PREFIX, where PREFIX.groups.json and
PREFIX.macros.json are the timer's power by group and of the macros,
PREFIX.annotation its count of pins by the origin of their activity,
PREFIX.regions the cell driving each partition's clock pin with its
activity, and NAME is ACTIVITY_CORNER (idle_ss, workload_tt). Cell power
is the total less the macro and pad groups. A figure counts only where the
simulation sets the activity of enough of the pins, and only from a bench
log whose window ran to its end without a failure.
"""

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Origins of an activity that the simulation or the clocks fix
MEASURED = ("saif", "vcd", "clock", "constant")

BEGIN = re.compile(r"^ACTIVITY BEGIN ([0-9.]+) ns, test (\S+), (\d+) cycles")
END = re.compile(r"^ACTIVITY END ([0-9.]+) ns")
BROKEN = re.compile(r"BENCH FAIL|BENCH ERROR|ACTIVITY ERROR|^%Error")


def read_run(prefix):
    with open(f"{prefix}.groups.json") as groups_file:
        groups = json.load(groups_file)
    with open(f"{prefix}.macros.json") as macros_file:
        macros = json.load(macros_file)
    for group in GROUPS:
        if group not in groups or "total" not in groups[group]:
            raise ValueError(f"{prefix}.groups.json has no {group} total")
    counts = {}
    with open(f"{prefix}.annotation") as annotation:
        for line in annotation:
            match = re.match(r"^(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise ValueError(f"{prefix}.annotation has no count of unannotated pins")
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{prefix}.annotation counts no pin")
    regions = []
    with open(f"{prefix}.regions") as regions_file:
        for line in regions_file:
            words = line.split()
            if len(words) != 5 or not words[0].endswith("/gclk"):
                raise ValueError(f"{prefix}.regions has an unparsed line: {line.strip()}")
            regions.append((words[0], words[1], float(words[2]), words[4]))
    if not regions:
        raise ValueError(f"{prefix}.regions lists no partition clock")
    macro_total = sum(instance["total"] for instance in macros)
    cell = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {
        "cell": cell,
        "internal": sum(groups[group]["internal"] for group in ("Sequential", "Combinational", "Clock")),
        "switching": sum(groups[group]["switching"] for group in ("Sequential", "Combinational", "Clock")),
        "leakage": sum(groups[group]["leakage"] for group in ("Sequential", "Combinational", "Clock")),
        "macro": groups["Macro"]["total"],
        "macro_instances": len(macros),
        "macro_instance_sum": macro_total,
        "annotation": counts,
        "pins": total,
        "measured": sum(counts.get(origin, 0) for origin in MEASURED),
        "regions": regions,
    }


def read_window(path):
    """Returns (test, cycles) of a bench log whose window ran to its end."""
    test = cycles = None
    ended = False
    with open(path) as log:
        for line in log:
            if BROKEN.search(line):
                raise ValueError(f"{path}: {line.strip()}")
            match = BEGIN.match(line)
            if match:
                test, cycles = match.group(2), int(match.group(3))
            if END.match(line):
                ended = True
    if test is None or not ended:
        raise ValueError(f"{path} has no complete activity window")
    return test, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=PREFIX, NAME being ACTIVITY_CORNER")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--full-base-mw", type=float, required=True,
                        help="full-load cell power that the bound starts from, in mW")
    parser.add_argument("--full-margin-pct", type=float, required=True,
                        help="share by which full-load cell power may exceed --full-base-mw")
    parser.add_argument("--full-corner", default="ss", help="corner of the full-load bound")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--period-ps", type=float, default=1250.0, help="period of mc_clk")
    parser.add_argument("--window", nargs="+", required=True, help="TEST=LOG, the bench log of each window")
    args = parser.parse_args()

    runs = {}
    windows = {}
    try:
        for item in args.runs:
            name, prefix = item.split("=", 1)
            runs[name] = read_run(prefix)
        for item in args.window:
            name, path = item.split("=", 1)
            test, cycles = read_window(path)
            if test != name:
                raise ValueError(f"{path} holds the {test} window, not {name}")
            windows[name] = cycles
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL power: {error}")
        return 1

    corners = sorted({name.rsplit("_", 1)[1] for name in runs})
    if not corners:
        print("FAIL power: no run given")
        return 1

    print(f"{'run':<14}{'cell mW':>10}{'internal':>10}{'switching':>11}{'leakage':>10}{'macro mW':>10}")
    for name in sorted(runs):
        run = runs[name]
        print(f"{name:<14}{run['cell'] * 1e3:>10.3f}{run['internal'] * 1e3:>10.3f}{run['switching'] * 1e3:>11.3f}"
              f"{run['leakage'] * 1e3:>10.3f}{run['macro'] * 1e3:>10.3f}")

    for test in sorted(windows):
        print(f"window {test}: {windows[test]} cycles of mc_clk, complete")

    # Pins whose activity the simulation sets; the others take a propagated one
    failed = False
    shares = {}
    for name in sorted(runs):
        run = runs[name]
        shares[name] = 100.0 * run["measured"] / run["pins"]
        verdict = "PASS" if shares[name] >= args.min_annotated_pct else "FAIL"
        failed |= verdict == "FAIL"
        others = ", ".join(f"{origin} {count}" for origin, count in sorted(run["annotation"].items())
                           if origin not in MEASURED)
        print(f"{verdict} power_annotation_{name}: {run['measured']} of {run['pins']} pins from the simulation "
              f"({shares[name]:.1f}%, limit {args.min_annotated_pct:g}%), {others}")

    # Each partition's clock must come from the simulation, not the timer
    for name in sorted(runs):
        test = name.rsplit("_", 1)[0]
        if test not in windows:
            print(f"FAIL power_window_{name}: no bench log of the {test} window")
            failed = True
        regions = runs[name]["regions"]
        estimated = [pin for pin, driver, density, origin in regions if origin not in MEASURED]
        if estimated:
            print(f"FAIL power_clocks_{name}: {len(estimated)} partition clocks carry an estimated activity, "
                  f"{estimated[0]} first")
            failed = True
            continue
        open_shares = [density * args.period_ps * 1e-12 / 2.0 for pin, driver, density, origin in regions]
        print(f"regional clocks {name}: open {100.0 * min(open_shares):.1f}% to {100.0 * max(open_shares):.1f}% "
              f"of cycles over {len(open_shares)} regions")

    for corner in corners:
        idle = runs.get(f"{args.idle}_{corner}")
        full = runs.get(f"{args.full}_{corner}")
        if idle is None or full is None:
            print(f"FAIL power_ratio_{corner}: the {args.idle} or {args.full} run is missing")
            failed = True
            continue
        if full["cell"] <= 0.0:
            print(f"FAIL power_ratio_{corner}: full-load cell power is {full['cell']}")
            failed = True
            continue
        ratio = 100.0 * idle["cell"] / full["cell"]
        verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power_ratio_{corner}: idle {idle['cell'] * 1e3:.3f} mW "
              f"({shares[f'{args.idle}_{corner}']:.1f}% of pins annotated) over full {full['cell'] * 1e3:.3f} mW "
              f"({shares[f'{args.full}_{corner}']:.1f}%) is {ratio:.1f}% (limit {args.limit_pct:g}%), "
              f"macros {idle['macro'] * 1e3:.3f} and {full['macro'] * 1e3:.3f} mW beside")

    # Full-load cell power against its bound, so that the ratio is not met
    # by a higher full load
    bound = args.full_base_mw * (1.0 + args.full_margin_pct / 100.0)
    full = runs.get(f"{args.full}_{args.full_corner}")
    if full is None:
        print(f"FAIL power_full_{args.full_corner}: the {args.full} run at {args.full_corner} is missing")
        failed = True
    else:
        verdict = "PASS" if full["cell"] * 1e3 <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power_full_{args.full_corner}: full-load cell power {full['cell'] * 1e3:.3f} mW "
              f"(limit {bound:.3f} mW, {args.full_base_mw:g} mW + {args.full_margin_pct:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
