#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01      # the floorplan's own count
PLACED_GROWTH = 0.06              # port buffers and repair after placement
ASPECT = 2.5
ASPECT_TOLERANCE = 0.05
CLOCK_OFFSET_UM = 2.0             # clk from the middle of the north edge
BANDS = 16
TOP_LAYER = "M5"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")

failures = []
NET_OF = defaultdict(list)


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"error: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text().replace("\\", "")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for record in section(text, "COMPONENTS").split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        if not status:
            components[words[1]] = (words[2], None)
            continue
        components[words[1]] = (words[2], (int(status.group(2)) / units, int(status.group(3)) / units))

    pins = {}
    for record in section(text, "PINS").split(";"):
        name = re.search(r"^\s*- (\S+)", record)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\w+)", record)
        shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        use = re.search(r"\+ USE (\w+)", record)
        pins[name.group(1)] = {
            "layers": layers,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "box": [(int(place.group(2 + k % 2)) + int(v)) / units for k, v in enumerate(shape.groups())] if place and shape else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for record in section(text, "NETS").split(";"):
        name = re.search(r"^\s*- (\S+)", record)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", record)

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"), re.S):
            blockages.append([int(v) / units for v in match.groups()])
    return box, components, pins, nets, blockages


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


REPEATERS = re.compile(r"^(BUF|HB\d|INV)")


def reaches(nets, source, target, components, depth=12):
    """Whether a driver reaches a pin with its own polarity, over nets, buffers and inverter pairs."""
    frontier = [(source, False)]
    for _ in range(depth):
        following = []
        for pin, inverted in frontier:
            for net in NET_OF.get(pin, ()):
                for load in nets[net]:
                    if load == target and not inverted:
                        return True
                    master = components.get(load[0], ("",))[0]
                    if load[0] != "PIN" and load[1] == "A" and REPEATERS.match(master):
                        following.append(((load[0], "Y"), inverted != master.startswith("INV")))
        frontier = following
    return False


def index_nets(nets):
    for net, connections in nets.items():
        for connection in connections:
            NET_OF[connection].append(net)



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan step")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    plan = json.loads(Path(args.floorplan).read_text())
    settings = read_config(args.config)
    (x0, y0, x1, y1), components, pins, nets, blockages = read_def(args.def_file)
    width, height = x1 - x0, y1 - y0
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE AND UTILIZATION
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"aspect {width / height:.3f}, not {ASPECT}")
    check([x0, y0, x1, y1] == plan["die"], f"die {[x0, y0, x1, y1]} differs from the floorplan's {plan['die']}")
    start = plan["cell_area_um2"] / core_area
    check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * start:.1f}%, not {100 * UTILIZATION:.0f}%")
    unplaced = [n for n, (_, at) in components.items() if at is None]
    check(not unplaced, f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")
    cells = [(n, m) for n, (m, _) in components.items() if not m.startswith(SKIPPED_MASTERS)]
    missing = {m for _, m in cells if m not in sizes}
    check(not missing, f"no LEF size for {sorted(missing)}")
    placed = sum(sizes.get(m, 0.0) for _, m in cells) / core_area
    check(UTILIZATION - UTILIZATION_TOLERANCE <= placed <= UTILIZATION + PLACED_GROWTH,
          f"placed utilization {100 * placed:.1f}%, outside {100 * UTILIZATION:.0f}% to "
          f"{100 * (UTILIZATION + PLACED_GROWTH):.0f}%")

    # ROUTING LAYERS
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    top = LAYERS.index(TOP_LAYER)
    for name, pin in pins.items():
        above = [layer for layer in pin["layers"] if LAYERS.index(layer) > top]
        check(not above, f"pin {name} on {above}, above {TOP_LAYER}")
        if pin["use"] in ("POWER", "GROUND"):
            check(set(pin["layers"]) == {TOP_LAYER}, f"supply pin {name} on {pin['layers']}, not on {TOP_LAYER} alone")
    check({"VDD", "VSS"} <= set(pins), "the supply pins VDD and VSS are missing")

    # KEEP-OUTS
    for bx0, by0, bx1, by1 in blockages:
        inside = [n for n, (_, at) in components.items() if at and bx0 <= at[0] < bx1 and by0 <= at[1] < by1]
        check(not inside, f"{len(inside)} cells inside the placement blockage {bx0, by0, bx1, by1}")

    # PIN SIDES
    band_height = plan["band_height_um"]
    strip = plan["north_strip_um"]
    check(4.0 <= strip <= 7.0, f"north strip {strip} um, outside 4 to 7 um")
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if not check(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["at"]
        left, bottom, right, top = pin["box"]
        match = re.match(r"(res_data|opd_data)\[(\d+)\]$", name)
        if match:
            side_x = x0 if match.group(1) == "res_data" else x1
            side = "west" if match.group(1) == "res_data" else "east"
            check(abs(left - side_x) < 0.001 or abs(right - side_x) < 0.001, f"{name} at x {x}, not on the {side} edge")
            band = int(match.group(2)) % BANDS
            low = core[1] + band * band_height
            check(low - 0.05 <= y <= low + band_height + 0.05,
                  f"{name} at y {y}, outside band {band} ({low:.3f} to {low + band_height:.3f})")
        else:
            check(abs(top - y1) < 0.001, f"{name} at y {y}, not on the north edge")
    for port in ("res_data", "opd_data"):
        for band in range(BANDS):
            ys = [signal_pins[n]["at"][1] for n in signal_pins
                  if n.startswith(port + "[") and int(n[len(port) + 1:-1]) % BANDS == band and signal_pins[n]["at"]]
            check(ys, f"no {port} pin in band {band}")
    if check("clk" in signal_pins, "no clk pin"):
        offset = signal_pins["clk"]["at"][0] - (x0 + x1) / 2
        check(abs(offset) <= CLOCK_OFFSET_UM, f"clk {offset:.2f} um from the middle of the north edge")

    # SCAN FLOPS
    netlist = Path(args.netlist).read_text()
    registers = set(re.findall(r"^\s*DFF\w+\s+\\?(\S+)\s*\(", netlist, re.M))
    scan_flops = {n for n, (m, _) in components.items() if m.startswith("SDFH")}
    plain = [n for n, (m, _) in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", m)]
    check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    check(registers and registers <= scan_flops,
          f"{len(registers - scan_flops)} registers of synthesis are not scan flops in the layout")

    # CHAINS
    chains = defaultdict(list)
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if not check(len(words) == 3 and words[0].isdigit() and words[1].isdigit(), f"unparsed chain line: {line!r}"):
            continue
        chains[int(words[0])].append((int(words[1]), words[2].replace("\\", "")))
    check(len(chains) == plan["chains"], f"{len(chains)} chains, not {plan['chains']}")
    lengths = [len(c) for c in chains.values()]
    check(lengths and max(lengths) - min(lengths) <= 1, f"chains unbalanced: {lengths}")
    listed = [name for chain in chains.values() for _, name in chain]
    check(len(listed) == len(set(listed)), "a flop stands in two chains")
    check(set(listed) == scan_flops, f"{len(scan_flops - set(listed))} scan flops in no chain")

    index_nets(nets)
    for index, chain in sorted(chains.items()):
        chain.sort()
        if not check([p for p, _ in chain] == list(range(len(chain))), f"chain {index} has gaps in its positions"):
            continue
        source = ("PIN", f"scan_in[{index}]")
        for _, flop in chain:
            if not check(reaches(nets, source, (flop, "SI"), components), f"chain {index}: {source} does not reach {flop}/SI"):
                break
            source = (flop, "QN")
        else:
            check(reaches(nets, source, ("PIN", f"scan_out[{index}]"), components),
                  f"chain {index}: {source} does not reach scan_out[{index}]")
        last = chain[-1][1]
        check("stage1" not in last, f"chain {index} ends on the synchronizer stage {last}")
        scan_enable = [f for _, f in chain if not reaches(nets, ("PIN", "scan_en"), (f, "SE"), components)]
        check(not scan_enable, f"chain {index}: {len(scan_enable)} flops whose SE is not on scan_en")

    print(f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, core {core_area:.1f} um2")
    print(f"starting utilization {100 * start:.1f}% ({plan['cell_area_um2']} um2 of synthesized cells, "
          f"flops counted as scan flops), placed {100 * placed:.1f}% (every cell but taps)")
    print(f"north strip {strip} um, band {band_height} um, chains {lengths}")
    for message in failures:
        print(f"FAIL {message}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
