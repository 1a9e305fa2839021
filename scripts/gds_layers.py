#!/usr/bin/env python3

import argparse
import sys
from collections import Counter

import klayout.db as db

# ASAP7 layer numbers of the metals and cuts that the router draws
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
           18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
DIE_AREA = 235


def fail(message):
    print(f"FAIL masks: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def mask_name(info):
    return ROUTING.get(info.layer, f"{info.layer}/{info.datatype}")


def is_wiring(layout, cell, found):
    """True for a cell that holds routing layers alone (a via), false for a standard cell or a block."""
    if cell.cell_index() in found:
        return found[cell.cell_index()]
    wiring = all(layout.get_info(index).layer in ROUTING for index in layout.layer_indexes()
                 if not cell.shapes(index).is_empty())
    wiring = wiring and all(is_wiring(layout, layout.cell(child), found) for child in cell.each_child_cell())
    found[cell.cell_index()] = wiring
    return wiring


def content(layout, cell):
    """A cell's own shapes by layer and its instances, in database units, for comparison by value."""
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = Counter(str(shape) for shape in cell.shapes(index).each())
    instances = Counter(f"{instance.cell.name} {instance.cell_inst.trans} {instance.cell_inst.size()}"
                        for instance in cell.each_inst())
    return shapes, instances


def placements(layout, top, found):
    """The top's instances of standard cells and blocks, as cell name and transformation."""
    placed = Counter()
    for instance in top.each_inst():
        if not is_wiring(layout, instance.cell, found):
            for trans in instance.cell_inst.each_trans():
                placed[f"{instance.cell.name} {trans.to_dtype(layout.dbu)}"] += 1
    return placed


def wiring(layout, top, layer, cells):
    """Shapes and texts of one layer in the top, its vias flattened, standard cells and blocks left out."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), Counter()
    shapes = top.begin_shapes_rec(index)
    if cells:
        shapes.unselect_cells(cells)
    region = db.Region(shapes)
    texts = Counter()
    shapes = top.begin_shapes_rec(index)
    if cells:
        shapes.unselect_cells(cells)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[f"{text.string} {text.x} {text.y}"] += 1
        shapes.next()
    return region, texts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files mask by mask, and their cells.")
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--frozen", nargs="+", default=[], help="masks that must not differ, such as M6 V5")
    parser.add_argument("--changed", action="store_true", help="fail when no mask differs")
    parser.add_argument("--out", help="file for the table of layers")
    args = parser.parse_args()

    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells {before_top.name} and {after_top.name} differ")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units {before.dbu} and {after.dbu} differ")
    unknown = [name for name in args.frozen if name not in ROUTING.values()]
    if unknown:
        fail(f"unknown mask {' '.join(unknown)}")
    lines = []
    failures = []

    # CELLS
    # Every standard cell and block must be defined and placed as before.
    # Vias are cells too, but their shapes are judged below, on their layers.
    found_before, found_after = {}, {}
    cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    kept_before = {name for name, cell in cells_before.items() if not is_wiring(before, cell, found_before)}
    kept_after = {name for name, cell in cells_after.items() if not is_wiring(after, cell, found_after)}
    for name in sorted(kept_before ^ kept_after):
        failures.append(f"cell {name} is only in {args.before if name in kept_before else args.after}")
    changed_cells = [name for name in sorted(kept_before & kept_after)
                     if content(before, cells_before[name]) != content(after, cells_after[name])]
    for name in changed_cells:
        failures.append(f"cell {name} is drawn differently")
    placed_before = placements(before, before_top, found_before)
    placed_after = placements(after, after_top, found_after)
    added, removed = placed_after - placed_before, placed_before - placed_after
    for kind, changes in (("added or moved to", added), ("removed or moved from", removed)):
        for item in sorted(changes)[:10]:
            failures.append(f"instance {kind} {item}")
    lines.append(f"cells: {len(kept_after)} standard cells and blocks, {sum(placed_after.values())} placed in the top; "
                 f"{len(changed_cells)} drawn differently, {sum(added.values())} placements only in the change, "
                 f"{sum(removed.values())} only in the base")

    # LAYERS
    # Each layer of the top is compared flat, with its vias, and without the
    # cells that were found equal above.
    skip_before = [before.cell_by_name(name) for name in kept_before]
    skip_after = [after.cell_by_name(name) for name in kept_after]
    layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    lines.append(f"{'mask':>6} {'layer':>7} {'before':>8} {'after':>8} {'xor':>6} {'texts':>6}  result")
    differing = set()
    for layer in layers:
        region_before, texts_before = wiring(before, before_top, layer, skip_before)
        region_after, texts_after = wiring(after, after_top, layer, skip_after)
        xor = region_before ^ region_after
        moved_texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        differs = not xor.is_empty() or moved_texts > 0
        name = mask_name(db.LayerInfo(*layer))
        if differs:
            differing.add(name)
        lines.append(f"{name:>6} {layer[0]:>4}/{layer[1]:<3}{region_before.count():>8} {region_after.count():>8} "
                     f"{xor.count():>6} {moved_texts:>6}  {'differs' if differs else 'same'}")
        if differs and (name in args.frozen or layer[0] not in ROUTING and layer[0] != DIE_AREA):
            failures.append(f"{name} ({layer[0]}/{layer[1]}) differs: {xor.count()} shapes of the XOR, "
                            f"{moved_texts} texts, within {xor.bbox().to_dtype(after.dbu) if not xor.is_empty() else 'a text'} um")
        elif differs and layer[0] == DIE_AREA:
            failures.append(f"the die area ({layer[0]}/{layer[1]}) differs")

    order = [name for name in ROUTING.values() if name in differing] + sorted(differing - set(ROUTING.values()))
    lines.append(f"masks that differ: {' '.join(order) if order else 'none'}")
    lines.append(f"frozen masks: {' '.join(args.frozen) if args.frozen else 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.changed and not differing:
        failures.append(f"no mask differs between {args.before} and {args.after}")
    for failure in failures:
        print(f"FAIL masks: {failure}")
    if failures:
        return 1
    print(f"PASS masks: no cell differs, and no frozen mask ({' '.join(args.frozen)}) differs; "
          f"{len(order)} masks differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
