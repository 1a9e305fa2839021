#!/usr/bin/env python3

import argparse

STRAP_OFFSET = 5.0     # from a bump column to the M9 strap of each net, um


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


def strap_x(net, bump_x, offset=STRAP_OFFSET):
    """VDD is fed on the strap west of a bump column and VSS on the strap east of it."""
    return bump_x - offset if net == "VDD" else bump_x + offset


def sources(width, height, pitch, pad=0.0, step=4.0, offset=STRAP_OFFSET):
    """Source points on the M9 straps, one a bump or a row of them along the strap under its pad."""
    points = {"VDD": [], "VSS": []}
    count = int(pad // step) + 1 if pad > 0 else 1
    for net, x, y in bump_array(width, height, pitch):
        for index in range(count):
            points[net].append((strap_x(net, x, offset), y + (index - (count - 1) / 2) * step))
    return points


def main():
    parser = argparse.ArgumentParser(description="Print the bump array as power.sources lines.")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--strap-offset", type=float, default=STRAP_OFFSET,
                        help="distance in um from a bump column to the M9 strap of each net")
    parser.add_argument("--pad", type=float, default=0.0,
                        help="pad size in um; points every 4 um along the strap under it, or one a bump if 0")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    points = sources(args.width, args.height, args.pitch, args.pad, offset=args.strap_offset)
    for net, net_points in points.items():
        listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in net_points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
