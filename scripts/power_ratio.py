#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

RUNS = ("workload", "half", "idle")
IDLE_LIMIT_PCT = 15.0
HALF_LIMIT_PCT = 60.0
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


# LIBERTY CONDITIONS
# Every Liberty file that a report read must be of the asked corner, and
# all of them must give the same voltage and temperature.
def liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    values = {}
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{name}\s*:\s*({NUMBER})\s*;", head)
        if not match:
            sys.exit(f"error: {path} has no {name}")
        values[name] = float(match.group(1))
    return values["nom_voltage"], values["nom_temperature"]


def conditions(log, liberties, corner):
    if not liberties:
        sys.exit(f"error: {log} names no Liberty file")
    wrong = [path for path in liberties if f"_{corner}_" not in Path(path).name]
    if wrong:
        sys.exit(f"error: {log} read Liberty of another corner than {corner}: {wrong[0]}")
    found = {liberty_header(path) for path in liberties}
    if len(found) != 1:
        sys.exit(f"error: the Liberty files of {log} disagree on voltage and temperature: {sorted(found)}")
    return found.pop()


# POWER REPORT
def unannotated_drivers(text, log):
    match = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    if not match or not partial:
        sys.exit(f"error: {log} has no parasitic annotation count")
    names = match.group(2).split()
    if len(names) != int(match.group(1)):
        sys.exit(f"error: {log} counts {match.group(1)} unannotated drivers and lists {len(names)}")
    unread = set(re.findall(r"^UNREAD (\S+)$", text, re.M))
    return [name for name in names if name not in unread], int(partial.group(1))


def cell_power(text, log, total):
    cells = {}
    for value, name in re.findall(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+(\S+)\s*$", text, re.M):
        if name in cells:
            sys.exit(f"error: {log} lists the cell {name} twice")
        cells[name] = float(value)
    if not cells:
        sys.exit(f"error: {log} has no power by cell")
    if abs(sum(cells.values()) - total) > 1e-3 * total:
        sys.exit(f"error: the cells of {log} add up to {sum(cells.values()):.6e} W, not the total {total:.6e} W")
    return cells


def block(name):
    return name.split("/", 1)[0] if re.match(r"u_tile_\d+/", name) else "top"


def read_power(log, corner):
    text = Path(log).read_text()
    total = re.search(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", text, re.M)
    if not total:
        sys.exit(f"error: {log} has no power total")
    clock = re.search(rf"^Clock\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})", text, re.M)
    if not clock:
        sys.exit(f"error: {log} has no clock power")
    origins = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M))
    if "unannotated" not in origins:
        sys.exit(f"error: {log} has no annotation counts")
    spef = re.search(r"^SPEF (\S+) (\S+)$", text, re.M)
    if not spef:
        sys.exit(f"error: {log} names no SPEF")
    without_parasitics, partial = unannotated_drivers(text, log)
    cells = cell_power(text, log, float(total.group(4)))
    blocks = {}
    for name, value in cells.items():
        blocks[block(name)] = blocks.get(block(name), 0.0) + value
    pins = sum(origins.values())
    annotated = origins.get("vcd", 0) + origins.get("saif", 0)
    return {
        "internal_w": float(total.group(1)),
        "switching_w": float(total.group(2)),
        "leakage_w": float(total.group(3)),
        "total_w": float(total.group(4)),
        "clock_w": float(clock.group(1)),
        "annotated_pct": 100.0 * annotated / pins if pins else 0.0,
        "pins": pins,
        "unannotated_pins": pins - annotated,
        "without_parasitics": without_parasitics + [f"{partial} partially annotated"] * bool(partial),
        "conditions": conditions(log, re.findall(r"^LIBERTY (\S+)$", text, re.M), corner),
        "spef": spef.groups(),
        "cells_w": cells,
        "blocks_w": blocks,
    }


# BENCH PERIOD
# The bench prints its clock period in the line that opens every run. Each
# run behind the dumps must have used the period of the report, since
# dynamic power scales with the clock.
def bench_period(log):
    text = Path(log).read_text()
    found = re.findall(rf"^test (\w+) seed (\d+) period_ns ({NUMBER}) ", text, re.M)
    if len(found) != 1:
        sys.exit(f"error: {log} has {len(found)} lines that open a bench run, not one")
    return found[0][0], int(found[0][1]), float(found[0][2])


# Every run behind one ratio must also have used the same seed, since the
# three runs of a seed form one ratio.
def check_periods(logs, period, seed):
    wrong = 0
    tests = set()
    for log in logs:
        test, printed_seed, printed = bench_period(log)
        tests.add(test)
        if abs(printed - period) > 0.0005:
            print(f"FAIL period {test}: the bench ran at {printed:.3f} ns, not {period:.3f} ns ({log})")
            wrong += 1
        if printed_seed != seed:
            print(f"FAIL seed {test}: the bench ran with seed {printed_seed}, not {seed} ({log})")
            wrong += 1
    missing = [run for run in RUNS if run not in tests]
    if missing:
        sys.exit(f"error: no bench log of the {' and '.join(missing)} run")
    if not wrong:
        print(f"period {period:.3f} ns and seed {seed} in every bench run ({len(logs)} logs)")
    return wrong == 0


def report(args):
    if not check_periods(args.bench_logs, args.period_ns, args.seed):
        return 1
    power = {run: read_power(log, args.corner) for run, log in zip(RUNS, args.power_logs)}
    failed = False

    voltage, temperature = power["workload"]["conditions"]
    for run in RUNS:
        if power[run]["conditions"] != (voltage, temperature):
            sys.exit(f"error: the {run} report is of another operating point than the workload report")
        if power[run]["spef"] != power["workload"]["spef"]:
            sys.exit(f"error: the {run} report read other parasitics than the workload report")
    print(f"corner {args.corner}, {voltage:g} V, {temperature:g} C")
    print(f"parasitics {' '.join(power['workload']['spef'])}")

    print(f"{'run':10} {'total mW':>10} {'internal':>10} {'switching':>10} {'leakage':>10} {'clock':>10} "
          f"{'tiles':>10} {'top':>10} {'annotated':>10} {'no RC':>6}")
    for run in RUNS:
        p = power[run]
        top = p["blocks_w"].get("top", 0.0)
        print(f"{run:10} {p['total_w'] * 1e3:10.3f} {p['internal_w'] * 1e3:10.3f} {p['switching_w'] * 1e3:10.3f} "
              f"{p['leakage_w'] * 1e3:10.3f} {p['clock_w'] * 1e3:10.3f} {(p['total_w'] - top) * 1e3:10.3f} "
              f"{top * 1e3:10.3f} {p['annotated_pct']:9.1f}% {len(p['without_parasitics']):6d}")
        if p["unannotated_pins"] or not p["pins"]:
            print(f"FAIL {run}: {p['unannotated_pins']} of {p['pins']} pins have no activity from the dump")
            failed = True
        if p["without_parasitics"]:
            print(f"FAIL {run}: {len(p['without_parasitics'])} drivers that a cell reads have no parasitics, "
                  f"such as {p['without_parasitics'][0]}")
            failed = True
    print("tile mW    " + " ".join(f"{name[2:]:>8}" for name in sorted(power["workload"]["blocks_w"]) if name != "top"))
    for run in RUNS:
        blocks = power[run]["blocks_w"]
        print(f"{run:10} " + " ".join(f"{blocks[name] * 1e3:8.3f}" for name in sorted(blocks) if name != "top"))

    full = power["workload"]["total_w"]
    if full <= 0.0:
        sys.exit("error: full-load power is not positive")
    for run, limit in (("idle", IDLE_LIMIT_PCT), ("half", HALF_LIMIT_PCT)):
        ratio = 100.0 * power[run]["total_w"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {args.corner} {run} / workload = {ratio:.1f}% (limit {limit:.0f}%)")

    # GOALS
    # A release's goals are checked beside the limits: the half-load ratio,
    # and the half-load and full-load power against caps in mW.
    half = power["half"]["total_w"]
    if args.half_goal_pct is not None:
        ratio = 100.0 * half / full
        verdict = "PASS" if ratio <= args.half_goal_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} goal {args.corner} seed {args.seed} half / workload = {ratio:.2f}% (goal {args.half_goal_pct:g}%)")
    for run, cap in (("half", args.half_cap_mw), ("workload", args.full_cap_mw)):
        if cap is None:
            continue
        figure = power[run]["total_w"] * 1e3
        verdict = "PASS" if figure <= cap else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} goal {args.corner} seed {args.seed} {run} = {figure:.3f} mW (goal at most {cap:.3f} mW)")
    return 1 if failed else 0


# CELLS OF A RATIO
# The blocks and the cells that carry most of a run's power, beside their
# power at full load.
def compare(args):
    full = read_power(args.full, args.corner)
    part = read_power(args.part, args.corner)
    print(f"{'block':10} {'full mW':>10} {'part mW':>10} {'ratio':>8}")
    for name in sorted(full["blocks_w"]):
        whole, share = full["blocks_w"][name], part["blocks_w"].get(name, 0.0)
        print(f"{name:10} {whole * 1e3:10.3f} {share * 1e3:10.3f} {100.0 * share / whole if whole else 0.0:7.1f}%")
    print(f"{'cell':40} {'full uW':>10} {'part uW':>10} {'ratio':>8}")
    ranked = sorted(part["cells_w"].items(), key=lambda item: -item[1])[:args.count]
    for name, share in ranked:
        whole = full["cells_w"].get(name, 0.0)
        print(f"{name:40} {whole * 1e6:10.3f} {share * 1e6:10.3f} {100.0 * share / whole if whole else 0.0:7.1f}%")
    return 0


# LAYOUT OF AN EXTRACTION
# A run that extracts its own parasitics writes the DEF that it read again,
# with comment lines of its own. Every other line must match.
def same_layout(args):
    def lines(path):
        with open(path) as handle:
            return [line for line in handle if not line.startswith("#")]

    ours, theirs = lines(args.def_file), lines(args.extracted)
    for number, (mine, other) in enumerate(zip(ours, theirs), 1):
        if mine != other:
            sys.exit(f"error: {args.extracted} is not the layout {args.def_file}; "
                     f"first difference at line {number} without comments: {other.strip()[:80]!r}")
    if len(ours) != len(theirs):
        sys.exit(f"error: {args.extracted} has {len(theirs)} lines without comments, {args.def_file} {len(ours)}")
    print(f"{args.extracted} is the layout {args.def_file} ({len(ours)} lines)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    ratio = commands.add_parser("report", help="totals and ratios from the power reports")
    ratio.add_argument("--corner", required=True, choices=("TT", "SS", "FF"))
    ratio.add_argument("--period-ns", type=float, required=True, help="clock period that every bench run must print")
    ratio.add_argument("--bench-log", dest="bench_logs", action="append", required=True, metavar="LOG",
                       help="simulation log of the window run or of one of the three runs, once for each")
    ratio.add_argument("--seed", type=int, default=1, help="bench seed that every run must print")
    ratio.add_argument("--half-goal-pct", type=float, help="goal on the half-load ratio, beside its limit")
    ratio.add_argument("--half-cap-mw", type=float, help="goal on the half-load power in mW")
    ratio.add_argument("--full-cap-mw", type=float, help="goal on the full-load power in mW")
    ratio.add_argument("power_logs", nargs=3, metavar="LOG", help="power reports of the workload, half and idle runs")

    cells = commands.add_parser("cells", help="blocks and cells of a run against full load")
    cells.add_argument("--corner", required=True, choices=("TT", "SS", "FF"))
    cells.add_argument("--count", type=int, default=20)
    cells.add_argument("full", help="power report of the workload run")
    cells.add_argument("part", help="power report of the half or idle run")

    layout = commands.add_parser("layout", help="check that an extraction was made from the final DEF")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--extracted", required=True, help="the DEF that the extracting run wrote")

    args = parser.parse_args()
    if args.command == "report":
        return report(args)
    if args.command == "cells":
        return compare(args)
    return same_layout(args)


if __name__ == "__main__":
    sys.exit(main())
