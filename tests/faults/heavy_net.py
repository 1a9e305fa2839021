#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("net", help="net name as the SPEF's name map gives it")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    index = re.search(r"^(\*\d+) " + re.escape(args.net) + r"$", text, re.M)
    key = index.group(1) if index else args.net
    net = re.search(r"^\*D_NET " + re.escape(key) + r" (\S+)\n(.*?)^\*END$", text, re.S | re.M)
    if not net:
        sys.exit(f"error: {args.spef} has no parasitics for {args.net}")

    # Only the ground capacitances are scaled. Coupling capacitances, which name two nodes, stay as they are.
    body = net.group(2)
    head, caps, tail = re.split(r"^(\*CAP\n.*?)(?=^\*RES)", body, flags=re.S | re.M)[0:3]
    added = 0.0
    lines = []
    for line in caps.splitlines():
        words = line.split()
        if len(words) == 3:
            value = float(words[2])
            added += value * (args.factor - 1)
            line = f"{words[0]} {words[1]} {value * args.factor:g}"
        lines.append(line)
    total = float(net.group(1)) + added
    replaced = f"*D_NET {key} {total:g}\n{head}" + "\n".join(lines) + "\n" + tail + "*END"
    Path(args.spef).write_text(text[:net.start()] + replaced + text[net.end():])
    print(f"{args.net}: ground capacitance times {args.factor:g}, total {total * 1e3:.1f} fF")


if __name__ == "__main__":
    main()
