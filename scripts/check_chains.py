#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, text):
    aliases = {}
    instances = {}
    for statement in re.sub(r"//[^\n]*", "", text).split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            left, right = statement.split("=", 1)
            aliases[net_name(left.split(None, 1)[1])] = net_name(right)
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            sys.exit(f"chain check: {path}: unparsed statement {statement.strip()[:60]!r}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[net_name(match.group(2))] = (match.group(1), {pin: net_name(net) for pin, net in pins.items()})
    return aliases, instances


def check_stitching(path, text, chains):
    """Each flop must shift in from the QN of the one before it, through buffers only."""
    aliases, instances = read_netlist(path, text)
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (instance, pin)

    def source(net):
        while True:
            net = aliases.get(net, net)
            if net not in drivers:
                return net
            instance, pin = drivers[net]
            master, pins = instances[instance]
            if not BUFFER.match(master):
                return f"{instance}/{pin}"
            net = pins["A"]

    failures = []
    for index, chain in sorted(chains.items()):
        expected = f"scan_in[{index}]"
        for position, flop in chain:
            if flop not in instances or "SI" not in instances[flop][1]:
                failures.append(f"chain {index}: {flop} has no SI pin in {path}")
                break
            found = source(instances[flop][1]["SI"])
            if found != expected:
                failures.append(f"chain {index} breaks at position {position}: {flop} shifts in from {found}, not {expected}")
            expected = f"{flop}/QN"
        found = source(f"scan_out[{index}]")
        if found != expected:
            failures.append(f"chain {index} ends on {found} at scan_out[{index}], not on {expected}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report: chain, position, instance a line")
    parser.add_argument("--group", action="append", required=True,
                        help="FIRST:LAST, chains that must be balanced together (one clock domain)")
    parser.add_argument("--netlist", help="netlist whose scan flops must all stand in a chain, stitched in its order")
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
        failures += check_stitching(args.netlist, text, chains)

    lengths = {index: len(chain) for index, chain in sorted(chains.items())}
    for failure in failures:
        print(f"chain check: {failure}")
    print(f"chains {lengths}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
