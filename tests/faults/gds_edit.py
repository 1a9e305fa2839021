#!/usr/bin/env python3

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Damage a GDS in place: add a box on a layer, or move a cell.")
parser.add_argument("gds")
parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("LAYER", "X0", "Y0", "X1", "Y1"),
                    help="layer as NUMBER/DATATYPE and corners in um")
parser.add_argument("--move-cell", nargs=2, metavar=("CELL", "DX"),
                    help="move the first instance of a cell east by DX um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for box in args.box:
    number, datatype = (int(value) for value in box[0].split("/"))
    x0, y0, x1, y1 = (float(value) for value in box[1:])
    top.shapes(layout.layer(number, datatype)).insert(db.DBox(x0, y0, x1, y1))
    print(f"added a box on {number}/{datatype} at ({x0}, {y0}) to ({x1}, {y1})")
if args.move_cell:
    name, distance = args.move_cell[0], float(args.move_cell[1])
    instance = next((inst for inst in top.each_inst() if inst.cell.name == name), None)
    if instance is None:
        raise SystemExit(f"{args.gds}: no instance of {name} in the top")
    instance.transform(db.DTrans(distance, 0.0))
    print(f"moved an instance of {name} by {distance} um")
layout.write(args.gds)
