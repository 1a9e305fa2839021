#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def synthesis_figures(report):
    text = Path(report).read_text()
    figures = {}
    for name in ("cells", "area"):
        found = re.findall(rf"^{name} (\d+(?:\.\d+)?)\s*$", text, re.M)
        if len(found) != 1:
            sys.exit(f"error: {report} has {len(found)} '{name}' lines, not one")
        figures[name] = float(found[0])
    if figures["area"] <= 0.0:
        sys.exit(f"error: {report} gives an area of {figures['area']}")
    return figures


def die_goal(limits):
    with open(limits, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit(f"error: {limits} has no single die_area_um2 goal with a maximum")
    return float(goals[0]["max"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="the grade tile's synthesis results")
    parser.add_argument("--release", required=True, help="release 1.1's tile synthesis results")
    parser.add_argument("--growth-pct", type=float, required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json derived from the grade tile's netlist")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    grade = synthesis_figures(args.grade)
    release = synthesis_figures(args.release)
    floorplan = json.loads(Path(args.floorplan).read_text())
    try:
        x0, y0, x1, y1 = floorplan["die"]
        cells = floorplan["cells"]
    except (KeyError, ValueError):
        sys.exit(f"error: {args.floorplan} has no die or cell count")
    die_limit = die_goal(args.limits)

    # The floorplan counts the cells of the netlist it read, which must be
    # those of the report.
    if cells != grade["cells"]:
        sys.exit(f"error: {args.grade} counts {grade['cells']:.0f} cells and the netlist behind "
                 f"{args.floorplan} {cells}, so they come from different syntheses")

    failed = False
    growth = 100.0 * (grade["area"] / release["area"] - 1.0)
    verdict = "PASS" if growth <= args.growth_pct else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} grade tile cell area {grade['area']:.3f} um2 against {release['area']:.3f} um2 "
          f"of release 1.1: {growth:+.2f}% (limit +{args.growth_pct:g}%)")

    width, height = x1 - x0, y1 - y0
    die = width * height
    verdict = "PASS" if die <= die_limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} grade tile die {width:.3f} x {height:.3f} um = {die:.1f} um2 at "
          f"{100.0 * floorplan['utilization']:g}% and {floorplan['aspect']:g}:1 (limit {die_limit:g} um2)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
