#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import PLACED_GROWTH, SKIPPED_MASTERS, UTILIZATION, UTILIZATION_TOLERANCE, read_def, read_sizes


def site_heights(lef_files):
    heights = {}
    for lef in lef_files:
        site = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE":
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE":
                heights[site] = float(words[3])
                site = None
    return heights


def row_area(path, heights):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = 0.0
    for site, count, step in re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        if site not in heights:
            sys.exit(f"error: no LEF size for the site {site}")
        area += int(count) * int(step) / units * heights[site]
    if area == 0.0:
        sys.exit(f"error: {path} has no rows")
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"error: {path} is missing")
    sizes = read_sizes(args.lef)
    _, components, _, _, _ = read_def(args.def_file)
    core = row_area(args.def_file, site_heights(args.lef))

    masters = [m for m, _ in components.values() if not m.startswith(SKIPPED_MASTERS)]
    missing = sorted({m for m in masters if m not in sizes})
    if missing:
        sys.exit(f"error: no LEF size for {missing[:5]}")
    cells = sum(sizes[m] for m in masters)
    share = cells / core
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + PLACED_GROWTH
    status = "PASS" if low <= share <= high else "FAIL"
    print(f"utilization {100 * share:.1f}% ({cells:,.1f} um2 of {len(masters):,} cells, taps left out, "
          f"in {core:,.1f} um2 of rows), target {100 * UTILIZATION:.0f}%, placed range "
          f"{100 * low:.0f}% to {100 * high:.0f}%: {status}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
