#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from picture_drc_windows import grid, locate, window_of

parser = argparse.ArgumentParser(description="Remove from a DRC draw the clipped window that holds a given grid window.")
parser.add_argument("--run", type=Path, required=True, help="sign-off output folder with a drc draw")
parser.add_argument("--windows", type=Path, required=True, help="file of grid indices; the first one is removed")
args = parser.parse_args()

target = int(args.windows.read_text().split()[0])
for gds in sorted((args.run / "drc").glob("window*.gds")):
    width, height, box = window_of(gds)
    columns, rows, pitch_x, pitch_y = grid(width, height)
    if locate(gds, columns, pitch_x, pitch_y, rows, box) == target:
        gds.unlink()
        print(f"removed {gds}, window {target}")
        break
else:
    sys.exit(f"{args.run}: window {target} was not drawn")
