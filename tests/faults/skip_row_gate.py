#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist

GATE = re.compile(r"^ICG\w*_ASAP7_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    text, aliases, instances, drivers = netlist.read(args.netlist)
    trace = lambda net: netlist.source(net, aliases, instances, drivers)

    # The first flop, by name, whose clock comes from a gate that has another gate above it
    for flop in sorted(i for i, (master, _) in instances.items() if FLOP.match(master)):
        gate, pin = trace(instances[flop][1]["CLK"])
        if gate is None or pin != "GCLK":
            continue
        above, above_pin = trace(instances[gate][1]["CLK"])
        if above is not None and above_pin == "GCLK":
            break
    else:
        sys.exit(f"error: {args.netlist} has no flop under two gates")

    clock = instances[gate][1]["CLK"]
    Path(args.netlist).write_text(netlist.reconnect(text, flop, "CLK", clock))
    print(f"{flop}: clock taken from {clock}, above {gate}, so only {above} gates it")


if __name__ == "__main__":
    main()
