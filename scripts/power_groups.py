#!/usr/bin/env python3
"""Power of the block by group, from the per-cell section of a power report.

The groups follow the clock: the netlist of each level is traced from its
clock ports through buffers and inverters to the clock gates and the flops.
In a tile: the tree from the clock port to the tile gate, the tile gate, the
tree from the tile gate to the row and port gates (above the gates), the row
and port gates, the tree below them, the flops, and the datapath (every other
cell). In the top: its clock tree, its gates and the tree below them, its
flops, and its logic. Each cell's switching power is that of the net that it
drives, so a tree's wires count with the buffers that drive them.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
TILE_GROUPS = ("tile root tree", "tile gate", "tree above gates", "row and port gates", "tree below gates",
               "tile flops", "tile datapath")
TOP_GROUPS = ("top clock tree", "top gates", "top tree below gates", "top flops", "top logic")


def fail(message):
    print(f"FAIL power groups: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# NETLIST
# One flat module: each cell with its master and its pin connections.
def read_netlist(path, module):
    text = Path(path).read_text()
    found = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        fail(f"{path} has no module {module}")
    cells = {}
    for statement in found.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[RLS]L?)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin] = clean(net)
        cells[clean(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"{path}: no cell read in module {module}")
    return cells


def kind(master):
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "flop"
    if master.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer"
    return "logic"


# CLOCK TRACE
# From each clock port, through buffers, to gates (the next level) and flops.
# Returns each clock cell's level: 0 above the first gate, 1 below it, 2 below
# a second gate.
def trace(cells, ports):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "Q", "QN"):
                loads[net].append((name, pin))
    level = {}
    frontier = [(port, 0) for port in ports]
    while frontier:
        net, depth = frontier.pop()
        for name, pin in loads.get(net, ()):
            master, pins = cells[name]
            what = kind(master)
            if name in level:
                continue
            if what == "buffer" and pin == "A":
                level[name] = ("buffer", depth)
                frontier.append((pins["Y"], depth))
            elif what == "gate" and pin == "CLK":
                level[name] = ("gate", depth)
                frontier.append((pins["GCLK"], depth + 1))
            elif what == "flop" and pin == "CLK":
                level[name] = ("flop", depth)
    return level


def tile_group(name, master, level):
    what, depth = level.get(name, (None, None))
    if what == "buffer":
        return ("tile root tree", "tree above gates", "tree below gates")[min(depth, 2)]
    if what == "gate":
        return "tile gate" if depth == 0 else "row and port gates"
    if kind(master) == "flop":
        return "tile flops"
    return "tile datapath"


def top_group(name, master, level):
    what, depth = level.get(name, (None, None))
    if what == "buffer":
        return "top clock tree" if depth == 0 else "top tree below gates"
    if what == "gate":
        return "top gates"
    if kind(master) == "flop":
        return "top flops"
    return "top logic"


def read_power(path):
    rows = re.findall(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$",
                      Path(path).read_text(), re.M)
    if not rows:
        fail(f"{path} has no per-cell power")
    # The timer escapes brackets in instance names that the netlist writes plainly.
    return {name.replace("\\[", "[").replace("\\]", "]"): float(total) for _, _, _, total, name in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG",
                        help="a run's name and its power report, in the table's order")
    args = parser.parse_args()

    tile = read_netlist(args.tile_netlist, "prf_tile")
    top = read_netlist(args.top_netlist, "prf_top")
    tile_level = trace(tile, ["clk"])
    top_level = trace(top, ["clk", "fab_clk"])
    tile_gates = sum(1 for what, depth in tile_level.values() if what == "gate" and depth == 1)
    if not any(what == "gate" and depth == 0 for what, depth in tile_level.values()) or not tile_gates:
        fail("the tile's clock trace found no tile gate or no row and port gates")
    counts = defaultdict(int)
    for name, (master, _) in tile.items():
        counts[tile_group(name, master, tile_level)] += 1
    for name, (master, _) in top.items():
        counts[top_group(name, master, top_level)] += 1
    names = [f"u_tile_{index}" for index in range(args.tiles)]

    runs = []
    for item in args.run:
        run, _, log = item.partition("=")
        power = read_power(log)
        groups = defaultdict(float)
        unknown = 0
        for cell, watts in power.items():
            block, _, inner = cell.partition("/")
            if inner and block in names:
                if inner not in tile:
                    unknown += 1
                    continue
                groups[tile_group(inner, tile[inner][0], tile_level)] += watts
            elif cell in top:
                groups[top_group(cell, top[cell][0], top_level)] += watts
            else:
                unknown += 1
        if unknown:
            fail(f"{log}: {unknown} cells in the report are in neither netlist")
        runs.append((run, groups))

    print(f"cells per tile above its gates: {counts['tree above gates']} buffers for {tile_gates} row and port gates")
    header = f"{'group (mW)':24} {'cells':>7}" + "".join(f" {run:>10}" for run, _ in runs)
    if len(runs) >= 2:
        header += "".join(f" {run + ' %':>10}" for run, _ in runs[1:])
    print(header)
    for group in TILE_GROUPS + TOP_GROUPS:
        count = counts[group] * (args.tiles if group in TILE_GROUPS else 1)
        line = f"{group:24} {count:7d}" + "".join(f" {groups[group] * 1e3:10.3f}" for _, groups in runs)
        if len(runs) >= 2:
            full = runs[0][1][group]
            line += "".join(f" {100 * groups[group] / full if full else 0:9.1f}%" for _, groups in runs[1:])
        print(line)
    totals = [sum(groups.values()) for _, groups in runs]
    print(f"{'total':24} {'':7}" + "".join(f" {value * 1e3:10.3f}" for value in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
