#!/usr/bin/env python3
import argparse
from pathlib import Path

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--group", type=int, required=True)
    args = parser.parse_args()

    text, aliases, instances, drivers = netlist.read(args.netlist)
    prefix = f"spare_g{args.group:02d}"
    clock = instances[f"{prefix}_icg"][1]["CLK"]
    Path(args.netlist).write_text(netlist.reconnect(text, f"{prefix}_flop", "CLK", clock))
    print(f"{prefix}_flop: clock taken from {clock}, above {prefix}_icg")


if __name__ == "__main__":
    main()
