#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
CELL = re.compile(rf"^(\s*)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+(?:\S+/)?spare_g\d+_\w+\s*)$")
TOTAL = re.compile(rf"^(Total\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("logs", nargs="+", help="power reports to change in place")
    args = parser.parse_args()
    for log in args.logs:
        lines = Path(log).read_text().split("\n")
        added = [0.0] * 4
        cells = 0
        for index, line in enumerate(lines):
            match = CELL.match(line)
            if not match:
                continue
            parts = list(match.groups())
            for column, position in enumerate((1, 3, 5, 7)):
                value = float(parts[position])
                added[column] += value * (args.factor - 1)
                parts[position] = f"{value * args.factor:.6e}"
            lines[index] = "".join(parts)
            cells += 1
        # The total takes what the spare cells gain, so that the cells still add up to it.
        totals = [index for index, line in enumerate(lines) if TOTAL.match(line)]
        if not cells or len(totals) != 1:
            sys.exit(f"error: {log} has {cells} spare cell lines and {len(totals)} total lines")
        parts = list(TOTAL.match(lines[totals[0]]).groups())
        for column, position in enumerate((1, 3, 5, 7)):
            parts[position] = f"{float(parts[position]) + added[column]:.6e}"
        lines[totals[0]] = "".join(parts)
        Path(log).write_text("\n".join(lines))
        print(f"{log}: {cells} spare cell lines scaled by {args.factor:g}, {added[3] * 1e3:+.3f} mW on the total")


if __name__ == "__main__":
    main()
