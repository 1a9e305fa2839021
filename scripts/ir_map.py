#!/usr/bin/env python3

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

import matplotlib
import numpy

matplotlib.use("Agg")
import matplotlib.pyplot as plt

BIN_UM = 1.0


def nominal_voltage(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)\s*;", line)
            if match:
                return float(match.group(1))
    sys.exit(f"error: no nom_voltage in {liberty}")


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"error: {path} line {number} can't be read")
    if not points:
        sys.exit(f"error: {path} holds no voltages")
    return points


# DROP MAP
# A net whose nodes sit below half the supply is a ground, and its drop is
# the rise above 0 V. Each square of the map shows the worst node in it.
def draw(net, points, supply, run, level, out):
    xs, ys, volts = (numpy.array(column) for column in zip(*points))
    ground = volts.mean() < supply / 2
    drops = 100.0 * (volts if ground else supply - volts) / supply
    worst = int(drops.argmax())

    columns = int(numpy.ceil(xs.max() / BIN_UM)) + 1
    rows = int(numpy.ceil(ys.max() / BIN_UM)) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    for column, row, drop in zip((xs / BIN_UM).astype(int), (ys / BIN_UM).astype(int), drops):
        if not drop <= grid[row, column]:
            grid[row, column] = drop

    width = columns * BIN_UM
    height = rows * BIN_UM
    figure, axes = plt.subplots(figsize=(10, max(3.0, 10 * height / width + 1.2)))
    image = axes.imshow(grid, origin="lower", extent=(0, width, 0, height), cmap="inferno", vmin=0.0,
                        interpolation="nearest")
    axes.plot(xs[worst], ys[worst], marker="x", color="cyan", markersize=9)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{level} {net} static IR drop, worst {drops[worst]:.3f}% at ({xs[worst]:.1f}, {ys[worst]:.1f})\n"
                   f"run {run}", fontsize=10)
    bar = figure.colorbar(image, ax=axes, fraction=0.03, pad=0.02)
    bar.set_label(f"drop (% of {supply:g} V)")
    figure.tight_layout()

    path = out / f"ir_{level}_{net}.png"
    figure.savefig(path, dpi=120)
    plt.close(figure)
    print(f"{net}: worst drop {drops[worst]:.3f}% ({drops[worst] * supply * 10:.2f} mV) of {len(points)} nodes, {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder that holds ir/NET.voltage.csv")
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the corner of the power check, for its supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    supply = nominal_voltage(args.liberty)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    run = args.run.rstrip("/")
    for net in args.nets:
        path = Path(run) / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"error: {path} is missing")
        draw(net, read_voltages(path), supply, run, args.level, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
