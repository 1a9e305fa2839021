#!/usr/bin/env python3

import argparse
import re
import sys


def net_entries(lines):
    """Index of the first and last line of each net in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the edited layout, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--markers", required=True, help="DRC report of the routing session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]

    # The routing session reports markers at its region's edge too, between
    # held nets whose wiring it cut there. Only a marker on a routed net
    # counts.
    routed_set = set(names)
    markers = 0
    for block in open(args.markers).read().split("violation type:")[1:]:
        sources = re.search(r"srcs:([^\n]*)", block)
        if sources is None:
            sys.exit(f"{args.markers}: a marker without sources")
        nets = re.findall(r"net:(\S+)", sources.group(1))
        if routed_set & set(nets):
            print(f"marker on a routed net: {block.strip().splitlines()[0]} {nets}")
            markers += 1
    if markers:
        sys.exit(f"{markers} markers on routed nets")
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from a DEF")
        first, last = routed_entries[name]
        text = routed[first:last + 1]
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(text).split("+")[0])
        if len(pins) < 2:
            continue
        if not any("ROUTED" in line for line in text):
            sys.exit(f"net {name} was not routed")
        replacement[patched_entries[name][0]] = (patched_entries[name][1], text)

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, text = replacement[index]
            out.extend(text)
            index = last + 1
            continue
        out.append(patched[index])
        index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"spliced the wiring of {len(replacement)} nets, {len(names) - len(replacement)} left with under two pins")


if __name__ == "__main__":
    main()
