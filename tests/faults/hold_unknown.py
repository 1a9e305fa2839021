#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output whose flop is made to hold its start value")
    args = parser.parse_args()

    text, aliases, instances, drivers = netlist.read(args.netlist)
    flop, pin = netlist.source(args.port, aliases, instances, drivers)
    if flop is None or pin != "QN" or "D" not in instances[flop][1]:
        sys.exit(f"error: {args.port} does not come from a flop's QN through repeaters")
    output = instances[flop][1]["QN"]
    Path(args.netlist).write_text(netlist.reconnect(text, flop, "D", output))
    print(f"{args.port}: {flop} now loads its own QN ({output}), so it keeps its start value")


if __name__ == "__main__":
    main()
