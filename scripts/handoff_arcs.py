#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
from pathlib import Path

# Liberty arc and flat figure for each kind of check, the flat one from the
# slacks that the flat session prints with the port at the clock edge
CHECKS = {
    "input": (("setup", "setup_rising", None, lambda slack, period: period - slack),
              ("hold", "hold_rising", None, lambda slack, period: -slack)),
    "output": (("late", "rising_edge", False, lambda slack, period: period - slack),
               ("early", "rising_edge", True, lambda slack, period: slack)),
}
TABLES = {"input": {"rise": "rise_constraint", "fall": "fall_constraint"},
          "output": {"rise": "cell_rise", "fall": "cell_fall"}}


def block_after(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise SystemExit("unbalanced braces in the Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = block_after(text, match.end())
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = (variables, indices)
    return templates


def read_table(body, name, templates):
    match = re.search(rf"\b{name}\((\w+)\)", body)
    if not match:
        return None
    table = block_after(body, match.end())
    variables, indices = templates[match.group(1)]
    own = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', table)]
    indices = own or indices
    values = numbers(re.search(r"values\((.*?)\);", table, re.S).group(1))
    return variables, indices, values


def interpolate(axis, value):
    """Lower index and weight along one axis, extrapolating past its ends."""
    if len(axis) == 1:
        return 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return position, (value - axis[position]) / (axis[position + 1] - axis[position])


def look_up(table, point):
    variables, indices, values = table
    if len(variables) == 1:
        low, weight = interpolate(indices[0], point[variables[0]])
        return values[low] + weight * (values[low + 1] - values[low]) if len(values) > 1 else values[0]
    row, row_weight = interpolate(indices[0], point[variables[0]])
    column, column_weight = interpolate(indices[1], point[variables[1]])
    width = len(indices[1])

    def at(i, j):
        return values[i * width + j]

    low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_weight * (high - low)


def liberty_arcs(path, ports, slew, load):
    """{(port, check, edge): value} of the arcs at the given slews and load."""
    text = Path(path).read_text()
    templates = read_templates(text)
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    arcs = {}
    for port, clock in ports:
        match = re.search(rf'pin\("{re.escape(port)}"\)', text)
        if not match:
            raise SystemExit(f"{path}: no pin {port}")
        body = block_after(text, match.end())
        direction = re.search(r"direction : (\w+);", body).group(1)
        timings = [block_after(body, found.end()) for found in re.finditer(r"timing\(\)", body)]
        for check, timing_type, early, _ in CHECKS[direction]:
            groups = [timing for timing in timings
                      if re.search(rf'related_pin : "{clock}";', timing)
                      and re.search(rf"timing_type : {timing_type};", timing)
                      and (early is None or ("sdf_cond" in timing) == early)]
            if len(groups) != 1:
                raise SystemExit(f"{path}: {port} has {len(groups)} {check} arcs from {clock}")
            for edge, name in TABLES[direction].items():
                table = read_table(groups[0], name, templates)
                if table is None:
                    raise SystemExit(f"{path}: {port} {check} arc has no {name}")
                arcs[(port, check, edge)] = look_up(table, point)
    return arcs


def flat_figures(path):
    """{(port, check, edge): value} from the ARCS lines of a flat session."""
    figures = {}
    ports = []
    wires = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("ARCS_WIRE "):
            fields = line.split()
            wires[fields[1]] = float(fields[2])
            continue
        if not line.startswith("ARCS "):
            continue
        fields = line.split()
        if len(fields) != 10 or fields[8] != "period":
            raise SystemExit(f"{path}: unread line '{line}'")
        port, clock, edge = fields[1:4]
        period = float(fields[9])
        direction = "input" if fields[4] == "setup" else "output"
        if (port, clock) not in ports:
            ports.append((port, clock))
        for (check, _, _, figure), name, slack in zip(CHECKS[direction], fields[4:8:2], fields[5:8:2]):
            if slack == "none":
                raise SystemExit(f"{path}: no {check} path at {port} ({edge})")
            figures[(port, check, edge)] = figure(float(slack), period)
    if not figures:
        raise SystemExit(f"{path}: no ARCS lines")
    for port, check, edge in figures:
        if check == "late" and port not in wires:
            raise SystemExit(f"{path}: no wire capacitance for {port}")
    return ports, figures, wires


def read_derates(path):
    """Cell derates of the SDC, which a timer applies to a model's delay arcs but not to its checks."""
    derates = {}
    for when, factor in re.findall(r"set_timing_derate -(early|late) -cell_delay ([0-9.]+)", Path(path).read_text()):
        derates[when] = float(factor)
    if set(derates) != {"early", "late"}:
        raise SystemExit(f"{path}: no early and late cell derates")
    return {"setup": 1.0, "hold": 1.0, "late": derates["late"], "early": derates["early"]}


def main():
    parser = argparse.ArgumentParser(description="Hold the top's Liberty arcs against flat timing of the same ports.")
    parser.add_argument("--corner", action="append", required=True, help="NAME:LIBERTY:FLAT_LOG")
    parser.add_argument("--slew", type=float, required=True, help="input and clock slew, ps")
    parser.add_argument("--load", type=float, required=True, help="output load, fF")
    parser.add_argument("--sdc", required=True, help="SDC whose cell derates apply to the delay arcs")
    parser.add_argument("--limit", type=float, default=5.0, help="difference that is listed, ps")
    args = parser.parse_args()

    derates = read_derates(args.sdc)

    print(f"Liberty arcs against flat timing, slew {args.slew:g} ps, load {args.load:g} fF, "
          f"cell derates {derates['early']:g} and {derates['late']:g} on delay arcs, worse edge of each, "
          "differences derated Liberty minus flat")
    print(f"{'corner':<7}{'port':<17}{'check':<7}{'liberty_ps':>11}{'derated_ps':>11}{'flat_ps':>9}{'diff_ps':>9}"
          f"{'wire_fF':>9}{'diff_wire_ps':>13}")
    over = []
    count = 0
    for corner in args.corner:
        name, liberty, log = corner.split(":")
        ports, flat, wires = flat_figures(log)
        model = liberty_arcs(liberty, ports, args.slew, args.load)
        loaded = {}
        for port, wire in wires.items():
            clock = dict(ports)[port]
            loaded.update(liberty_arcs(liberty, [(port, clock)], args.slew, args.load + wire))
        for port, clock in ports:
            checks = sorted({check for (flat_port, check, _) in flat if flat_port == port},
                            key=lambda check: ["setup", "hold", "late", "early"].index(check))
            for check in checks:
                pick = min if check == "early" else max
                edge = pick(("rise", "fall"), key=lambda edge: flat[(port, check, edge)])
                derated = model[(port, check, edge)] * derates[check]
                difference = derated - flat[(port, check, edge)]
                worst = max(abs(model[(port, check, e)] * derates[check] - flat[(port, check, e)]) for e in ("rise", "fall"))
                count += 1
                line = (f"{name:<7}{port:<17}{check:<7}{model[(port, check, edge)]:>11.1f}{derated:>11.1f}"
                        f"{flat[(port, check, edge)]:>9.1f}{difference:>+9.1f}")
                if port in wires:
                    with_wire = loaded[(port, check, edge)] * derates[check] - flat[(port, check, edge)]
                    line += f"{wires[port]:>9.2f}{with_wire:>+13.1f}"
                print(line)
                if worst > args.limit:
                    over.append(f"{name} {port} {check}: {worst:.1f} ps")
    print(f"{count} arcs compared, {len(over)} differ by more than {args.limit:g} ps on an edge")
    for line in over:
        print(f"  {line}")


if __name__ == "__main__":
    sys.exit(main())
