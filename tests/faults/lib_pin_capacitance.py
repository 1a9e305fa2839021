#!/usr/bin/env python3
"""Deliberate test bug: set one output pin's capacitance to zero in a Liberty view.

A chip's timer adds an output pin's capacitance to the load on which it looks
up the pin's arcs, so the view then reads clock-to-output too early, as if
the block's own wire to the pin were not there. make handoff-arcs must fail.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    path = Path(args.lib)
    text = path.read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"{path}: no pin {args.pin}")
    end = text.find("timing()", start)
    head = text[start:end]
    if "direction : output;" not in head:
        raise SystemExit(f"{path}: pin {args.pin} is no output")
    new, count = re.subn(r"(\b(?:rise_|fall_)?capacitance\s*:\s*)[0-9.eE+-]+", r"\g<1>0", head)
    new, ranges = re.subn(r"(capacitance_range\s*)\([^)]*\)", r"\1(0, 0)", new)
    if count != 3:
        raise SystemExit(f"{path}: found {count} capacitance values on {args.pin}, expected 3")
    path.write_text(text[:start] + new + text[end:])
    print(f"{path}: capacitance of {args.pin} set to 0 ({count} values, {ranges} ranges)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
