#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_report.py
# Idle against full-load cell power of the block
# ----------------------------------------------------------------------
"""Judges idle cell power against full-load cell power at each corner.

Each run is given as NAME=PREFIX, where PREFIX.groups.json and
PREFIX.macros.json are the timer's power by group and of the macros,
PREFIX.annotation is its activity annotation count, PREFIX.regions the
activity of each partition's clock pin, and NAME is ACTIVITY_CORNER
(idle_ss, workload_tt). Cell power is the total less the macro and pad
groups. The summaries of the activity files give the measured activity of
each regional gate, which the partitions' clock pins must carry.
"""

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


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
    regions = []
    with open(f"{prefix}.regions") as regions_file:
        for line in regions_file:
            words = line.split()
            if len(words) == 4 and words[0].endswith("/gclk"):
                regions.append((words[0], float(words[1]), words[3]))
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
        "regions": regions,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=PREFIX, NAME being ACTIVITY_CORNER")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--period-ps", type=float, default=1250.0, help="period of mc_clk")
    parser.add_argument("--activity", nargs="+", required=True, help="summaries of the activity files")
    args = parser.parse_args()

    runs = {}
    try:
        for item in args.runs:
            name, prefix = item.split("=", 1)
            runs[name] = read_run(prefix)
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

    # Pins with an activity of their own; the others take a propagated one
    for name in sorted(runs):
        counts = runs[name]["annotation"]
        total = sum(counts.values())
        own = total - counts["unannotated"]
        print(f"annotation {name}: {own} of {total} pins set ({100.0 * own / total:.1f}%), "
              f"{counts['unannotated']} propagated")

    # Each partition's clock pin must carry the activity measured at its
    # region's gate, not the timer's own estimate
    summaries = {}
    for path in args.activity:
        with open(path) as summary_file:
            summary = json.load(summary_file)
        summaries[summary["test"]] = summary
    failed = False
    for name in sorted(runs):
        test = name.rsplit("_", 1)[0]
        measured = {}
        for pin, (activity, duty) in summaries.get(test, {}).get("rtl_clock_gates", {}).items():
            match = re.match(r"^u_slice_(\d+)\.u_gate_ctrl\.", pin)
            if match:
                measured[int(match.group(1))] = activity / (args.period_ps * 1e-12)
        shares = []
        for pin, density, origin in runs[name]["regions"]:
            region = int(re.search(r"(\d+)/gclk$", pin).group(1))
            expected = measured.get(region)
            if expected is None or abs(density - expected) > 0.02 * max(expected, 1e6):
                shares = None
                break
            shares.append(density * args.period_ps * 1e-12 / 2.0)
        if not shares:
            print(f"FAIL power_clocks_{name}: the partitions' clocks do not carry the activity of their gates")
            failed = True
            continue
        print(f"regional clocks {name}: open {100.0 * min(shares):.1f}% to {100.0 * max(shares):.1f}% "
              f"of cycles over {len(shares)} regions, as measured")

    for summary in summaries.values():
        print(f"activity {summary['test']}: {summary['registers_annotated']} of {summary['registers']} register "
              f"outputs, {summary['rtl_clock_gates_annotated']} RTL clock gates, {summary['macro_pins_annotated']} macro pins, "
              f"{summary['input_ports_annotated']} input ports, {summary['window_cycles']} cycles")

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
        print(f"{verdict} power_ratio_{corner}: idle {idle['cell'] * 1e3:.3f} mW over full "
              f"{full['cell'] * 1e3:.3f} mW is {ratio:.1f}% (limit {args.limit_pct:g}%), "
              f"macros {idle['macro'] * 1e3:.3f} and {full['macro'] * 1e3:.3f} mW beside")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
