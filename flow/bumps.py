#!/usr/bin/env python3

import argparse


def bump_sites(length, pitch):
    count = int(length // pitch)
    if count < 1:
        raise SystemExit(f"a side of {length} um holds no bump at a pitch of {pitch} um")
    start = (length - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Print the bump array as power.sources lines.")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--strap-offset", type=float, default=5.0,
                        help="distance in um from a bump column to the M9 strap of each net")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    # Bumps alternate in both directions, so every bump column has one M9 strap of each net beside it.
    # VDD is fed on the strap west of the column and VSS on the strap east of it.
    sources = {"VDD": [], "VSS": []}
    for column, x in enumerate(bump_sites(args.width, args.pitch)):
        for row, y in enumerate(bump_sites(args.height, args.pitch)):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            strap = x - args.strap_offset if net == "VDD" else x + args.strap_offset
            sources[net].append(f'["{args.layer}", {strap:.3f}, {y:.3f}]')

    for net, points in sources.items():
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
