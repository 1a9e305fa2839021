#!/usr/bin/env python3
"""Write a harness around a block's Liberty view: a module with the block's
ports that holds one instance of the block, so that a timer reads the view
as a chip would."""

import argparse
import re
import sys
from pathlib import Path


def ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if start is None:
        raise SystemExit(f"{netlist}: no module {module}")
    body = text[start.end():]
    end = re.search(r"^endmodule", body, re.M)
    header = body[:end.start()] if end else body
    found = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M):
        found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not found:
        raise SystemExit(f"{netlist}: no port declarations in module {module}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its port declarations")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    declared = ports(args.netlist, args.module)
    names = [name for _, _, name in declared]
    lines = [f"// Harness of {args.module}'s timing view, written by scripts/handoff_harness.py from the netlist's ports.",
             f"module {args.module}_harness ({', '.join(names)});"]
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.module} u_block (\n    {connections}\n  );", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(declared)} ports of {args.module}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
