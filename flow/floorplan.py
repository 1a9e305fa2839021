#!/usr/bin/env python3
"""Derive a tile's outline, north strip, bit bands and pin places from its synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
BANDS = 16

# Pin tracks (make_tracks of the platform)
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
PIN_WIDTH = {"M4": 0.024, "M5": 0.024}
PIN_LENGTH = 0.192

# Scan swap: each plain flop becomes the scan flop of the same drive
SCAN_TWIN = {f"DFFHQNx{n}": f"SDFHx{n}" for n in (1, 2, 3)}


def read_cell_sizes(lef_files):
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


def read_netlist(path):
    """Leaf instances as (master, name) pairs, flattened from the top, and the top module's ports with their widths."""
    text = Path(path).read_text()
    modules = {}
    for name, body in re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        found = re.findall(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(", body, re.M)
        modules[name] = [(m, n.lstrip("\\")) for m, n in found if m not in ("input", "output", "wire", "inout")]
    children = {m for insts in modules.values() for m, _ in insts if m in modules}
    tops = [m for m in modules if m not in children]
    if len(tops) != 1:
        sys.exit(f"error: {path} has top modules {tops}")

    def flatten(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                yield from flatten(master, f"{prefix}{name}/")
            else:
                yield master, prefix + name

    instances = list(flatten(tops[0], ""))
    top_text = re.search(rf"^\s*module\s+{re.escape(tops[0])}\s*\((.*?)^\s*endmodule", text, re.M | re.S).group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", top_text, re.M):
        bits = 1
        if width:
            high, low = (int(v) for v in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    return instances, ports


def scan_master(master):
    for plain, scan in SCAN_TWIN.items():
        if master.startswith(plain + "_"):
            return master.replace(plain, scan, 1)
    return master


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def track(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


def spread(names, low, high):
    """Even positions for names between low and high."""
    step = (high - low) / len(names)
    return [(name, low + step * (k + 0.5)) for k, name in enumerate(names)]


def bits(port, width):
    return [f"{port}[{k}]" for k in range(width)] if width > 1 else [port]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.5)
    parser.add_argument("--margin", type=float, default=1.08, help="core to die on each side, um")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, pins.tcl, floorplan.json")
    args = parser.parse_args()

    sizes = read_cell_sizes(args.lef)
    instances, ports = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"error: no instances read from {args.netlist}")

    # CELL AREA AFTER THE SCAN SWAP
    cell_area = 0.0
    flops = 0
    missing = set()
    for master, _ in instances:
        master = scan_master(master)
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
        flops += master.startswith("SDFH")
    if missing:
        sys.exit(f"error: no LEF size for {sorted(missing)}")

    # OUTLINE
    # The die, not the core, keeps the aspect ratio, because the top stacks dies.
    core_area = cell_area / args.utilization
    core_x0 = snap_up(args.margin, SITE_WIDTH)
    core_y0 = snap_up(args.margin, ROW_HEIGHT)
    outlines = []
    for rows in range(10, 1000):
        core_height = rows * ROW_HEIGHT
        core_width = snap_up(core_area / core_height, SITE_WIDTH)
        die_width = core_width + 2 * core_x0
        die_height = core_height + 2 * core_y0
        outlines.append((abs(die_width / die_height - args.aspect), core_width, core_height, die_width, die_height))
    _, core_width, core_height, die_width, die_height = min(outlines)

    # NORTH STRIP
    # It holds the clock gates, the address flops, the predecoders and one
    # row-line driver for every row and read port. It also carries the
    # address and enable lines that run east-west on M4, so it is never lower
    # than those lines take at one M4 track each.
    def area_of(master):
        width, height = sizes[master]
        return width * height

    gates = [m for m, _ in instances if m.startswith("ICG")]
    rows = sum(1 for _, n in instances if "u_row_gate" in n)
    address_flops = [scan_master(m) for m, n in instances if n.startswith("g_address")]
    read_ports = ports["rd_en"][1]
    write_ports = ports["wr_en"][1]
    predecode_lines = (read_ports + write_ports) * (16 + 8)
    strip_cells = (sum(area_of(m) for m in gates)
                   + sum(area_of(m) for m in address_flops)
                   + rows * read_ports * area_of("AND2x2_ASAP7_75t_R")
                   + rows * area_of("AO22x1_ASAP7_75t_R")
                   + predecode_lines * area_of("AND4x1_ASAP7_75t_R"))
    lines = sum(ports[p][1] for p in ("rd_en", "rd_preg", "wr_en", "wr_preg", "wr_valid"))
    strip_height = snap_up(max(strip_cells / (core_width * args.utilization), lines * M4_PITCH), ROW_HEIGHT)
    band_height = (core_height - strip_height) / BANDS

    # WEST AND EAST PINS
    # Bit i of every bus sits in band i, bit 0 at the south.
    pins = []
    west_x, east_x = 0.0, die_width
    for side, port, x in (("west", "res_data", west_x), ("east", "opd_data", east_x)):
        buses = ports[port][1] // BANDS
        for band in range(BANDS):
            low = core_y0 + band * band_height
            names = [f"{port}[{BANDS * bus + band}]" for bus in range(buses)]
            for name, y in spread(names, low, low + band_height):
                pins.append((name, "M4", x, track(y, M4_PITCH, M4_OFFSET), side))

    # NORTH PINS
    # Write controls over the west half, where results enter, read addresses
    # around the clock at the middle, bypass selects and operand enables over
    # the east half beside the bypass.
    taken = {n for n, *_ in pins}
    west_group = [b for p in ("wr_valid", "wr_en", "wr_preg", "res_int", "meta", "tile_en") for b in bits(p, ports[p][1])]
    read_group = [b for p in ("rd_en", "rd_preg") for b in bits(p, ports[p][1])]
    east_group = [b for p in ("scan_en", "opd_en", "byp_sel") for b in bits(p, ports[p][1])]
    chains = ports["scan_in"][1]
    middle = die_width / 2
    north = spread(west_group, 0.04 * die_width, 0.30 * die_width)
    north += spread(read_group, 0.30 * die_width, middle - 0.5)
    north += [("clk", middle)]
    north += spread(east_group, middle + 0.5, 0.96 * die_width)
    for chain in range(chains):
        centre = die_width * (chain + 0.5) / chains
        north += [(f"scan_in[{chain}]", centre - 0.25), (f"scan_out[{chain}]", centre + 0.25)]

    used = set()
    for name, x in sorted(north, key=lambda item: item[1]):
        k = round((x - M5_OFFSET) / M5_PITCH)
        while any(k + d in used for d in (-1, 0, 1)):
            k += 1
        used.add(k)
        pins.append((name, "M5", M5_OFFSET + k * M5_PITCH, die_height, "north"))

    placed = {n for n, *_ in pins}
    expected = {b for p, (_, w) in ports.items() for b in bits(p, w)}
    if placed != expected or len(placed) != len(pins) or taken & {n for n, *_ in north} :
        sys.exit(f"error: pins placed {len(placed)} of {len(expected)}: missing {sorted(expected - placed)[:8]}")

    # OUTPUTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x0 + core_width:.3f} {core_y0 + core_height:.3f}\n")

    with open(out / "pins.tcl", "w") as tcl:
        for name, layer, x, y, side in pins:
            if side == "north":
                size = f"{PIN_WIDTH[layer]} {PIN_LENGTH}"
            else:
                size = f"{PIN_LENGTH} {PIN_WIDTH[layer]}"
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{size}}} -force_to_die_boundary\n")

    figures = {
        "cell_area_um2": round(cell_area, 3),
        "cells": len(instances),
        "scan_flops": flops,
        "utilization": args.utilization,
        "aspect": args.aspect,
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x0 + core_width, 3), round(core_y0 + core_height, 3)],
        "north_strip_um": round(strip_height, 3),
        "north_strip_cells_um2": round(strip_cells, 3),
        "north_strip_lines": lines,
        "band_height_um": round(band_height, 4),
        "bands": BANDS,
        "chains": chains,
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
