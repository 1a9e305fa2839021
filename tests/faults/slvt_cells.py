#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LOGIC = re.compile(r"^(\s*- \S+ )(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_)(R|L)\b", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--every", type=int, default=3, help="one cell in this many becomes SLVT")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % args.every:
            return match.group(0)
        return match.group(1) + match.group(2) + "SL"

    text = LOGIC.sub(swap, text)
    if count == 0:
        sys.exit(f"error: {args.layout} has no logic cell")
    Path(args.layout).write_text(text)
    print(f"{args.layout}: {count // args.every} of {count} logic cells changed to SLVT")


if __name__ == "__main__":
    main()
