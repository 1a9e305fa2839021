#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LAYOUT_RUN = "make final views LEVEL={level}"
HANDOFF_RUN = "make handoff-views"
PLACE_RUN = "make place LEVEL={level}"


def describe(name, level, layout_run=LAYOUT_RUN, handoff_run=HANDOFF_RUN, place_run=PLACE_RUN):
    """View, corner or mode, and the run that made a gathered file."""
    base = Path(name).stem[len(level):].lstrip("_")
    if name.endswith(".gds"):
        return "GDS", "", layout_run
    if name.endswith(".def"):
        return "DEF", "", layout_run
    if name.endswith(".v"):
        return "netlist", "", layout_run
    if name.endswith(".lef"):
        return "LEF", "", layout_run
    if name.endswith(".lib"):
        return "Liberty", CORNERS[base], layout_run
    if name.endswith(".spef"):
        return "SPEF", CORNERS[base], handoff_run
    if name.endswith(".sdc"):
        return "SDC", base, handoff_run
    if name.endswith("_bumps.txt"):
        return "bumps", "", handoff_run
    if name.endswith("_scan_chains.txt"):
        return "scan chains", "", place_run
    raise SystemExit(f"{name}: no view of that kind is handed off")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the gathered hand-off views.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL:COMMIT of the layout's inputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout-run", action="append", default=[], help="LEVEL:COMMAND that made a level's layout and views")
    parser.add_argument("--place-run", action="append", default=[], help="LEVEL:COMMAND that made a level's scan chains")
    parser.add_argument("--handoff-run", default=HANDOFF_RUN, help="command that gathers the views")
    parser.add_argument("--title", default="Hand-off views of prf_tile and prf_top")
    args = parser.parse_args()

    folder = Path(args.folder)
    levels = dict(item.split(":", 1) for item in args.level)
    layout_runs = dict(item.split(":", 1) for item in args.layout_run)
    place_runs = dict(item.split(":", 1) for item in args.place_run)
    for level, commit in levels.items():
        if not re.fullmatch(r"[0-9a-f]{7,40}(\+changes)?", commit):
            raise SystemExit(f"{level}: no commit read ('{commit}')")

    rows = []
    for level in levels:
        files = sorted(path for path in folder.glob(f"{level}*") if path.suffix not in (".log", ".commit", ".new"))
        if not files:
            raise SystemExit(f"{level}: no view gathered in {folder}")
        for path in files:
            if path.stat().st_size == 0:
                raise SystemExit(f"{path}: empty")
            view, corner, run = describe(path.name, level, layout_runs.get(level, LAYOUT_RUN), args.handoff_run,
                                         place_runs.get(level, PLACE_RUN))
            rows.append((path.name, path.stat().st_size, md5(path), level, view, corner,
                         levels[level].removesuffix("+changes"), run.format(level=level)))

    spef = {}
    for name, size, digest, level, view, *rest in rows:
        if view == "SPEF":
            spef.setdefault(level, set()).add(digest)

    lines = [args.title, ""]
    for level, commit in levels.items():
        layout = next(row for row in rows if row[3] == level and row[4] == "DEF")
        state = "with uncommitted changes to its inputs" if commit.endswith("+changes") else "with its inputs as committed"
        lines.append(f"{level}: layout of commit {commit.removesuffix('+changes')} {state}, DEF MD5 {layout[2]}")
    lines += [
        "",
        "Notes:",
        "- The platform's extraction rules hold one model only, so the SPEF of SS, TT and FF",
        "  are three extractions with that model and the corner's cells, not corner values.",
        *(f"  The three SPEF files of {level} are {'equal' if len(digests) == 1 else 'not equal'}."
          for level, digests in spef.items()),
        "- The first line of the netlists, LEF, Liberty and SDC files, which names the",
        "  program that wrote them, is dropped. The files are otherwise as written.",
        "- The SDC of each mode is the project's constraints as read on the final layout",
        "  at SS, with every port delay written against its reference register clock pin.",
        "- The top's GDS contains the tiles' GDS.",
        "",
    ]
    header = ("file", "bytes", "md5", "level", "view", "corner/mode", "commit", "run")
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
    widths = [max(width, len(title)) for width, title in zip(widths, header)]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files of {len(levels)} levels")


if __name__ == "__main__":
    sys.exit(main())
