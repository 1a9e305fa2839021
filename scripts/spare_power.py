#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

from measure_gating import GATE, OUTPUTS, read_netlist
from power_ratio import read_power
from power_seeds import CORNERS, SEEDS, read_table

SPARE = re.compile(r"^spare_g(\d+)_\w+$")
SPARE_GATE = re.compile(r"^spare_g(\d+)_icg$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_")
SHARE_LIMIT_PCT = 1.0
REFERENCE_LIMIT_PCT = 1.0


def fail(message):
    print(f"FAIL spare power: {message}")
    sys.exit(1)


# PIN CAPACITANCE
def liberty_pins(paths):
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([-+.\deE]+)\s*;", line)
                if found and cell and pin and (cell, pin) not in pins:
                    pins[(cell, pin)] = float(found.group(1))
    if not pins:
        fail(f"no pin capacitance in {' '.join(paths)}")
    return pins


class ClockTree:
    """One level's clock tree from its ports, with the spare gates' share of each cell above them.

    A cell's power is shared out over the clock pins at the ends of the tree
    below it, the pins of gates, flops and blocks, in proportion to their
    capacitance. The tree is followed through repeaters, and through a gate
    only where a spare gate hangs below it (the tile gate)."""

    def __init__(self, path, ports, capacitance, block_pins=None):
        module, inputs, aliases, self.instances = read_netlist(path)
        self.name = module
        self.capacitance = capacitance
        self.block_pins = block_pins or {}
        root = lambda net: root(aliases[net]) if net in aliases else net
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[root(net)] = name
                else:
                    self.loads[root(net)].append((name, pin))
        self.root = root

        # Cells above the spare gates
        self.above = set()
        spares = [name for name in self.instances if SPARE_GATE.match(name)]
        if not spares:
            fail(f"{path} has no spare clock gate")
        for gate in spares:
            net = root(self.instances[gate][1]["CLK"])
            while net not in ports:
                if net not in self.driver:
                    fail(f"{self.name}: the clock of {gate} comes from {net}, which no cell drives and no port gives")
                cell = self.driver[net]
                master, pins = self.instances[cell]
                if REPEATER.match(master):
                    net = root(pins["A"])
                elif GATE.match(master):
                    net = root(pins["CLK"])
                else:
                    fail(f"{self.name}: the clock of {gate} passes {master} {cell}")
                self.above.add(cell)
        self.ends = {}

    def pin_capacitance(self, name, pin):
        master = self.instances[name][0]
        if (master, pin) in self.capacitance:
            return self.capacitance[(master, pin)]
        if master in self.block_pins:
            return self.block_pins[master]
        fail(f"{self.name}: no capacitance of {master}/{pin} ({name})")

    def leaves(self, net):
        """Capacitance of all clock pins at the ends of the tree below a net, and of the spare gates' among them."""
        if net in self.ends:
            return self.ends[net]
        total = spare = 0.0
        for name, pin in self.loads.get(net, ()):
            master, pins = self.instances[name]
            if REPEATER.match(master) and pin == "A":
                below = self.leaves(self.root(pins["Y"]))
            elif GATE.match(master) and pin == "CLK" and name in self.above:
                below = self.leaves(self.root(pins["GCLK"]))
            else:
                value = self.pin_capacitance(name, pin)
                below = (value, value if SPARE_GATE.match(name) else 0.0)
            total += below[0]
            spare += below[1]
        self.ends[net] = (total, spare)
        return self.ends[net]

    def shares(self):
        """The spare gates' share of each cell above them."""
        shares = {}
        for cell in self.above:
            master, pins = self.instances[cell]
            total, spare = self.leaves(self.root(pins["GCLK" if GATE.match(master) else "Y"]))
            if total <= 0.0:
                fail(f"{self.name}: nothing loads the clock below {cell}")
            shares[cell] = spare / total
        return shares

    def block_clock(self, port):
        """Capacitance at a port of the level, followed through repeaters to the first gates and flops."""
        total = 0.0
        for name, pin in self.loads.get(port, ()):
            master, pins = self.instances[name]
            if REPEATER.match(master) and pin == "A":
                total += self.block_clock(self.root(pins["Y"]))
            else:
                total += self.pin_capacitance(name, pin)
        return total


def level_power(cells, prefix, shares):
    """Power of each spare group's cells, and the gates' share of the clock cells above them."""
    groups = defaultdict(float)
    for name, watts in cells.items():
        found = name.startswith(prefix) and SPARE.match(name[len(prefix):])
        if found:
            groups[int(found.group(1))] += watts
    clock = 0.0
    for cell, share in shares.items():
        if prefix + cell not in cells:
            fail(f"the report has no power of {prefix + cell}")
        clock += cells[prefix + cell] * share
    return groups, clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="the release's power seeds: seedN/CORNER-*/")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--reference-table", required=True, type=Path,
                        help="the reference release's table as scripts/power_seeds.py printed it")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--details", type=Path, help="folder for each report's power by spare group")
    args = parser.parse_args()
    corners = [corner for corner in CORNERS if corner in args.corners]
    reference = read_table(args.reference_table)

    failed = []
    capacitance = {}
    trees = {}
    print(f"{args.release}: spares' own power at full load in mW (their cells, and their gates' share of the "
          f"clock cells above them), and full load less spares against {args.reference_table.name}")
    print(f"{'seed':>4} {'corner':>6} {'full':>8} {'tiles':>8} {'cells':>7} {'clock':>7} {'share':>7} "
          f"{'top':>7} {'cells':>7} {'clock':>7} {'share':>7} {'less':>8} {'ref':>8} {'diff':>7}")
    for corner in corners:
        for seed in SEEDS:
            logs = sorted(args.folder.glob(f"seed{seed}/{corner}-*/workload.power.log"))
            if len(logs) != 1:
                fail(f"{len(logs)} workload reports of seed {seed} at {corner} under {args.folder}, not one")
            log = str(logs[0])
            power = read_power(log, corner)
            cells = {name.replace("\\[", "[").replace("\\]", "]"): watts for name, watts in power["cells_w"].items()}

            # The corner's Liberty files give the pin capacitances, once a corner.
            if corner not in capacitance:
                libraries = re.findall(r"^LIBERTY (\S+)$", Path(log).read_text(), re.M)
                capacitance[corner] = liberty_pins(libraries)
                tile = ClockTree(args.tile_netlist, {"clk"}, capacitance[corner])
                block = {tile.name: tile.block_clock("clk")}
                top = ClockTree(args.top_netlist, {"clk", "fab_clk"}, capacitance[corner], block)
                trees[corner] = (tile, top)
            tile, top = trees[corner]

            # SPARES BY LEVEL
            tile_groups = defaultdict(float)
            tile_clock = 0.0
            tile_shares = tile.shares()
            for index in range(args.tiles):
                groups, clock = level_power(cells, f"u_tile_{index}/", tile_shares)
                for group, watts in groups.items():
                    tile_groups[group] += watts
                tile_clock += clock
            top_groups, top_clock = level_power({name: watts for name, watts in cells.items() if "/" not in name}, "",
                                                top.shares())
            tiles_full = sum(watts for name, watts in cells.items() if re.match(r"u_tile_\d+/", name))
            top_full = power["total_w"] - tiles_full
            figures = []
            for level, groups, clock, full in (("tile", tile_groups, tile_clock, tiles_full),
                                               ("top", top_groups, top_clock, top_full)):
                if not groups:
                    fail(f"{log} has no spare cell in the {level}")
                own = sum(groups.values())
                share = 100 * (own + clock) / full
                figures.append((own, clock, share))
                if share > SHARE_LIMIT_PCT:
                    failed.append(f"seed {seed} {corner} {level} spares = {(own + clock) * 1e3:.3f} mW, "
                                  f"{share:.2f}% of the level's full load (limit {SHARE_LIMIT_PCT:g}%)")

            full = power["total_w"]
            spares = sum(own + clock for own, clock, _ in figures)
            less = full - spares
            base = reference[(seed, corner)]["workload"][0] / 1e3
            difference = 100 * (less - base) / base
            if abs(difference) > REFERENCE_LIMIT_PCT:
                failed.append(f"seed {seed} {corner} full load less spares = {less * 1e3:.3f} mW, {difference:+.2f}% "
                              f"from the reference's {base * 1e3:.3f} mW (limit {REFERENCE_LIMIT_PCT:g}%)")
            (tile_own, tile_clock, tile_share), (top_own, top_clock, top_share) = figures
            print(f"{seed:4d} {corner:>6} {full * 1e3:8.3f} {tiles_full * 1e3:8.3f} {tile_own * 1e3:7.3f} "
                  f"{tile_clock * 1e3:7.3f} {tile_share:6.2f}% {top_full * 1e3:7.3f} {top_own * 1e3:7.3f} "
                  f"{top_clock * 1e3:7.3f} {top_share:6.2f}% {less * 1e3:8.3f} {base * 1e3:8.3f} {difference:+6.2f}%")

            if args.details:
                args.details.mkdir(parents=True, exist_ok=True)
                lines = [f"# seed {seed} {corner}, full load, uW: each spare group's cells (in all {args.tiles} tiles "
                         f"for the tile), and the gates' share of the clock cells above them"]
                for level, groups, clock in (("tile", tile_groups, tile_clock), ("top", top_groups, top_clock)):
                    lines += [f"{level:5} spare_g{group:02d} {watts * 1e6:9.3f}" for group, watts in sorted(groups.items())]
                    lines.append(f"{level:5} {'clock':9} {clock * 1e6:9.3f}")
                (args.details / f"seed{seed}-{corner}.txt").write_text("\n".join(lines) + "\n")

    for item in failed:
        print(f"FAIL {args.release} {item}")
    if failed:
        return 1
    print(f"PASS {args.release}: spares within {SHARE_LIMIT_PCT:g}% of each level's full load, and full load less "
          f"spares within {REFERENCE_LIMIT_PCT:g}% of the reference, at {len(SEEDS) * len(corners)} reports "
          f"({' '.join(corners)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
