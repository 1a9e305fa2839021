import re
import sys
from collections import namedtuple
from pathlib import Path

KINDS = ("inv0", "inv1", "buf0", "nand0", "nand1", "nor0", "nor1", "ao0", "oa0", "xor0", "tielo", "tiehi", "icg", "flop")
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

Cell = namedtuple("Cell", "master x y orient width height")
Row = namedtuple("Row", "x y count step")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        if not Path(lef).is_file():
            sys.exit(f"error: {lef} is missing")
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    if not sizes:
        sys.exit(f"error: no cell size in {' '.join(lef_files)}")
    return sizes


class Layout:
    """The placed cells and rows of a DEF, in um, with the sizes of the standard cells."""

    def __init__(self, path, lef_files):
        if not Path(path).is_file():
            sys.exit(f"error: {path} is missing")
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not units or not body:
            sys.exit(f"error: {path} has no UNITS or COMPONENTS section")
        self.path = path
        self.units = int(units.group(1))
        sizes = read_sizes(lef_files)

        records = re.findall(r"^\s*- (\S+) (\S+)([^;]*);", body.group(2), re.M)
        if len(records) != int(body.group(1)):
            sys.exit(f"error: {path} declares {body.group(1)} components and lists {len(records)}")
        self.cells = {}
        for name, master, rest in records:
            name = name.replace("\\", "")
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if not place:
                sys.exit(f"error: {path}: {name} is not placed")
            width, height = sizes.get(master, (None, None))
            if width is None and STANDARD_CELL.search(master):
                sys.exit(f"error: no LEF size for {master}")
            self.cells[name] = Cell(master, int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                                    place.group(3), width, height)

        self.rows = [Row(int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
        if not self.rows:
            sys.exit(f"error: {path} has no rows")
        self.row_height = min(cell.height for cell in self.cells.values() if cell.height and
                              STANDARD_CELL.search(cell.master))

    def standard(self):
        """Standard cells that carry logic: fill, decap and tap cells aside."""
        return {name: cell for name, cell in self.cells.items()
                if STANDARD_CELL.search(cell.master) and not cell.master.startswith(PHYSICAL)}

    def centre(self, cell):
        return cell.x + cell.width / 2, cell.y + cell.height / 2

    def row_area(self, region=None):
        area = 0.0
        for row in self.rows:
            x0, x1 = row.x, row.x + row.count * row.step
            if region:
                if not region[1] <= row.y < region[3]:
                    continue
                x0, x1 = max(x0, region[0]), min(x1, region[2])
            area += max(0.0, x1 - x0) * self.row_height
        return area


def spare_groups(layout, expected):
    """Each group's cells by kind, checked to be whole and numbered from 0."""
    groups = {}
    for name, cell in layout.cells.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, cell)
    if not groups:
        sys.exit(f"error: {layout.path} has no spare group")
    if sorted(groups) != list(range(expected)):
        sys.exit(f"error: {layout.path} has spare groups {sorted(groups)}, not 0 to {expected - 1}")
    for number, kinds in sorted(groups.items()):
        if sorted(kinds) != sorted(KINDS):
            sys.exit(f"error: {layout.path}: spare group {number} has the cells {sorted(kinds)}, not {sorted(KINDS)}")
    return groups


def group_centre(layout, number, kinds):
    """The middle of the group's row segment, which its cells must fill end to end."""
    cells = [cell for _, cell in kinds.values()]
    if len({cell.y for cell in cells}) != 1:
        sys.exit(f"error: {layout.path}: spare group {number} spans more than one row")
    x0 = min(cell.x for cell in cells)
    x1 = max(cell.x + cell.width for cell in cells)
    if abs(x1 - x0 - sum(cell.width for cell in cells)) > 1e-6:
        sys.exit(f"error: {layout.path}: spare group {number} has gaps or overlaps in its row segment")
    return (x0 + x1) / 2, cells[0].y + cells[0].height / 2
