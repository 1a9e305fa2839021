#!/usr/bin/env python3

import argparse
import re
import sys

CLOCK_PORTS = ("clk", "fab_clk")


def clock_source(pin):
    if pin in CLOCK_PORTS:
        return True
    instance, _, port = pin.rpartition("/")
    return port == "GCLK" or instance.rpartition("/")[2].startswith("clkbuf_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kept = dropped_cells = dropped_wires = 0
    block = []
    with open(args.sdf) as source, open(args.out, "w") as target:
        for line in source:
            # The writer escapes the divider after a tile instance, which
            # makes its cells flat names that the simulator can't find.
            if "\\/" in line:
                line = re.sub(r"u_tile_([0-7])\\/", r"u_tile_\1/", line)

            if line.startswith(" (CELL"):
                block = [line]
                continue
            if block:
                wire = re.match(r"\s*\(INTERCONNECT (\S+) ", line)
                if wire and clock_source(wire.group(1)):
                    dropped_wires += 1
                    continue
                block.append(line)
                if line.startswith(" )"):
                    text = "".join(block)
                    celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', text).group(1)
                    instance = re.search(r"\(INSTANCE ?([^)]*)\)", text).group(1)
                    if celltype.startswith("ICG") or instance.rpartition("/")[2].startswith("clkbuf_"):
                        dropped_cells += 1
                    else:
                        target.write(text)
                        kept += 1
                    block = []
                continue
            target.write(line)

    print(f"{args.out}: {kept} cells kept, {dropped_cells} clock cells and {dropped_wires} clock wires left out")
    return 0 if kept else 1


if __name__ == "__main__":
    sys.exit(main())
