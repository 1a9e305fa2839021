#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import bumps  # noqa: E402

SUPPLIES = ("VDD", "VSS")


def read_floorplan(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export (\w+) = (.+)", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def read_def(path):
    """Die box and the supply pins' shapes, in um, as (net, layer, x0, y0, x1, y1)."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    shapes = []
    for block in re.split(r"\n\s*- ", pins):
        header = re.match(r"\s*(\S+) \+ NET (\S+)", block)
        if not header or header.group(2) not in SUPPLIES:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place or place.group(3) != "N":
            raise SystemExit(f"supply pin {header.group(1)} is not placed unrotated")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            shapes.append((header.group(2), layer,
                           (origin_x + int(x0)) / units, (origin_y + int(y0)) / units,
                           (origin_x + int(x1)) / units, (origin_y + int(y1)) / units))
    return die, shapes


def inside(point, box, slack=1e-3):
    x, y = point
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def main():
    parser = argparse.ArgumentParser(description="Write the top's bump and supply-pin map and check it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.mk of the top")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, shapes = read_def(args.def_file)
    floorplan = read_floorplan(args.floorplan)
    pitch = float(floorplan["BUMP_PITCH"][0])
    planned_die = [float(value) for value in floorplan["DIE_AREA"]]
    if any(abs(a - b) > 1e-3 for a, b in zip(die, planned_die)):
        raise SystemExit(f"DEF die {die} differs from the floorplan's {planned_die}")
    width, height = die[2] - die[0], die[3] - die[1]
    pads = [(net, x, y) for net, x, y in bumps.bump_array(width, height, pitch)]
    if not pads or not shapes:
        raise SystemExit(f"{len(pads)} bumps and {len(shapes)} supply pin shapes found")

    # CHECKS
    # Every pad covers four M9 pin straps of its own net, and every sign-off
    # source lies under a pad of its net and on a pin strap of that net.
    half = bumps.PAD / 2
    faults = []
    for net, x, y in pads:
        box = (x - half, y - half, x + half, y + half)
        covered = [shape for shape in shapes if shape[0] == net and shape[1] == "M9"
                   and shape[2] >= box[0] - 1e-3 and shape[4] <= box[2] + 1e-3
                   and shape[3] <= box[1] and shape[5] >= box[3]]
        if len(covered) != 4:
            faults.append(f"bump {net} at ({x:.3f}, {y:.3f}) covers {len(covered)} M9 straps of its net")
    config = tomllib.loads(Path(args.config).read_text())
    sources = config.get("power", {}).get("sources", {})
    for net in SUPPLIES:
        points = sources.get(net, [])
        if not points:
            faults.append(f"no sign-off source for {net}")
        for layer, px, py in points:
            pads_of_net = [(x - half, y - half, x + half, y + half) for pad_net, x, y in pads if pad_net == net]
            straps = [shape[2:] for shape in shapes if shape[0] == net and shape[1] == layer]
            if not any(inside((px, py), box) for box in pads_of_net):
                faults.append(f"source {net} at ({px}, {py}) lies under no {net} bump")
            if not any(inside((px, py), box) for box in straps):
                faults.append(f"source {net} at ({px}, {py}) lies on no {net} pin on {layer}")

    # TABLE
    lines = [f"# die {width:.3f} x {height:.3f} um, bump pitch {pitch:.3f} um, pad {bumps.PAD:.3f} um",
             f"{'kind':<6}{'net':<6}{'layer':<7}{'x_um':>10}{'y_um':>10}{'width_um':>10}{'height_um':>10}"]
    for net, x, y in sorted(pads, key=lambda pad: (pad[2], pad[1])):
        lines.append(f"{'bump':<6}{net:<6}{'M9':<7}{x:>10.3f}{y:>10.3f}{bumps.PAD:>10.3f}{bumps.PAD:>10.3f}")
    for net, layer, x0, y0, x1, y1 in sorted(shapes, key=lambda shape: (shape[0], shape[2])):
        lines.append(f"{'pin':<6}{net:<6}{layer:<7}{(x0 + x1) / 2:>10.3f}{(y0 + y1) / 2:>10.3f}"
                     f"{x1 - x0:>10.3f}{y1 - y0:>10.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    counts = {net: sum(1 for pad in pads if pad[0] == net) for net in SUPPLIES}
    pins = {net: sum(1 for shape in shapes if shape[0] == net) for net in SUPPLIES}
    summary = (f"bumps {counts['VDD']} VDD and {counts['VSS']} VSS, pin straps {pins['VDD']} VDD and {pins['VSS']} VSS, "
               f"sources {sum(len(sources.get(net, [])) for net in SUPPLIES)}")
    if faults:
        print("\n".join(faults[:20]))
        print(f"bump map: {summary}, {len(faults)} faults: FAIL")
        sys.exit(1)
    print(f"bump map: {summary}: PASS")


if __name__ == "__main__":
    main()
