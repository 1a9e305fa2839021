#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from spare_layout import SPARE, Layout, group_centre, spare_groups

def synthesized_names(path):
    if not Path(path).is_file():
        sys.exit(f"error: {path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    names = {name.lstrip("\\") for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
             if master not in ("module", "input", "output", "inout", "wire", "assign")}
    if not names:
        sys.exit(f"error: no instance read from {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--synthesized", help="netlist whose instances are the level's function cells; "
                                              "every standard cell but fill, decap, taps and spares without it")
    parser.add_argument("--distance-um", type=float, required=True)
    args = parser.parse_args()

    layout = Layout(args.layout, args.lef)
    groups = spare_groups(layout, args.groups)
    centres = {number: group_centre(layout, number, kinds) for number, kinds in groups.items()}

    # FUNCTION CELLS
    cells = {name: cell for name, cell in layout.standard().items() if not SPARE.match(name)}
    if args.synthesized:
        names = synthesized_names(args.synthesized)
        cells = {name: cell for name, cell in cells.items() if name in names}
    if not cells:
        sys.exit(f"error: {args.layout} has no function cell")

    # NEAREST GROUP
    beyond = []
    farthest = (0.0, None, None)
    served = {number: 0 for number in centres}
    for name, cell in cells.items():
        x, y = layout.centre(cell)
        distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        served[number] += 1
        if distance > farthest[0]:
            farthest = (distance, name, number)
        if distance > args.distance_um:
            beyond.append((distance, name, number))

    distance, name, number = farthest
    print(f"{args.level}: {len(cells):,} function cells, {len(centres)} spare groups, "
          f"{min(served.values())} to {max(served.values())} cells nearest a group")
    print(f"{args.level}: farthest function cell {name} at {distance:.2f} um from spare group {number} "
          f"at {centres[number][0]:.3f} {centres[number][1]:.3f} um")
    for distance, name, number in sorted(beyond, reverse=True)[:10]:
        print(f"FAIL {name} at {distance:.2f} um from its nearest spare group {number}")
    status = "FAIL" if beyond else "PASS"
    print(f"{args.level}: {len(beyond)} function cells beyond {args.distance_um:g} um (Manhattan) "
          f"of a spare group's centre: {status}")
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())
