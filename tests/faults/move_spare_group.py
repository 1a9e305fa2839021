#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--group", type=int, required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cell = re.compile(rf"^(\s*- spare_g{args.group:02d}_\w+ \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
    moved = 0

    def move(match):
        nonlocal moved
        moved += 1
        x = int(match.group(2)) + round(args.dx * units)
        y = int(match.group(3)) + round(args.dy * units)
        return f"{match.group(1)}{x} {y}{match.group(4)}"

    text = cell.sub(move, text)
    if moved != 14:
        sys.exit(f"error: {args.layout}: {moved} cells of spare group {args.group} found, not 14")
    Path(args.layout).write_text(text)
    print(f"{args.layout}: the 14 cells of spare group {args.group} moved by {args.dx:g} {args.dy:g} um")


if __name__ == "__main__":
    main()
