#!/usr/bin/env python3
"""Deliberate test bug: take one timing group of a pin out of a Liberty view.

The view then has no arc where flat timing has a path, which make
handoff-arcs-span must report as a fault in every mode that times it.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing", type=int, required=True, help="the pin's timing group, counted from 1")
    args = parser.parse_args()

    path = Path(args.lib)
    text = path.read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"{path}: no pin {args.pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    groups = [match.start() + start for match in re.finditer(r"\n      timing\(\) \{", text[start:end])]
    if not 1 <= args.timing <= len(groups):
        raise SystemExit(f"{path}: pin {args.pin} has {len(groups)} timing groups, not {args.timing}")
    group_start = groups[args.timing - 1]
    group_end = text.find("\n      }", group_start + 1)
    if group_end < 0 or group_end > end:
        raise SystemExit(f"{path}: timing group {args.timing} of {args.pin} does not close")
    group_end += len("\n      }")
    kind = re.search(r"timing_type\s*:\s*(\w+)", text[group_start:group_end])
    path.write_text(text[:group_start] + text[group_end:])
    print(f"{path}: timing group {args.timing} of {args.pin} ({kind.group(1) if kind else 'combinational'}) taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
