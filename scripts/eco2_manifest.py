#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from handoff_manifest import md5

SPARE = re.compile(r"^(spare_g\d+_\w+)\s+(\S+)\s", re.M)


def main():
    parser = argparse.ArgumentParser(description="Add the spare-cell lists and the spares that a change uses to a manifest.")
    parser.add_argument("--manifest", required=True, type=Path)
    parser.add_argument("--spares", action="append", required=True, help="LEVEL:FILE of a gathered spare list")
    parser.add_argument("--commit", action="append", required=True, help="LEVEL:COMMIT of the list's layout")
    parser.add_argument("--used", nargs="+", required=True, help="spare instances of the top that the change wires")
    parser.add_argument("--run", default="make spare-lists")
    args = parser.parse_args()

    text = args.manifest.read_text()
    if "\nSpare cells\n" in text:
        sys.exit(f"{args.manifest}: spare cells are listed already")
    commits = dict(item.split(":", 1) for item in args.commit)
    rows = []
    listed = {}
    for item in args.spares:
        level, name = item.split(":", 1)
        path = args.manifest.parent / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"{path}: missing or empty")
        if level not in commits:
            sys.exit(f"{level}: no commit given")
        found = dict(SPARE.findall(path.read_text()))
        if not found:
            sys.exit(f"{path}: no spare cell listed")
        listed[level] = found
        rows.append((name, str(path.stat().st_size), md5(path), level, str(len(found)),
                     commits[level].removesuffix("+changes"), args.run))

    # The wired spares must be cells of the top's list.
    top = listed.get("prf_top", {})
    unknown = [name for name in args.used if name not in top]
    if unknown:
        sys.exit(f"spares of the change that the top's list lacks: {' '.join(unknown)}")

    header = ("file", "bytes", "md5", "level", "cells", "commit", "run")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["", "Spare cells", "",
             "The lists are the base's (place, cell, clock domain and scan place of every spare).",
             f"The change wires {len(args.used)} spares of prf_top, which stay in its list:",
             *(f"  {' '.join(args.used[start:start + 6])}" for start in range(0, len(args.used), 6)),
             ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    args.manifest.write_text(text + "\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} spare lists, {len(args.used)} spares wired by the change")


if __name__ == "__main__":
    sys.exit(main())
