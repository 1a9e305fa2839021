#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the netlist")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order = {}
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == str(args.chain):
            order[int(words[1])] = words[2]
    if args.position not in order or args.position + 1 not in order:
        sys.exit(f"error: chain {args.chain} has no flops at positions {args.position} and {args.position + 1}")

    text = Path(args.netlist).read_text()
    nets = []
    spans = []
    for flop in (order[args.position], order[args.position + 1]):
        instance = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(.*?\);", text, re.S)
        scan_input = instance and re.search(r"\.SI\(([^)]*)\)", instance.group(0))
        if not scan_input:
            sys.exit(f"error: no SI connection of {flop} in {args.netlist}")
        nets.append(scan_input.group(1))
        spans.append((instance.start() + scan_input.start(1), instance.start() + scan_input.end(1)))

    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    Path(args.out).write_text(text)
    print(f"chain {args.chain}: SI of {order[args.position]} and {order[args.position + 1]} swapped in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
