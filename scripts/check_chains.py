#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report: chain, position, instance a line")
    parser.add_argument("--group", action="append", required=True,
                        help="FIRST:LAST, chains that must be balanced together (one clock domain)")
    parser.add_argument("--netlist", help="netlist whose scan flops must all stand in a chain")
    args = parser.parse_args()

    failures = []
    chains = defaultdict(list)
    for line in open(args.chains):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            sys.exit(f"chain check: unparsed line {line!r}")
        chains[int(words[0])].append((int(words[1]), words[2].replace("\\", "")))

    expected = set()
    for group in args.group:
        first, last = (int(value) for value in group.split(":"))
        members = range(first, last + 1)
        expected.update(members)
        lengths = [len(chains.get(chain, [])) for chain in members]
        if min(lengths) == 0 or max(lengths) - min(lengths) > 1:
            failures.append(f"chains {first} to {last} unbalanced or empty: {lengths}")
    if set(chains) != expected:
        failures.append(f"chains {sorted(chains)} where {sorted(expected)} are expected")

    listed = []
    for index, chain in sorted(chains.items()):
        chain.sort()
        if [position for position, _ in chain] != list(range(len(chain))):
            failures.append(f"chain {index} has gaps in its positions")
        last = chain[-1][1]
        if "stage1" in last:
            failures.append(f"chain {index} ends on the synchronizer stage {last}")
        listed += [name for _, name in chain]
    if len(listed) != len(set(listed)):
        failures.append("a flop stands in two chains")

    if args.netlist:
        text = open(args.netlist).read()
        flops = {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", text, re.M)}
        if not flops:
            sys.exit(f"chain check: no scan flop found in {args.netlist}")
        missing = flops - set(listed)
        if missing:
            failures.append(f"{len(missing)} scan flops in no chain, e.g. {sorted(missing)[0]}")

    lengths = {index: len(chain) for index, chain in sorted(chains.items())}
    for failure in failures:
        print(f"chain check: {failure}")
    print(f"chains {lengths}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
