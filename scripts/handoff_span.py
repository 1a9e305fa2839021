#!/usr/bin/env python3
"""Hold a level's Liberty view against flat timing at every pair of input
slew and output load, in one mode.

Reads the CONDITION blocks that scripts/handoff_ports.tcl prints when it is
given lists of slews and loads, for the flat run and for the view in its
harness at each corner. A difference is the view's slack minus the flat
slack, so a positive one is optimistic. Fails on an optimism above the
limit, on an arc that only one side times, on a port that only one side
has, on a pair of slew and load that a log lacks, and on any line that it
cannot read.
"""

import argparse
import sys
from pathlib import Path

from handoff_ports import CHECKS, GROUPS, group_of


def read_log(path):
    blocks = {}
    block = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("CONDITION "):
            try:
                condition = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: unread CONDITION line: {line}")
            if len(fields) != 3 or condition in blocks:
                raise SystemExit(f"{path}:{number}: unread or repeated CONDITION line: {line}")
            block = blocks[condition] = {"ports": {}, "count": None}
        elif line.startswith("PORT "):
            if block is None:
                raise SystemExit(f"{path}:{number}: PORT line before any CONDITION line")
            if len(fields) != 8:
                raise SystemExit(f"{path}:{number}: unread PORT line: {line}")
            values = []
            for field in fields[4:]:
                try:
                    values.append(None if field == "none" else float(field))
                except ValueError:
                    raise SystemExit(f"{path}:{number}: unread slack '{field}'")
            block["ports"][fields[1]] = (fields[2], fields[3], values)
        elif line.startswith("PORTS "):
            if block is None:
                raise SystemExit(f"{path}:{number}: PORTS line before any CONDITION line")
            block["count"] = int(fields[1])
        elif "Error" in line or "ERROR" in line:
            raise SystemExit(f"{path}:{number}: {line}")
    if not blocks:
        raise SystemExit(f"{path}: no CONDITION line, so no pair of slew and load was timed")
    for (slew, load), block in blocks.items():
        if block["count"] is None:
            raise SystemExit(f"{path}: no PORTS line at {slew:g} ps and {load:g} fF, so the run did not finish")
        if block["count"] != len(block["ports"]):
            raise SystemExit(f"{path}: {len(block['ports'])} PORT lines for {block['count']} ports at {slew:g} ps and {load:g} fF")
    return {condition: block["ports"] for condition, block in blocks.items()}


def condition_name(condition):
    return f"{condition[0]:g} ps {condition[1]:g} fF"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--slews", required=True, help="input slews in ps, separated by spaces")
    parser.add_argument("--loads", required=True, help="output loads in fF, separated by spaces")
    parser.add_argument("--corner", action="append", required=True, help="NAME:FLAT_LOG:VIEW_LOG")
    parser.add_argument("--limit", type=float, default=1.0, help="largest optimism allowed, ps")
    args = parser.parse_args()

    expected = [(float(slew), float(load)) for slew in args.slews.split() for load in args.loads.split()]
    if not expected:
        raise SystemExit("no slew or no load given")
    order = [group for group, _ in GROUPS[args.level]]
    faults = []
    by_condition = {}
    by_group = {}
    one_sided = {}
    for corner in args.corner:
        try:
            name, flat_log, view_log = corner.split(":")
        except ValueError:
            raise SystemExit(f"--corner {corner}: want NAME:FLAT_LOG:VIEW_LOG")
        flat = read_log(flat_log)
        view = read_log(view_log)
        for path, blocks in ((flat_log, flat), (view_log, view)):
            if set(blocks) != set(expected):
                absent = [condition_name(c) for c in expected if c not in blocks]
                extra = [condition_name(c) for c in blocks if c not in expected]
                raise SystemExit(f"{path}: pairs of slew and load differ from those asked for: "
                                 f"missing {', '.join(absent) or 'none'}, not asked for {', '.join(extra) or 'none'}")
        for condition in expected:
            flat_ports = flat[condition]
            view_ports = view[condition]
            if set(flat_ports) != set(view_ports):
                only = sorted(set(flat_ports) ^ set(view_ports))
                raise SystemExit(f"{name} {condition_name(condition)}: ports differ between flat and view: {' '.join(only[:10])}")
            worst = by_condition.setdefault((name, condition), [None] * 4)
            for port in sorted(flat_ports):
                direction, clocks, flat_values = flat_ports[port]
                view_direction, view_clocks, view_values = view_ports[port]
                if (direction, clocks) != (view_direction, view_clocks):
                    raise SystemExit(f"{name}: {port} is {direction} on {clocks} flat, "
                                     f"{view_direction} on {view_clocks} in the view")
                key = (name, group_of(args.level, port), direction)
                entry = by_group.setdefault(key, {"ports": set(), "worst": [None] * 4, "least": [None] * 4})
                entry["ports"].add(port)
                for index, (check, a, b) in enumerate(zip(CHECKS, flat_values, view_values)):
                    if (a is None) != (b is None):
                        side = "flat only" if b is None else "view only"
                        one_sided.setdefault(key + (check, side), set()).add(port)
                        faults.append(f"{name} {condition_name(condition)} {port} {check}: "
                                      f"{'no path' if a is None else f'{a:.2f}'} flat, "
                                      f"{'no arc' if b is None else f'{b:.2f}'} in the view")
                        continue
                    if a is None:
                        continue
                    difference = b - a
                    if worst[index] is None or difference > worst[index][0]:
                        worst[index] = (difference, port)
                    if entry["worst"][index] is None or difference > entry["worst"][index][0]:
                        entry["worst"][index] = (difference, port, condition)
                    if entry["least"][index] is None or difference < entry["least"][index]:
                        entry["least"][index] = difference
                    if difference > args.limit:
                        faults.append(f"{name} {condition_name(condition)} {port} {check}: "
                                      f"view {b:.2f} against flat {a:.2f}, {difference:+.2f} ps optimistic")

    print(f"{args.level} {args.mode}: view slack minus flat slack in ps at each input slew and output load, "
          f"largest over all ports (positive is optimistic), its port in brackets")
    print(f"{'corner':<6} {'slew':>5} {'load':>5}  " + "  ".join(f"{check:>28}" for check in CHECKS))
    for (name, condition), worst in by_condition.items():
        cells = [f"{'no path':>28}" if cell is None else f"{cell[0]:+.2f} [{cell[1]}]".rjust(28) for cell in worst]
        print(f"{name:<6} {condition[0]:>5g} {condition[1]:>5g}  " + "  ".join(cells))

    print(f"{args.level} {args.mode}: largest and smallest difference of each group over all pairs, "
          f"the port and pair of the largest in brackets")
    print(f"{'corner':<6} {'group':<13} {'dir':<6} {'ports':>5}  " + "  ".join(f"{check:>44}" for check in CHECKS))
    for (name, group, direction), entry in sorted(by_group.items(), key=lambda item: (
            [c.split(":")[0] for c in args.corner].index(item[0][0]), order.index(item[0][1]), item[0][2])):
        cells = []
        for index in range(4):
            worst = entry["worst"][index]
            cells.append(f"{'no path':>44}" if worst is None else
                         f"{worst[0]:+.2f} {entry['least'][index]:+.2f} [{worst[1]} {condition_name(worst[2])}]".rjust(44))
        print(f"{name:<6} {group:<13} {direction:<6} {len(entry['ports']):>5}  " + "  ".join(cells))

    for (name, group, direction, check, side), ports in sorted(one_sided.items()):
        example = sorted(ports)[0]
        print(f"ONE-SIDED {name} {group} {direction} {check}: {len(ports)} port{'' if len(ports) == 1 else 's'} "
              f"timed {side} at one pair or more (first {example})")
    for name in dict.fromkeys(corner.split(":")[0] for corner in args.corner):
        cells = [(cell[0], cell[1], check, condition) for (corner, condition), worst in by_condition.items()
                 if corner == name for check, cell in zip(CHECKS, worst) if cell is not None]
        if cells:
            difference, port, check, condition = max(cells, key=lambda cell: cell[0])
            print(f"WORST {name} {args.mode} {difference:+.2f} ps {port} {check} at {condition_name(condition)}")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"{args.level} {args.mode} views against flat timing at {len(args.slews.split())} slews and "
          f"{len(args.loads.split())} loads, limit {args.limit:.1f} ps optimistic: {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
