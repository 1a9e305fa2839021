#!/usr/bin/env python3

import argparse
import math

PAD = 24.0             # bump pad, um
STRAP_WIDTH = 2.0      # M9 straps, um; the deck allows no wider M9
PAIRS_PER_PITCH = 8    # VDD and VSS pairs of M9 straps in one bump pitch
POINT_STEP = 4.0       # largest gap between source points along a strap, um

# The grid script draws its M9 straps from mesh_pitch() and first_strap(), and
# sources() puts the feed points on exactly those straps under each pad, so the
# pad, the grid and the sign-off sources all follow from the numbers above.


def bump_sites(length, pitch):
    count = int(length // pitch)
    if count < 1:
        raise SystemExit(f"a side of {length} um holds no bump at a pitch of {pitch} um")
    start = (length - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


def bump_array(width, height, pitch):
    """Bumps as (net, x, y), VDD and VSS alternating along both axes."""
    bumps = []
    for column, x in enumerate(bump_sites(width, pitch)):
        for row, y in enumerate(bump_sites(height, pitch)):
            bumps.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
    return bumps


def mesh_pitch(pitch):
    """Pitch of the VDD and VSS pairs of M9 straps, um."""
    return pitch / PAIRS_PER_PITCH


def strap_offsets(pitch, pad=PAD, width=STRAP_WIDTH):
    """(net, x offset from the bump) of every M9 strap that lies wholly under a pad."""
    slot = mesh_pitch(pitch) / 2
    count = int(pad // slot) + 2
    straps = []
    for index in range(-count, count):
        offset = (index + 0.5) * slot
        if abs(offset) + width / 2 <= pad / 2:
            straps.append(("VDD" if index % 2 == 0 else "VSS", offset))
    if not straps:
        raise SystemExit(f"a pad of {pad} um covers no M9 strap at a pitch of {mesh_pitch(pitch)} um")
    return straps


def first_strap(bump_x, pitch, pad=PAD, width=STRAP_WIDTH):
    """Centre of the westmost VDD strap under the pads of the bump column at bump_x."""
    return bump_x + min(offset for net, offset in strap_offsets(pitch, pad, width) if net == "VDD")


def sources(width, height, pitch, pad=PAD, strap_width=STRAP_WIDTH, step=POINT_STEP):
    """Source points along every M9 strap of a pad's own net under that pad."""
    length = pad - strap_width
    count = math.ceil(length / step) + 1
    along = [-length / 2 + index * length / (count - 1) for index in range(count)]
    points = {"VDD": [], "VSS": []}
    for net, x, y in bump_array(width, height, pitch):
        for strap_net, offset in strap_offsets(pitch, pad, strap_width):
            if strap_net == net:
                points[net].extend((x + offset, y + dy) for dy in along)
    return points


def main():
    parser = argparse.ArgumentParser(description="Print the bump pads' source points as power.sources lines.")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=PAD, help="pad size in um")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    points = sources(args.width, args.height, args.pitch, args.pad)
    for net, net_points in points.items():
        listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in net_points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
