#!/usr/bin/env python3
"""Deliberate test bug: lower one entry of one delay table of a pin in a Liberty view.

With the entry at a slew index that the single-point comparison never
reads (80 ps, between 40 and 160), the view reads that arc early only at
the high slews, so make handoff-arcs passes and make handoff-arcs-span
must fail.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing", type=int, required=True, help="the pin's timing group, counted from 1")
    parser.add_argument("--table", default="cell_rise")
    parser.add_argument("--row", type=int, required=True, help="index_1 position, counted from 0")
    parser.add_argument("--column", type=int, required=True, help="index_2 position, counted from 0")
    parser.add_argument("--lower", type=float, required=True, help="ps taken off the entry")
    args = parser.parse_args()

    path = Path(args.lib)
    text = path.read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"{path}: no pin {args.pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    groups = [match.start() + start for match in re.finditer(r"timing\(\)", text[start:end])]
    if not 1 <= args.timing <= len(groups):
        raise SystemExit(f"{path}: pin {args.pin} has {len(groups)} timing groups, not {args.timing}")
    group_end = groups[args.timing] if args.timing < len(groups) else end
    table = re.compile(rf"{args.table}\([^)]*\)\s*\{{\s*values\(([^;]*)\);", re.S).search(text, groups[args.timing - 1], group_end)
    if table is None:
        raise SystemExit(f"{path}: timing group {args.timing} of {args.pin} has no {args.table} table")
    rows = [row.split(",") for row in re.findall(r'"([^"]*)"', table.group(1))]
    try:
        old = float(rows[args.row][args.column])
    except (IndexError, ValueError):
        raise SystemExit(f"{path}: {args.table} of {args.pin} has no entry at row {args.row}, column {args.column}")
    rows[args.row][args.column] = f"{old - args.lower:g}"
    values = ",\\\n ".join('"' + ",".join(row) + '"' for row in rows)
    text = text[:table.start(1)] + values + text[table.end(1):]
    path.write_text(text)
    print(f"{path}: {args.table} of {args.pin}, timing group {args.timing}, row {args.row}, "
          f"column {args.column}: {old:g} to {old - args.lower:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
