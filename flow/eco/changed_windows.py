#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from picture_drc_windows import grid, locate, read_draw, window_of

# The change may touch only cells and signal wiring. Any other difference
# stops the script, because its shapes would not be counted.
UNCHANGED = ["UNITS", "DIEAREA", "VIAS", "PINS", "BLOCKAGES", "SPECIALNETS"]
ROTATED = {"E", "W", "FE", "FW"}
Layout = namedtuple("Layout", "units die cells nets same")


# LEF
def read_lefs(paths):
    sizes, vias, widths = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.M | re.S):
            rects = [[float(value) for value in rect] for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
            if rects:
                vias[name] = [min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects)]
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if "TYPE ROUTING" in body and width:
                widths[name] = float(width.group(1))
    return sizes, vias, widths


# DEF
def section(path, text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if found is None:
        raise SystemExit(f"{path}: no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


def header(path, text, name):
    found = re.search(rf"^{name} .*?;$", text, re.M)
    if found is None:
        raise SystemExit(f"{path}: no {name}")
    return found.group(0)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"MICRONS (\d+)", header(path, text, "UNITS")).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", header(path, text, "DIEAREA"))]
    cells = {}
    for statement in section(path, text, "COMPONENTS"):
        name, master = statement.split()[1:3]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        cells[name] = (master, int(place.group(1)), int(place.group(2)), place.group(3)) if place else (master,)
    nets = {}
    for statement in section(path, text, "NETS"):
        name = statement.split()[1]
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", statement, maxsplit=1)
        nets[name] = [element.split() for element in re.split(r"\bNEW\b", wiring[1])] if len(wiring) == 2 else []
    same = {name: header(path, text, name) if name in ("UNITS", "DIEAREA") else section(path, text, name) for name in UNCHANGED}
    return Layout(units, die, cells, nets, same)


def wire_boxes(element, vias, widths, units):
    """Boxes in DBU of one routing element, and the element with every '*' written out."""
    layer, tokens = element[0], element[1:]
    if layer not in widths:
        raise SystemExit(f"routing on unknown layer {layer}")
    half = widths[layer] * units / 2
    boxes, points, exact = [], [], [layer]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            previous = points[-1] if points else (None, None)
            x, y = (previous[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            extension = int(values[2]) if len(values) > 2 else half
            if points:
                (x0, y0, _) = points[-1]
                boxes.append([min(x0, x) - extension, min(y0, y) - extension, max(x0, x) + extension, max(y0, y) + extension])
            points.append((x, y, extension))
            exact.append((x, y))
            index = close + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            x, y, _ = points[-1]
            boxes.append([x + dx0, y + dy0, x + dx1, y + dy1])
            exact.append(("RECT", dx0, dy0, dx1, dy1))
            index += 7
        elif token == "TAPER":
            exact.append(token)
            index += 1
        elif token in vias:
            x, y, _ = points[-1]
            boxes.append([x + vias[token][0] * units, y + vias[token][1] * units, x + vias[token][2] * units, y + vias[token][3] * units])
            exact.append(token)
            index += 1
        else:
            raise SystemExit(f"unknown routing token {token} in {' '.join(element)}")
    return boxes, tuple(exact)


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows that hold a cell or a wire changed by an ECO.")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--grid", help="expected windows as COLUMNSxROWS, such as 13x43")
    parser.add_argument("--out", type=Path, required=True, help="file for the changed windows")
    parser.add_argument("--drawn", nargs="*", type=Path, default=[], help="sign-off output folders with a finished drc draw")
    parser.add_argument("--gds", help="GDS of the ECO layout, which every draw must have read")
    args = parser.parse_args()

    sizes, vias, widths = read_lefs(args.lef)
    frozen, eco = read_def(args.frozen), read_def(args.eco)
    units, die = frozen.units, frozen.die
    for name in UNCHANGED:
        if frozen.same[name] != eco.same[name]:
            raise SystemExit(f"{name} differs between {args.frozen} and {args.eco}; only COMPONENTS and NETS may change")
    for statement in frozen.same["VIAS"]:
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
        if "+ RECT" in statement:
            xs, ys = [int(x) / units for x, _ in corners], [int(y) / units for _, y in corners]
            vias[statement.split()[1]] = [min(xs), min(ys), max(xs), max(ys)]

    # GRID
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows, pitch_x, pitch_y = grid(width, height)
    if args.grid and args.grid != f"{columns}x{rows}":
        raise SystemExit(f"die {width} x {height} um gives {columns}x{rows} windows, not {args.grid}")

    def windows(box):
        west, south, east, north = (value / units for value in box)
        first_column, last_column = max(0, math.floor(west / pitch_x)), min(columns - 1, math.floor(east / pitch_x))
        first_row, last_row = max(0, math.floor(south / pitch_y)), min(rows - 1, math.floor(north / pitch_y))
        return {row * columns + column for row in range(first_row, last_row + 1) for column in range(first_column, last_column + 1)}

    # CELLS
    changed = {}
    kinds = Counter()
    for name in sorted(set(frozen.cells) | set(eco.cells)):
        before, after = frozen.cells.get(name), eco.cells.get(name)
        if before == after:
            continue
        kinds["added" if before is None else "removed" if after is None else "moved" if before[0] == after[0] else "other master"] += 1
        for place in (before, after):
            if place is None:
                continue
            if len(place) == 1:
                raise SystemExit(f"cell {name} is not placed")
            if place[0] not in sizes:
                raise SystemExit(f"cell {name}: master {place[0]} is in no LEF")
            size_x, size_y = sizes[place[0]][::-1] if place[3] in ROTATED else sizes[place[0]]
            box = [place[1], place[2], place[1] + size_x * units, place[2] + size_y * units]
            for index in windows(box):
                changed.setdefault(index, [set(), set()])[0].add(name)

    # WIRING
    nets = 0
    for name in sorted(set(frozen.nets) | set(eco.nets)):
        shapes = [[wire_boxes(element, vias, widths, units) for element in layout.nets.get(name, [])] for layout in (frozen, eco)]
        if Counter(exact for _, exact in shapes[0]) == Counter(exact for _, exact in shapes[1]):
            continue
        nets += 1
        for box in (box for side in shapes for boxes, _ in side for box in boxes):
            for index in windows(box):
                changed.setdefault(index, [set(), set()])[1].add(name)

    # REPORT
    print(f"die {width:.3f} x {height:.3f} um, {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"changed cells: {sum(kinds.values())} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print(f"changed nets: {nets}")
    print(f"{'window':>6} {'row':>4} {'column':>6} {'cells':>6} {'nets':>5}")
    for index in sorted(changed):
        print(f"{index:>6} {index // columns:>4} {index % columns:>6} {len(changed[index][0]):>6} {len(changed[index][1]):>5}")
    print(f"changed windows: {len(changed)}: {' '.join(map(str, sorted(changed)))}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(" ".join(map(str, sorted(changed))) + "\n")
    if not args.drawn:
        return 0

    # COVERAGE
    # A draw counts only if it read the ECO's layout as it is now, because a
    # draw folder of the frozen top holds windows on the same grid.
    if args.gds is None:
        raise SystemExit("--drawn needs --gds")
    layout = {os.path.relpath(path): hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (args.eco, args.gds)}
    drawn = {}
    failed = False
    for folder in args.drawn:
        drc, files = read_draw(folder)
        inputs = json.loads((folder / "report.json").read_text()).get("inputs", {})
        stale = [path for path, digest in layout.items() if inputs.get(path) != digest]
        if stale:
            raise SystemExit(f"{folder}: the draw did not read the current {' and '.join(stale)}")
        indices = set()
        for gds in files:
            gds_width, gds_height, box = window_of(gds)
            if abs(gds_width - width) > 1e-3 or abs(gds_height - height) > 1e-3:
                raise SystemExit(f"{gds}: die {gds_width} x {gds_height} um differs from the DEF's {width} x {height} um")
            indices.add(locate(gds, columns, pitch_x, pitch_y, rows, box))
        held = sorted(indices & set(changed))
        failed |= drc["status"] != "pass"
        print(f"{folder}: drc {drc['status']}, {len(held)} changed windows: {' '.join(map(str, held))}")
        for index in held:
            drawn.setdefault(index, []).append(folder.name)
    missing = sorted(set(changed) - set(drawn))
    print(f"drawn {len(drawn)} of {len(changed)} changed windows")
    print(f"never drawn: {' '.join(map(str, missing)) if missing else 'none'}")
    return 1 if missing or failed else 0


if __name__ == "__main__":
    sys.exit(main())
