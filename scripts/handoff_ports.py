#!/usr/bin/env python3
"""Hold each level's Liberty view against flat timing, port by port.

Reads the PORT lines that scripts/handoff_ports.tcl prints for the flat run
and for the view in its harness at each corner, and gives, for each group of
ports, the largest difference of each check. A difference is the view's
slack minus the flat slack, so a positive one is optimistic. Fails on an
optimism above the limit, on a port or arc that only one side has, and on
any line that it cannot read.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")

# Groups of ports, first match first. Inputs and outputs are held apart.
GROUPS = {
    "prf_top": [
        ("issue", ["iss_*"]),
        ("core reset", ["rst_n"]),
        ("results", ["res_*"]),
        ("operands", ["opd_*"]),
        ("fabric reset", ["fab_rst_n"]),
        ("AHB", ["ahb_*"]),
        ("scan enable", ["scan_en"]),
        ("scan", ["scan_in*", "scan_out*"]),
    ],
    "prf_tile": [
        ("controls", ["tile_en", "meta", "rd_en*", "rd_preg*", "byp_sel*", "opd_en*", "res_int*", "wr_en*", "wr_preg*"]),
        ("write valid", ["wr_valid*"]),
        ("results", ["res_data*"]),
        ("operands", ["opd_data*"]),
        ("scan enable", ["scan_en"]),
        ("scan", ["scan_in*", "scan_out*"]),
    ],
}


def read_log(path):
    ports = {}
    count = None
    text = Path(path).read_text().splitlines()
    for number, line in enumerate(text, 1):
        if line.startswith("PORT "):
            fields = line.split()
            if len(fields) != 8:
                raise SystemExit(f"{path}:{number}: unread PORT line: {line}")
            name, direction, clocks = fields[1:4]
            values = []
            for field in fields[4:]:
                if field == "none":
                    values.append(None)
                else:
                    try:
                        values.append(float(field))
                    except ValueError:
                        raise SystemExit(f"{path}:{number}: unread slack '{field}'")
            ports[name] = (direction, clocks, values)
        elif line.startswith("PORTS "):
            count = int(line.split()[1])
        elif "Error" in line or "ERROR" in line:
            raise SystemExit(f"{path}:{number}: {line}")
    if count is None:
        raise SystemExit(f"{path}: no PORTS line, so the run did not finish")
    if count != len(ports):
        raise SystemExit(f"{path}: {len(ports)} PORT lines for {count} ports")
    return ports


def group_of(level, name):
    for group, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    raise SystemExit(f"{level}: port {name} belongs to no group")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--corner", action="append", required=True, help="NAME:FLAT_LOG:VIEW_LOG")
    parser.add_argument("--limit", type=float, default=1.0, help="largest optimism allowed, ps")
    args = parser.parse_args()

    faults = []
    print(f"{args.level}: view slack minus flat slack in ps, largest and smallest of each group "
          f"(positive is optimistic), the port of the largest in brackets")
    print(f"{'corner':<6} {'group':<13} {'dir':<6} {'ports':>5}  " + "  ".join(f"{check:>34}" for check in CHECKS))
    for corner in args.corner:
        try:
            name, flat_log, view_log = corner.split(":")
        except ValueError:
            raise SystemExit(f"--corner {corner}: want NAME:FLAT_LOG:VIEW_LOG")
        flat = read_log(flat_log)
        view = read_log(view_log)
        if set(flat) != set(view):
            only = sorted(set(flat) ^ set(view))
            raise SystemExit(f"{name}: ports differ between flat and view: {' '.join(only[:10])}")
        table = {}
        for port in sorted(flat):
            direction, clocks, flat_values = flat[port]
            view_direction, view_clocks, view_values = view[port]
            if (direction, clocks) != (view_direction, view_clocks):
                raise SystemExit(f"{name}: {port} is {direction} on {clocks} flat, {view_direction} on {view_clocks} in the view")
            key = (group_of(args.level, port), direction)
            entry = table.setdefault(key, {"ports": 0, "worst": [None] * 4, "least": [None] * 4, "timed": [0] * 4})
            entry["ports"] += 1
            for index, (check, a, b) in enumerate(zip(CHECKS, flat_values, view_values)):
                if (a is None) != (b is None):
                    faults.append(f"{name} {port} {check}: {'no path' if a is None else a} flat, "
                                  f"{'no arc' if b is None else b} in the view")
                    continue
                if a is None:
                    continue
                entry["timed"][index] += 1
                difference = b - a
                worst = entry["worst"][index]
                if worst is None or difference > worst[0]:
                    entry["worst"][index] = (difference, port)
                least = entry["least"][index]
                if least is None or difference < least:
                    entry["least"][index] = difference
                if difference > args.limit:
                    faults.append(f"{name} {port} {check}: view {b:.2f} against flat {a:.2f}, {difference:+.2f} ps optimistic")
        for (group, direction), entry in sorted(table.items(), key=lambda item: [g for g, _ in GROUPS[args.level]].index(item[0][0])):
            cells = []
            for index in range(4):
                worst = entry["worst"][index]
                cells.append(f"{'no path':>34}" if worst is None
                             else f"{worst[0]:+.2f} {entry['least'][index]:+.2f} [{worst[1]}]".rjust(34))
            print(f"{name:<6} {group:<13} {direction:<6} {entry['ports']:>5}  " + "  ".join(cells))
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"{args.level} views against flat timing, limit {args.limit:.1f} ps optimistic: {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
