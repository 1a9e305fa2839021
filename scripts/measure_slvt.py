#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.28
SLVT = re.compile(r"_ASAP7_\w+_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_\w+_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def read_def(path, text):
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not body:
        sys.exit(f"error: {path} has no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", body.group(2), re.M)
    if len(masters) != int(body.group(1)):
        sys.exit(f"error: {path} declares {body.group(1)} components and lists {len(masters)}")
    return design.group(1), Counter(masters)


def read_verilog(path, text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^module (\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"error: {path} holds {len(modules)} modules, not one")
    masters = Counter()
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        if "(" not in statement:
            sys.exit(f"error: {path}: unparsed statement {statement.strip()[:60]!r}")
        masters[words[0]] += 1
    return modules[0], masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF (.def) or netlist (.v) of every level, the top last")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    levels = {}
    for path in args.layouts:
        if not Path(path).is_file():
            sys.exit(f"error: {path} is missing")
        text = Path(path).read_text()
        name, masters = (read_def if path.endswith(".def") else read_verilog)(path, text)
        levels[name] = masters

    # OWN CELLS OF EACH LEVEL
    own = {}
    for name, masters in levels.items():
        unknown = [m for m in masters if m not in levels and not STANDARD_CELL.search(m)]
        if unknown:
            sys.exit(f"error: {name} uses {unknown[:5]}, neither a kit cell nor a level given")
        cells = {m: n for m, n in masters.items() if STANDARD_CELL.search(m) and not PHYSICAL_ONLY.match(m)}
        own[name] = (sum(n for m, n in cells.items() if SLVT.search(m)), sum(cells.values()))

    # WHOLE BLOCK
    def total(name, seen=()):
        if name in seen:
            sys.exit(f"error: {name} contains itself")
        slvt, cells = own[name]
        for child, count in levels[name].items():
            if child in levels:
                child_slvt, child_cells = total(child, seen + (name,))
                slvt += count * child_slvt
                cells += count * child_cells
        return slvt, cells

    misses = 0
    for name, (slvt, cells) in own.items():
        share = slvt / cells if cells else 1.0
        misses += share > args.limit
        print(f"{name} own cells: SLVT {slvt:,} of {cells:,} ({100 * share:.1f}%)")
    top = args.layouts and list(levels)[-1]
    slvt, cells = total(top)
    share = slvt / cells if cells else 1.0
    misses += share > args.limit
    status = "FAIL" if misses else "PASS"
    print(f"SLVT {100 * share:.1f}% of {cells:,} cells in {top} with every instance of its levels, "
          f"limit {100 * args.limit:.0f}% at every level: {status}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
