#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_MW = 1.46
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
UNITS_MW = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_leakage(paths):
    """State-independent leakage of every cell, in mW: the leakage groups that have no when condition."""
    leakage = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r"leakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text)
        if not unit or unit.group(1) not in UNITS_MW:
            sys.exit(f"error: {path} has no leakage unit that is read here")
        scale = UNITS_MW[unit.group(1)]
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            values = [float(re.search(r"\bvalue\s*:\s*([-0-9.eE+]+)", group).group(1))
                      for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                      if "when" not in group]
            if values:
                leakage.setdefault(start.group(1), scale * sum(values))
    return leakage


def read_def(path):
    if not Path(path).is_file():
        sys.exit(f"error: {path} is missing")
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not body:
        sys.exit(f"error: {path} has no DESIGN or COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", body.group(2), re.M)
    if len(components) != int(body.group(1)):
        sys.exit(f"error: {path} declares {body.group(1)} components and lists {len(components)}")
    return design.group(1), {name.replace("\\", ""): master for name, master in components}


def read_swapped(path):
    """First flavour of each swapped instance, from lines 'instance old_master new_master'."""
    if not Path(path).is_file():
        sys.exit(f"error: {path} is missing")
    flavours = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        old = KIT_CELL.match(words[1]) if len(words) == 3 else None
        new = KIT_CELL.match(words[2]) if len(words) == 3 else None
        if not old or not new or old.group(2) not in ("R", "L") or new.group(2) != "SL":
            sys.exit(f"error: {path}:{number}: unparsed swap line {line!r}")
        flavours.setdefault(words[0].replace("\\", ""), old.group(2))
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layouts", action="append", required=True, help="final DEF of a level, the top last")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty at SS, every flavour")
    parser.add_argument("--swapped", action="append", default=[], help="LEVEL:FILE, cells that the layout swapped")
    parser.add_argument("--limit-mw", type=float, default=LIMIT_MW)
    args = parser.parse_args()

    leakage = read_leakage(args.liberty)
    levels = {}
    for path in args.layouts:
        name, components = read_def(path)
        levels[name] = components
    lists = {}
    for item in args.swapped:
        level, _, path = item.partition(":")
        if level not in levels:
            sys.exit(f"error: swap list {path} names {level}, which is no level given")
        for instance, flavour in read_swapped(path).items():
            lists.setdefault(level, {}).setdefault(instance, flavour)

    # OWN CELLS OF EACH LEVEL
    # A cell that no list names (a row gate that its own hook set, for one)
    # is held against its RVT twin, the flow's first flavour, which gives the
    # larger figure.
    own = {}
    for name, components in levels.items():
        swapped = lists.get(name, {})
        bases = Counter()
        added = 0.0
        cells = 0
        for instance, master in components.items():
            if master in levels:
                continue
            kit = KIT_CELL.match(master)
            if not kit:
                sys.exit(f"error: {name} uses {master} for {instance}, neither a kit cell nor a level given")
            if PHYSICAL_ONLY.match(master):
                continue
            cells += 1
            if kit.group(2) != "SL":
                continue
            base = swapped.get(instance, "R")
            twin = kit.group(1) + base
            for cell in (master, twin):
                if cell not in leakage:
                    sys.exit(f"error: no state-independent leakage for {cell} in the Liberty given")
            bases[base if instance in swapped else "unlisted"] += 1
            added += leakage[master] - leakage[twin]
        undone = sum(1 for instance in swapped if not components.get(instance, "").endswith("_SL"))
        slvt = sum(bases.values())
        own[name] = (slvt, added)
        print(f"{name} own cells: SLVT {slvt:,} of {cells:,}, swapped from RVT {bases['R']:,}, from LVT {bases['L']:,}, "
              f"in no swap list {bases['unlisted']:,} (held against RVT); added leakage {added:.4f} mW at SS"
              + (f"; {undone:,} listed swaps no longer SLVT" if undone else ""))

    # WHOLE BLOCK
    def total(name, seen=()):
        if name in seen:
            sys.exit(f"error: {name} contains itself")
        slvt, added = own[name]
        for master, count in Counter(levels[name].values()).items():
            if master in levels:
                child_slvt, child_added = total(master, seen + (name,))
                slvt += count * child_slvt
                added += count * child_added
        return slvt, added

    top = list(levels)[-1]
    parts = [f"{count} x {master} ({total(master)[0]:,} cells, {total(master)[1]:.4f} mW each)"
             for master, count in Counter(levels[top].values()).items() if master in levels]
    parts.append(f"{top} own ({own[top][0]:,} cells, {own[top][1]:.4f} mW)")
    slvt, added = total(top)
    status = "PASS" if added <= args.limit_mw else "FAIL"
    print(f"SLVT added leakage {added:.4f} mW at SS from {slvt:,} cells: {' and '.join(parts)}, "
          f"limit {args.limit_mw:.2f} mW: {status}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
