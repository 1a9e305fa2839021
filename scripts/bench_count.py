#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

COUNT_LINE = re.compile(r"^(\s*localparam\s+int\s+NUM_PREGS\s*=\s*)(\d+)(;\s*)$")


def fail(message):
    print(f"FAIL bench count: {message}")
    sys.exit(1)


def count_line(lines, name):
    found = [index for index, line in enumerate(lines) if COUNT_LINE.match(line)]
    if len(found) != 1:
        fail(f"{name}: the register-count line is found {len(found)} times, not once")
    return found[0]


def with_count(line, count):
    match = COUNT_LINE.match(line)
    return f"{match.group(1)}{count}{match.group(3)}"


def main():
    parser = argparse.ArgumentParser(description="Copy a bench with its register count set, or check such a copy.")
    parser.add_argument("--base", required=True, help="folder of the bench as the locked files and patch make it")
    parser.add_argument("--count", required=True, type=int)
    parser.add_argument("--out", help="folder to write the copy to")
    parser.add_argument("--check", help="folder of a copy to hold against the base")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        fail("give exactly one of --out and --check")

    sources = sorted(Path(args.base).glob("*.sv"))
    if not sources:
        fail(f"no bench file in {args.base}")

    for source in sources:
        lines = source.read_text().split("\n")
        index = count_line(lines, source.name)
        expected = list(lines)
        expected[index] = with_count(lines[index], args.count)

        if args.out:
            Path(args.out).mkdir(parents=True, exist_ok=True)
            (Path(args.out) / source.name).write_text("\n".join(expected))
            print(f"{source.name}: line {index + 1} set to {args.count}")
            continue

        copy = Path(args.check) / source.name
        if not copy.is_file():
            fail(f"{copy} is missing")
        seen = copy.read_text().split("\n")
        if len(seen) != len(lines):
            fail(f"{copy}: {len(seen)} lines, the base has {len(lines)}")
        changed = [number + 1 for number, (old, new) in enumerate(zip(lines, seen)) if old != new]
        if changed != [index + 1]:
            fail(f"{copy}: lines {changed} differ from the base, only line {index + 1} may")
        if seen != expected:
            fail(f"{copy}: line {index + 1} does not set the count to {args.count}")
        print(f"{copy.name}: only line {index + 1} differs, count {args.count}")

    if args.check:
        extra = sorted({p.name for p in Path(args.check).glob("*.sv")} - {p.name for p in sources})
        if extra:
            fail(f"{args.check} holds files the base has not: {extra}")
        print(f"PASS bench count {args.count} in {len(sources)} files")


if __name__ == "__main__":
    main()
