#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.95
TILE_LEVELS = 2
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_")
GATE = re.compile(r"^ICG\w*_ASAP7_")
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SPARE_FLOP = re.compile(r"^spare_g\d+_flop$")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    if not Path(path).is_file():
        sys.exit(f"error: {path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^module (\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"error: {path} holds {len(modules)} modules, not one")
    inputs = set()
    aliases = {}
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire", "output", "endmodule"):
            continue
        if words[0] == "input":
            inputs.add(words[-1])
        elif words[0] == "assign":
            match = re.fullmatch(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*", statement, re.S)
            if not match:
                sys.exit(f"error: {path}: unparsed assignment {statement.strip()[:60]!r}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
        else:
            match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
            if not match:
                sys.exit(f"error: {path}: unparsed statement {statement.strip()[:60]!r}")
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            instances[net_name(match.group(2))] = (match.group(1), {p: net_name(n) for p, n in pins.items()})
    return modules[0], inputs, aliases, instances


class ClockTrace:
    """Follows a clock pin back to its source, counting the gates on the way."""

    def __init__(self, name, inputs, aliases, instances):
        self.name = name
        self.inputs = inputs
        self.aliases = aliases
        self.instances = instances
        self.driver = {}
        for instance, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS and not net.startswith("{"):
                    self.driver[net] = (instance, master, pin)
        self.cache = {}

    def gates_above(self, net):
        """The gates between a net and its clock source, nearest first, and that source."""
        first = net
        walk = []
        while net not in self.cache:
            if len(walk) > 1000:
                sys.exit(f"error: {self.name}: clock loop through {net}")
            if net in self.aliases:
                walk.append((net, None))
                net = self.aliases[net]
                continue
            if net in self.inputs:
                self.cache[net] = ((), f"port {net}")
                break
            if net not in self.driver:
                sys.exit(f"error: {self.name}: clock net {net} has no driver")
            instance, master, pin = self.driver[net]
            pins = self.instances[instance][1]
            if GATE.match(master) and pin == "GCLK":
                walk.append((net, instance))
                net = pins["CLK"]
            elif REPEATER.match(master) and "A" in pins:
                walk.append((net, None))
                net = pins["A"]
            else:
                self.cache[net] = ((), f"{master} {instance}")
                break
        above, source = self.cache[net]
        for visited, gate in reversed(walk):
            if gate:
                above = (gate,) + above
            self.cache[visited] = (above, source)
        return self.cache[first]


def measure(path):
    name, inputs, aliases, instances = read_netlist(path)
    trace = ClockTrace(name, inputs, aliases, instances)
    flops = {}
    for instance, (master, pins) in instances.items():
        if FLOP.match(master):
            if "CLK" not in pins:
                sys.exit(f"error: {name}: flop {instance} has no CLK connection")
            flops[instance] = trace.gates_above(pins["CLK"])
    gates = {i: trace.gates_above(pins["CLK"]) for i, (m, pins) in instances.items() if GATE.match(m)}
    blocks = {i: (m, trace.gates_above(pins["clk"]) if "clk" in pins else None)
              for i, (m, pins) in instances.items() if not m.endswith(("_R", "_L", "_SL", "_SRAM"))}
    return name, flops, gates, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--top", required=True, help="netlist of the top, with the tiles as instances")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--spare-groups", type=int, nargs=2, metavar=("TILE", "TOP"),
                        help="spare groups of each level, whose flops must sit behind their own group's gate")
    args = parser.parse_args()

    tile, tile_flops, tile_gates, _ = measure(args.tile)
    top, top_flops, _, blocks = measure(args.top)
    problems = []

    # TILE GATE LEVELS
    levels = Counter(len(gates) for gates, _ in tile_flops.values())
    sources = Counter(source for _, source in tile_flops.values())
    roots = sorted(g for g, (above, _) in tile_gates.items() if not above)
    print(f"{tile}: {len(tile_flops):,} flops by gate levels {dict(sorted(levels.items()))}, "
          f"clock sources {dict(sources)}, {len(tile_gates)} gates, {len(roots)} at the clock pin")
    if set(levels) != {TILE_LEVELS}:
        problems.append(f"{tile}: flops with other than {TILE_LEVELS} gate levels: "
                        f"{sum(n for k, n in levels.items() if k != TILE_LEVELS)}")
    if len(roots) != 1:
        problems.append(f"{tile}: {len(roots)} gates at the clock pin, not one tile gate")
    elif any(gates[-1] != roots[0] for gates, _ in tile_flops.values() if gates):
        problems.append(f"{tile}: flops that are not behind the tile gate {roots[0]}")
    if set(sources) != {"port clk"}:
        problems.append(f"{tile}: flop clocks from {sorted(set(sources) - {'port clk'})}")

    # WHOLE BLOCK
    copies = sum(1 for master, _ in blocks.values() if master == tile)
    unknown = sorted({master for master, _ in blocks.values()} - {tile})
    if unknown or copies == 0:
        problems.append(f"{top}: {copies} instances of {tile}, other blocks {unknown}")
    # A gate in the top above a tile's clock pin would add a third level.
    for instance, (_, clock) in sorted(blocks.items()):
        if clock is None or clock[0] or clock[1] != "port clk":
            problems.append(f"{top}: clock of {instance} is {clock}, not the clk port without a gate")
    top_gated = sum(1 for gates, _ in top_flops.values() if gates)
    tile_gated = sum(1 for gates, _ in tile_flops.values() if gates)
    print(f"{top} own: {top_gated:,} of {len(top_flops):,} flops gated, "
          f"clock sources {dict(Counter(s for _, s in top_flops.values()))}")
    gated = copies * tile_gated + top_gated
    flops = copies * len(tile_flops) + len(top_flops)
    share = gated / flops if flops else 0.0
    if share < args.limit:
        problems.append(f"gated share {100 * share:.1f}% under {100 * args.limit:.0f}%")

    # SPARE FLOPS
    # Counted above like every other flop. Each must hang below its own
    # group's gate, which in the tile hangs below the tile gate.
    if args.spare_groups:
        for level, traced, groups in ((tile, tile_flops, args.spare_groups[0]), (top, top_flops, args.spare_groups[1])):
            spares = {name: gates for name, (gates, _) in traced.items() if SPARE_FLOP.match(name)}
            own = sum(1 for name, gates in spares.items() if gates and gates[0] == name.replace("_flop", "_icg"))
            print(f"{level}: {len(spares)} spare flops counted, {own} behind their own group's gate")
            if len(spares) != groups or own != groups:
                problems.append(f"{level}: {own} of {len(spares)} spare flops behind their own gate, "
                                f"not {groups} of {groups}")

    for problem in problems:
        print(f"FAIL {problem}")
    status = "FAIL" if problems else "PASS"
    print(f"gated flops {100 * share:.1f}% ({gated:,} of {flops:,}: {copies} x {tile} and {top}), "
          f"limit {100 * args.limit:.0f}%, {tile} with {TILE_LEVELS} gate levels under one tile gate: {status}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
