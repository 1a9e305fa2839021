#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import bumps  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TILE = "prf_tile"
TILES = 8

# Tile origins sit on the common grid of the M4 and M5 pin tracks (pitch
# 0.048 um, offset 0.012 um in both the tile and the top), so every tile pin
# lands on a track of the top.
PIN_GRID = 0.048

SCAN_TWIN = {f"DFFHQNx{n}": f"SDFHx{n}" for n in (1, 2, 3)}


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_instances(path):
    text = Path(path).read_text()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M)
    return [(m, n.lstrip("\\")) for m, n in instances if m not in ("module", "input", "output", "wire")]


def scan_master(master):
    for plain, scan in SCAN_TWIN.items():
        if master.startswith(plain + "_"):
            return master.replace(plain, scan, 1)
    return master


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.45, help="of the control region")
    parser.add_argument("--margin", type=float, default=1.08, help="core to die on each side, um")
    parser.add_argument("--channel", type=float, default=5.0, help="between tiles, um")
    parser.add_argument("--strip", type=float, default=6.0, help="port-buffer strip on each side, um")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="port buffer cell")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.json")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    instances = read_instances(args.netlist)
    if TILE not in sizes:
        sys.exit(f"error: no LEF gives the size of {TILE}")
    tiles = [n for m, n in instances if m == TILE]
    if len(tiles) != TILES:
        sys.exit(f"error: {len(tiles)} instances of {TILE} in {args.netlist}, expected {TILES}")

    # OWN CELL AREA AFTER THE SCAN SWAP
    cell_area = 0.0
    flops = 0
    missing = set()
    for master, _ in instances:
        if master == TILE:
            continue
        master = scan_master(master)
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
        flops += master.startswith("SDFH")
    if missing:
        sys.exit(f"error: no LEF size for {sorted(missing)}")

    # TILE COLUMN
    tile_width, tile_height = sizes[TILE]
    core_x0 = snap_up(args.margin, SITE_WIDTH)
    core_y0 = snap_up(args.margin, ROW_HEIGHT)
    tile_x = snap_up(core_x0 + args.strip, PIN_GRID)
    tile_y0 = snap_up(core_y0, PIN_GRID)
    tile_pitch = snap_up(tile_height + args.channel, PIN_GRID)
    channel = tile_pitch - tile_height
    column_top = tile_y0 + (TILES - 1) * tile_pitch + tile_height
    strip_west = tile_x - core_x0
    core_width = snap_up(2 * strip_west + tile_width, SITE_WIDTH)

    # CONTROL REGION
    # It takes every cell of the top except the port buffers, which sit in
    # the strips, at the region's own utilization.
    control_y0 = column_top + channel
    control_height = snap_up(cell_area / (args.utilization * core_width), ROW_HEIGHT)
    core_height = snap_up(control_y0 + control_height - core_y0, ROW_HEIGHT)
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height
    die_width = core_x1 + core_x0
    die_height = core_y1 + core_y0

    # PORT BUFFERS
    # One buffer a data bit, so each strip holds 128 of them beside a tile.
    buffer_width, buffer_height = sizes[args.buffer]
    rows_per_tile = math.floor(tile_height / ROW_HEIGHT)
    per_row = math.ceil(128 / rows_per_tile)
    if per_row * buffer_width > strip_west - 2 * SITE_WIDTH:
        sys.exit(f"error: a strip of {strip_west:.3f} um holds no {per_row} buffers a row")

    # BUMPS
    bump_columns = bumps.bump_sites(die_width, args.bump_pitch)
    bump_rows = bumps.bump_sites(die_height, args.bump_pitch)

    # OUTPUTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n"
        f"export TILE_ORIGIN = {tile_x:.3f} {tile_y0:.3f}\n"
        f"export TILE_PITCH = {tile_pitch:.3f}\n"
        f"export CONTROL_REGION = {core_x0:.3f} {control_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n"
        f"export BUMP_PITCH = {args.bump_pitch:.3f}\n"
        f"export BUMP_FIRST_COLUMN = {bump_columns[0]:.3f}\n"
        f"export MESH_WIDTH = {bumps.STRAP_WIDTH:.3f}\n"
        f"export MESH_PITCH = {bumps.mesh_pitch(args.bump_pitch):.4f}\n"
        f"export MESH_FIRST_VDD = {bumps.first_strap(bump_columns[0], args.bump_pitch):.4f}\n")

    figures = {
        "own_cell_area_um2": round(cell_area, 3),
        "own_cells": len(instances) - len(tiles),
        "scan_flops": flops,
        "port_buffer_area_um2": round(2048 * buffer_width * buffer_height, 3),
        "control_utilization": args.utilization,
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x1, 3), round(core_y1, 3)],
        "tile": [round(tile_width, 3), round(tile_height, 3)],
        "tile_origin": [round(tile_x, 3), round(tile_y0, 3)],
        "tile_pitch_um": round(tile_pitch, 3),
        "channel_um": round(channel, 3),
        "strip_um": [round(strip_west, 3), round(core_x1 - tile_x - tile_width, 3)],
        "control_region": [round(core_x0, 3), round(control_y0, 3), round(core_x1, 3), round(core_y1, 3)],
        "control_height_um": round(core_y1 - control_y0, 3),
        "bump_columns": [round(x, 3) for x in bump_columns],
        "bump_rows": [round(y, 3) for y in bump_rows],
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
