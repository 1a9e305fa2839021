#!/usr/bin/env python3
"""Table of a release's power reports at three seeds and three corners.

Reads the output of each report (seedN-CORNER.log) that scripts/power_seeds.mk
keeps, and fails when a report is missing, did not finish or can't be read.
With --baseline a ratio above its limit is listed as a miss of the release and
the table passes; otherwise every limit and goal line must pass. With
--reference, each half-load figure is compared with 57% of the reference
release's full load at the same seed and corner, and each full-load figure
with the reference's full load.
"""

import argparse
import re
import sys
from pathlib import Path

SEEDS = (1, 2, 3)
CORNERS = ("TT", "SS", "FF")
RUNS = ("workload", "half", "idle")
NUMBER = r"[-+]?\d+(?:\.\d*)?"


def fail(message):
    print(f"FAIL power seeds: {message}")
    sys.exit(1)


def read(path, seed, corner):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not re.search(rf"^period {NUMBER} ns and seed {seed} in every bench run", text, re.M):
        fail(f"{path} has no line that confirms seed {seed} in every bench run")
    if not re.search(rf"^corner {corner},", text, re.M):
        fail(f"{path} is not a report at {corner}")
    totals = {}
    for run in RUNS:
        found = re.findall(rf"^{run}\s+({NUMBER})\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%", text, re.M)
        if len(found) != 1:
            fail(f"{path} has {len(found)} rows of the {run} run, not one")
        totals[run] = tuple(float(value) for value in found[0])
    verdicts = re.findall(rf"^(PASS|FAIL) {corner} (idle|half) / workload = ({NUMBER})% \(limit (\d+)%\)$", text, re.M)
    if sorted(run for _, run, _, _ in verdicts) != ["half", "idle"]:
        fail(f"{path} lacks a verdict line of the half or idle ratio")
    goals = re.findall(r"^(PASS|FAIL) goal (.*)$", text, re.M)
    stray = [line for line in re.findall(r"^(FAIL .*)$", text, re.M) if not line.startswith(("FAIL goal", f"FAIL {corner} "))]
    if stray:
        fail(f"{path}: {stray[0]}")
    return totals, verdicts, goals


# A RELEASE'S TABLE
# The rows that this script prints: seed, corner, then full, half and idle
# load in mW. Every seed and corner must have one row.
def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for seed, corner, full, half, idle in re.findall(
            rf"^\s*(\d)\s+(TT|SS|FF)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s", path.read_text(), re.M):
        rows[(int(seed), corner)] = {"workload": (float(full),), "half": (float(half),), "idle": (float(idle),)}
    missing = [f"seed {seed} {corner}" for seed in SEEDS for corner in CORNERS if (seed, corner) not in rows]
    if missing:
        fail(f"{path} has no row of {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--baseline", action="store_true", help="list ratios above their limits as misses and pass")
    parser.add_argument("--reference", type=Path, help="folder of the release whose full load caps this one")
    parser.add_argument("--reference-table", type=Path,
                        help="that release's table as this script printed it, in place of its folder")
    parser.add_argument("--reference-share-pct", type=float, default=57.0)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS),
                        help="corners whose reports the table reads, all three by default")
    args = parser.parse_args()
    corners = [corner for corner in CORNERS if corner in args.corners]

    failed = []
    reference_failed = []
    misses = []
    reference_rows = read_table(args.reference_table) if args.reference_table else None
    reference_name = args.reference_table.name if args.reference_table else (args.reference.name if args.reference else "")
    print(f"{args.release}: power in mW, ratios in % of the workload run")
    print(f"{'seed':>4} {'corner':>6} {'workload':>9} {'half':>8} {'idle':>7} {'half %':>7} {'idle %':>7} {'tiles':>8} {'top':>7}")
    for seed in SEEDS:
        for corner in corners:
            totals, verdicts, goals = read(args.folder / f"seed{seed}-{corner}.log", seed, corner)
            full, half, idle = (totals[run][0] for run in RUNS)
            print(f"{seed:4d} {corner:>6} {full:9.3f} {half:8.3f} {idle:7.3f} {100 * half / full:7.2f} "
                  f"{100 * idle / full:7.2f} {totals['workload'][1]:8.3f} {totals['workload'][2]:7.3f}")
            for verdict, run, ratio, limit in verdicts:
                if verdict == "FAIL":
                    misses.append(f"seed {seed} {corner} {run} / workload = {ratio}% (limit {limit}%)")
            for verdict, text in goals:
                if verdict == "FAIL":
                    failed.append(f"goal {text}")
            if args.reference or args.reference_table:
                if args.reference_table:
                    reference = reference_rows[(seed, corner)]
                else:
                    reference, _, _ = read(args.reference / f"seed{seed}-{corner}.log", seed, corner)
                cap = reference["workload"][0] * args.reference_share_pct / 100.0
                if half > cap:
                    reference_failed.append(f"seed {seed} {corner} half = {half:.3f} mW, above {args.reference_share_pct:g}% "
                                  f"of the reference's full load ({cap:.3f} mW)")
                if full > reference["workload"][0]:
                    reference_failed.append(f"seed {seed} {corner} workload = {full:.3f} mW, above the reference's "
                                  f"{reference['workload'][0]:.3f} mW")
    for miss in misses:
        print(f"MISS {args.release} {miss}")
    # The comparison with the reference has a verdict line of its own, also
    # where another item fails.
    if (args.reference or args.reference_table) and not reference_failed:
        print(f"PASS {args.release}: half load at most {args.reference_share_pct:g}% and full load at most 100% "
              f"of {reference_name}'s full load at every seed and corner")
    if not args.baseline:
        failed = [f"limit {miss}" for miss in misses] + failed
    failed += reference_failed
    for item in failed:
        print(f"FAIL {args.release} {item}")
    if failed:
        return 1
    print(f"{'PASS' if not misses else 'DONE'} {args.release}: {len(SEEDS) * len(corners)} reports read "
          f"({' '.join(corners)}), {len(misses)} ratios above their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
