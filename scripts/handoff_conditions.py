#!/usr/bin/env python3
"""Summarize the slews and loads at the tiles' pins and the top's ports.

Reads the PIN lines that scripts/handoff_conditions.tcl prints for each
corner and gives, for each group of pins, the smallest, median and largest
late slew (inputs and clocks, ps) and load (outputs, fF), with the smallest
early slew. Fails on a line that it cannot read and on a run that did not
finish.
"""

import argparse
import statistics
import sys
from pathlib import Path

from handoff_ports import group_of


def read_log(path):
    pins = []
    count = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("PIN "):
            if len(fields) == 4 and fields[2] == "constant":
                pins.append((fields[1], "constant", fields[3], None, None))
                continue
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: unread PIN line: {line}")
            try:
                late, early = float(fields[4]), float(fields[5])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unread value: {line}")
            pins.append((fields[1], fields[2], fields[3], late, early))
        elif line.startswith("PINS "):
            count = int(fields[1])
        elif line.startswith("UNCONNECTED ") or "Error" in line or "ERROR" in line:
            raise SystemExit(f"{path}:{number}: {line}")
    if count is None:
        raise SystemExit(f"{path}: no PINS line, so the run did not finish")
    if count != len(pins):
        raise SystemExit(f"{path}: {len(pins)} PIN lines for {count} pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", action="append", required=True, help="NAME:LOG")
    args = parser.parse_args()

    print("late slew (ps) of inputs and clocks and load (fF) of outputs: smallest, median, largest; "
          "smallest early slew")
    print(f"{'corner':<6} {'level':<8} {'kind':<8} {'group':<13} {'pins':>5} {'least':>8} {'median':>8} {'largest':>8} {'early':>8}")
    for corner in args.corner:
        try:
            name, log = corner.split(":")
        except ValueError:
            raise SystemExit(f"--corner {corner}: want NAME:LOG")
        groups = {}
        constants = []
        for level, kind, pin, late, early in read_log(log):
            if kind == "constant":
                constants.append(pin)
                continue
            port = pin.split("/")[-1]
            group = "clock" if kind == "clock" else group_of(level, port)
            groups.setdefault((level, kind, group), []).append((late, early))
        for (level, kind, group), values in sorted(groups.items()):
            late = sorted(value for value, _ in values)
            early = min(value for _, value in values)
            print(f"{name:<6} {level:<8} {kind:<8} {group:<13} {len(values):>5} {late[0]:>8.2f} "
                  f"{statistics.median(late):>8.2f} {late[-1]:>8.2f} {'' if kind == 'output' else f'{early:.2f}':>8}")
        if constants:
            print(f"{name:<6} never switch, left out: {len(constants)} pins ({' '.join(sorted(set(pin.split('/')[-1] for pin in constants)))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
