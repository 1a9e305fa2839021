#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            sys.exit(f"error: {path}:{number}: unparsed chain line {line!r}")
        chains[int(words[0])].append(int(words[1]))
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            sys.exit(f"error: {path}: chain {chain} has gaps or repeats in its positions")
    if not chains:
        sys.exit(f"error: {path} lists no chain")
    return {chain: len(positions) for chain, positions in chains.items()}


def write_lengths(args):
    lengths = read_chains(args.chains)
    if args.tile_chains:
        tile = read_chains(args.tile_chains)
        for index in range(args.tiles):
            for chain, length in tile.items():
                lengths[index * len(tile) + chain] = length
    count = max(lengths) + 1
    missing = [c for c in range(count) if c not in lengths]
    if missing:
        sys.exit(f"error: no chain report covers chains {missing}")
    Path(args.out).write_text("".join(f"{lengths[c]:x}\n" for c in range(count)))
    print(f"{count} chains, {min(lengths.values())} to {max(lengths.values())} flops, written to {args.out}")
    return 0


def verdict(args):
    for path in (args.lengths, args.log):
        if not Path(path).is_file():
            sys.exit(f"error: {path} is missing")
    expected = [int(line, 16) for line in Path(args.lengths).read_text().split()]
    log = Path(args.log).read_text()
    results = {int(c): (int(n), int(e)) for c, n, e in re.findall(r"^chain (\d+) length (\d+) errors (\d+)$", log, re.M)}
    shifted = re.search(r"^shifted (\d+) cycles$", log, re.M)
    problems = []
    if not shifted:
        problems.append("the bench did not finish")
    for chain, length in enumerate(expected):
        if chain not in results:
            problems.append(f"chain {chain} has no result")
        elif results[chain][0] != length:
            problems.append(f"chain {chain} checked at {results[chain][0]} flops, not {length}")
        elif results[chain][1]:
            problems.append(f"chain {chain} has {results[chain][1]} wrong bits")
    for problem in problems:
        print(f"FAIL {problem}")
    status = "FAIL" if problems else "PASS"
    passed = sum(1 for c, n in enumerate(expected) if results.get(c) == (n, 0))
    print(f"scan shift: {passed} of {len(expected)} chains "
          f"({min(expected)} to {max(expected)} flops) shift with the expected length and polarity: {status}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lengths = commands.add_parser("lengths", help="write the chain lengths for the bench")
    lengths.add_argument("--chains", required=True, help="chain report of the level")
    lengths.add_argument("--tile-chains", help="chain report of the tile, for a top run")
    lengths.add_argument("--tiles", type=int, default=8)
    lengths.add_argument("--out", required=True)
    check = commands.add_parser("verdict", help="judge the bench log")
    check.add_argument("--lengths", required=True)
    check.add_argument("--log", required=True)
    args = parser.parse_args()
    return write_lengths(args) if args.command == "lengths" else verdict(args)


if __name__ == "__main__":
    sys.exit(main())
