#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

from spare_layout import KINDS, SPARE, Layout, spare_groups

SHARE_RANGE_PCT = (0.5, 2.0)
UTILIZATION_TOLERANCE = 0.01


def area(cells):
    return sum(cell.width * cell.height for cell in cells.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json that the flow wrote for the level")
    parser.add_argument("--groups", type=int, required=True)
    args = parser.parse_args()

    if not Path(args.floorplan).is_file():
        sys.exit(f"error: {args.floorplan} is missing")
    plan = json.loads(Path(args.floorplan).read_text())
    layout = Layout(args.layout, args.lef)
    spare_groups(layout, args.groups)
    problems = []

    # STARTING UTILIZATION
    # The function's cell area after the scan swap over the area that the
    # floorplan gave it: the core in the tile, the control region in the top.
    if "control_region" in plan:
        region = plan["control_region"]
        start_area, target = plan["own_cell_area_um2"], plan["control_utilization"]
        where = "control region"
    else:
        region = None
        start_area, target = plan["cell_area_um2"], plan["utilization"]
        where = "core"
    box = region or plan["core"]
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    start = start_area / box_area
    print(f"{args.level}: starting utilization {100 * start:.2f}% ({start_area:,.1f} um2 of function cells "
          f"after the scan swap in the {where}, {box_area:,.1f} um2), the floorplan's target {100 * target:.0f}%")
    if abs(start - target) > UTILIZATION_TOLERANCE:
        problems.append(f"starting utilization {100 * start:.2f}% is not within "
                        f"{100 * UTILIZATION_TOLERANCE:.0f}% of {100 * target:.0f}%")

    # ROUTED UTILIZATION
    # In the top, the cells placed in the control region over its rows. The
    # port buffers and repeaters beside and between the tiles are counted
    # apart.
    cells = layout.standard()
    spares = {name: cell for name, cell in cells.items() if SPARE.match(name)}
    function = {name: cell for name, cell in cells.items() if name not in spares}
    if region:
        inside = {name: cell for name, cell in cells.items()
                  if region[0] <= cell.x < region[2] and region[1] <= cell.y < region[3]}
        outside = {name: cell for name, cell in cells.items() if name not in inside}
        missing = sorted(name for name in spares if name not in inside)
        if missing:
            problems.append(f"{len(missing)} spare cells outside the control region, e.g. {missing[0]}")
        rows = layout.row_area(region)
        routed = area(inside) / rows
        print(f"{args.level}: routed utilization {100 * routed:.2f}% ({area(inside):,.1f} um2 of "
              f"{len(inside):,} cells, spares in, in {rows:,.1f} um2 of rows in the control region); "
              f"{len(outside):,} cells of {area(outside):,.1f} um2 beside and between the tiles")
    else:
        rows = layout.row_area()
        routed = area(cells) / rows
        print(f"{args.level}: routed utilization {100 * routed:.2f}% ({area(cells):,.1f} um2 of "
              f"{len(cells):,} cells, spares in, in {rows:,.1f} um2 of rows)")

    # SPARES APART FROM THE FUNCTION
    share = 100 * area(spares) / area(function)
    print(f"{args.level}: {len(spares)} spare cells in {args.groups} groups, {area(spares):,.2f} um2; "
          f"{len(function):,} function cells, {area(function):,.1f} um2; spares {share:.2f}% of the function's area")
    if len(spares) != args.groups * len(KINDS):
        problems.append(f"{len(spares)} spare cells, not {args.groups} x {len(KINDS)}")
    if not SHARE_RANGE_PCT[0] <= share <= SHARE_RANGE_PCT[1]:
        problems.append(f"spare area {share:.2f}% of the function's is outside "
                        f"{SHARE_RANGE_PCT[0]:g}% to {SHARE_RANGE_PCT[1]:g}%")

    for problem in problems:
        print(f"FAIL {args.level}: {problem}")
    print(f"{args.level} spare area and utilization: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
