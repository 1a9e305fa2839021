#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bumps

WINDOW = 10.0          # nominal window of the sign-off DRC sample, um
HALO = 1.5             # largest overhang of a clipped window's vias, um
TILES = 8
BOUNDARY = (235, 0)    # die boundary in the GDS
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]   # V1 to V4, cut at the window edge


def grid(width, height):
    columns = math.ceil(width / WINDOW)
    rows = math.ceil(height / WINDOW)
    return columns, rows, width / columns, height / rows


def window_of(gds):
    """(die width, die height, via box) of one clipped window."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        raise SystemExit(f"{gds}: no die boundary on {BOUNDARY}")
    die = db.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu)
    vias = db.Region()
    for layer in VIA_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            vias += db.Region(top.shapes(index))
    if vias.is_empty():
        raise SystemExit(f"{gds}: no via from V1 to V4, so the window can't be placed")
    return die.width(), die.height(), vias.bbox().to_dtype(layout.dbu)


def locate(gds, columns, pitch_x, pitch_y, rows, box):
    """Index of the window (row-major from the south-west corner) that a via box belongs to."""
    column = min(columns - 1, int(box.center().x // pitch_x))
    row = min(rows - 1, int(box.center().y // pitch_y))
    west, south = column * pitch_x, row * pitch_y
    inside = (box.left >= west - HALO and box.right <= west + pitch_x + HALO
              and box.bottom >= south - HALO and box.top <= south + pitch_y + HALO)
    if not inside:
        raise SystemExit(f"{gds}: vias at {box} fit no window of {pitch_x:.3f} x {pitch_y:.3f} um")
    return row * columns + column


def read_draw(folder):
    report_file = folder / "report.json"
    if not report_file.exists():
        raise SystemExit(f"{folder}: no report.json, so the draw did not finish")
    report = json.loads(report_file.read_text())
    drc = report["checks"].get("drc")
    if drc is None:
        raise SystemExit(f"{folder}: report.json has no drc check")
    windows = sorted((folder / "drc").glob("window*.gds"),
                     key=lambda path: int(re.search(r"\d+", path.name).group()))
    if not windows:
        raise SystemExit(f"{folder}: no window GDS in drc/")
    return drc, windows


def read_floorplan(path, tile_lef):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export (\w+) = (.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(tile_lef).read_text())
    if size is None:
        raise SystemExit(f"{tile_lef}: no SIZE")
    return {
        "control": [float(value) for value in values["CONTROL_REGION"]],
        "tile_y": float(values["TILE_ORIGIN"][1]),
        "tile_pitch": float(values["TILE_PITCH"][0]),
        "tile_height": float(size.group(2)),
        "bump_pitch": float(values["BUMP_PITCH"][0]),
    }


def overlaps(box, x0, y0, x1, y1):
    return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0


def classes(floorplan, width, height, columns, rows, pitch_x, pitch_y):
    """Windows by part of the floorplan: control region, channels and bump pads."""
    boxes = {row * columns + column: (column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
             for row in range(rows) for column in range(columns)}
    found = {"control region": set(), "channel": set(), "bump pad": set()}
    channels = []
    for tile in range(TILES - 1):
        bottom = floorplan["tile_y"] + tile * floorplan["tile_pitch"] + floorplan["tile_height"]
        channels.append((0.0, bottom, width, floorplan["tile_y"] + (tile + 1) * floorplan["tile_pitch"]))
    half = bumps.PAD / 2
    pads = [(x - half, y - half, x + half, y + half)
            for net, x, y in bumps.bump_array(width, height, floorplan["bump_pitch"])]
    for index, box in boxes.items():
        if overlaps(box, *floorplan["control"]):
            found["control region"].add(index)
        if any(overlaps(box, *channel) for channel in channels):
            found["channel"].add(index)
        if any(overlaps(box, *pad) for pad in pads):
            found["bump pad"].add(index)
    return found


def main():
    parser = argparse.ArgumentParser(description="List the windows that each sign-off DRC draw covered.")
    parser.add_argument("folders", nargs="+", type=Path, help="output folders of sign-off runs with drc")
    parser.add_argument("--floorplan", help="the top's floorplan.mk, to count windows by part of the floorplan")
    parser.add_argument("--tile-lef", help="the tile's LEF view, with --floorplan")
    parser.add_argument("--map", action="store_true", help="print a map of draws per window")
    args = parser.parse_args()

    die = None
    covered = {}
    failed = False

    # DRAWS
    print(f"{'folder':<24} {'seed':>6} {'windows':>7} {'new':>4} {'status':<6} {'violations':>10} "
          f"{'stock':>7} {'drc s':>7}")
    for folder in args.folders:
        drc, windows = read_draw(folder)
        seed = re.search(r"_s(\d+)$", folder.name)
        indices = set()
        for gds in windows:
            width, height, box = window_of(gds)
            if die is None:
                die = (width, height)
                columns, rows, pitch_x, pitch_y = grid(width, height)
            elif (width, height) != die:
                raise SystemExit(f"{gds}: die {width} x {height} um differs from {die}")
            indices.add(locate(gds, columns, pitch_x, pitch_y, rows, box))
        if len(indices) != len(windows):
            raise SystemExit(f"{folder}: {len(windows)} window files map to {len(indices)} windows")
        new = indices - set(covered)
        for index in indices:
            covered.setdefault(index, []).append(folder.name)
        figures = drc.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value", "?")
        stock = figures.get("drc_stock_markers", {}).get("value", "?")
        failed |= drc["status"] != "pass"
        print(f"{folder.name:<24} {seed.group(1) if seed else '-':>6} {len(indices):>7} {len(new):>4} "
              f"{drc['status']:<6} {violations:>10} {stock:>7} {drc.get('seconds', '?'):>7}")
        print(f"  windows: {' '.join(str(index) for index in sorted(indices))}")
        for note in drc.get("notes", []):
            print(f"  note: {note}")
        for item in drc.get("items", []):
            if item["status"] != "pass":
                print(f"  {item['status']}: {item['name']}: {item.get('text', '')}")

    # UNION
    total = columns * rows
    missing = sorted(set(range(total)) - set(covered))
    print(f"\ndie {die[0]:.3f} x {die[1]:.3f} um, {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um, "
          f"index = row * {columns} + column from the south-west corner")
    print(f"covered {len(covered)} of {total} windows")
    if len(missing) <= 60:
        print(f"never drawn: {' '.join(str(index) for index in missing) if missing else 'none'}")
    else:
        print(f"never drawn: {len(missing)} windows")

    if args.floorplan:
        floorplan = read_floorplan(args.floorplan, args.tile_lef)
        for name, indices in classes(floorplan, *die, columns, rows, pitch_x, pitch_y).items():
            per_draw = [len(indices & {index for index, folders in covered.items() if folder.name in folders})
                        for folder in args.folders]
            print(f"{name}: {len(indices & set(covered))} of {len(indices)} windows drawn "
                  f"(per draw: {' '.join(str(count) for count in per_draw)})")

    if args.map:
        print("\ndraws per window, north at the top ('.' never drawn)")
        for row in reversed(range(rows)):
            cells = []
            for column in range(columns):
                count = len(covered.get(row * columns + column, []))
                cells.append("." if count == 0 else str(count) if count < 10 else "+")
            print(f"{row:>3} " + " ".join(cells))

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
