#!/usr/bin/env python3
"""Planted fault: scale every power figure of a power report.

Multiplies the four figures of each group line and of each cell line of the
report by one factor, so that the cells still add up to the total and the
report reads as a whole run with that much more or less power.
"""
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUP = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(.*)$")
CELL = re.compile(rf"^(\s*)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+\S+\s*)$")


def scaled(value, factor):
    return f"{float(value) * factor:.6e}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("logs", nargs="+", help="power reports to scale in place")
    args = parser.parse_args()
    for log in args.logs:
        lines = Path(log).read_text().split("\n")
        groups = cells = 0
        for index, line in enumerate(lines):
            match = GROUP.match(line)
            if match:
                parts = list(match.groups())
                for position in (2, 4, 6, 8):
                    parts[position] = scaled(parts[position], args.factor)
                lines[index] = "".join(parts)
                groups += 1
                continue
            match = CELL.match(line)
            if match:
                parts = list(match.groups())
                for position in (1, 3, 5, 7):
                    parts[position] = scaled(parts[position], args.factor)
                lines[index] = "".join(parts)
                cells += 1
        if not groups or not cells:
            sys.exit(f"error: {log} has {groups} group lines and {cells} cell lines")
        Path(log).write_text("\n".join(lines))
        print(f"{log}: {groups} group lines and {cells} cell lines scaled by {args.factor}")


if __name__ == "__main__":
    main()
