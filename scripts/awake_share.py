#!/usr/bin/env python3
# ----------------------------------------------------------------------
# awake_share.py
# Share of cycles each regional clock gate is open
# ----------------------------------------------------------------------
"""Counts the open cycles of each regional gate in a bench window.

A region's gated clock rises once in every cycle that its gate is open, so
the share is the toggle count of gclk[N] over that of mc_clk. The wakes are
counted on the enable register of the region's gate controller. Runs are
given as NAME=SAIF,LOG and only the run named by --judge is held to the limit.
"""

import argparse
import sys

from saif_activity import read_saif, read_window


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=SAIF,LOG")
    parser.add_argument("--judge", default="idle")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    parser.add_argument("--regions", type=int, default=8)
    parser.add_argument("--scope", default="mcs_tb/dut")
    parser.add_argument("--refi", type=int, default=3120, help="default t_refi, for the wake interval note")
    args = parser.parse_args()

    judged = False
    failed = False
    for item in args.runs:
        name, files = item.split("=", 1)
        saif_path, log_path = files.split(",", 1)
        test, begin_ps, end_ps, cycles = read_window(log_path)
        signals, duration_ps, unit_ps = read_saif(saif_path, args.scope)
        clock = signals.get("mc_clk")
        if clock is None or clock[1] == 0:
            print(f"FAIL awake_share_{name}: mc_clk does not toggle in {saif_path}")
            failed = True
            continue

        print(f"{name}: {cycles} cycles of mc_clk from {begin_ps / 1000.0:.3f} ns")
        print(f"{'region':<8}{'open':>8}{'share':>9}{'wakes':>7}{'per wake':>10}")
        for region in range(args.regions):
            gated = signals.get(f"gclk[{region}]")
            enable = signals.get(f"u_slice_{region}.u_gate_ctrl.enable")
            if gated is None or enable is None:
                print(f"FAIL awake_share_{name}: no gclk[{region}] or enable of region {region} in {saif_path}")
                failed = True
                continue
            share = 100.0 * gated[1] / clock[1]
            open_cycles = gated[1] // 2
            wakes = (enable[1] + 1) // 2
            per_wake = f"{open_cycles / wakes:.0f}" if wakes else "-"
            print(f"{region:<8}{open_cycles:>8}{share:>8.1f}%{wakes:>7}{per_wake:>10}")
            if name == args.judge:
                judged = True
                verdict = "PASS" if share <= args.limit_pct else "FAIL"
                failed |= verdict == "FAIL"
                note = ""
                if wakes:
                    note = f", {open_cycles / wakes:.0f} cycles a wake, {100.0 * open_cycles / wakes / args.refi:.1f}% " \
                           f"at one wake per default t_refi"
                print(f"{verdict} awake_share_region_{region}: {share:.1f}% of cycles open "
                      f"(limit {args.limit_pct:g}%){note}")
    if not judged:
        print(f"FAIL awake_share: no {args.judge} run was judged")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
