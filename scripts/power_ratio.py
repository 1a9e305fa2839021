#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

RUNS = ("workload", "half", "idle")
IDLE_LIMIT_PCT = 15.0
HALF_LIMIT_PCT = 60.0
MIN_ANNOTATED_PCT = 90.0

WINDOW_MODULE = """`timescale 1ns/1ps
module power_window;
  string vcd;
  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd))
      $fatal(1, "power_window needs +power_vcd");
    #{start};
    $dumpfile(vcd);
    $dumpvars(0, prf_tb.dut);
    #{length};
    $dumpoff;
  end
endmodule
"""


def figures(log):
    text = Path(log).read_text()
    values = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    lines = text.rstrip().splitlines()
    return values, bool(lines) and lines[-1] == "BENCH PASS"


def read_window(log):
    values, passed = figures(log)
    if not passed:
        sys.exit(f"error: {log} does not end in BENCH PASS")
    try:
        return values["window_start_ns"], values["window_end_ns"]
    except KeyError:
        sys.exit(f"error: {log} prints no window")


# WINDOW MODULE
def write_window(args):
    start, end = read_window(args.log)
    if end <= start:
        sys.exit(f"error: empty window {start} to {end} ns")
    Path(args.out).write_text(WINDOW_MODULE.format(start=f"{start:.3f}", length=f"{end - start:.3f}"))
    print(f"window {start:.3f} to {end:.3f} ns written to {args.out}")


# VCD CUT
# The dump ends with $dumpoff, which sets every signal unknown. Changes at
# the end time are left out and the file is closed with a bare time stamp,
# so the activity spans exactly the window.
def cut_vcd(args):
    start, end = read_window(args.window_log)
    own_start, own_end = read_window(args.log)
    if (own_start, own_end) != (start, end):
        sys.exit(f"error: {args.log} has the window {own_start} to {own_end} ns, not {start} to {end} ns")

    start_ps = round(start * 1000)
    end_ps = round(end * 1000)
    first_time = None
    timescale = None
    changes = 0
    with open(args.vcd) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("$timescale"):
                timescale = line.split()[1:3]
            if line.startswith("$dumpoff"):
                break
            if line.startswith("#"):
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                if time >= end_ps:
                    break
            elif first_time is not None and line[:1] in "01xzbr":
                changes += 1
            target.write(line)
        target.write(f"#{end_ps}\n")

    if first_time != start_ps:
        sys.exit(f"error: {args.vcd} starts at {first_time} ps, not at the window start {start_ps} ps")
    if timescale != ["1", "ps"]:
        sys.exit(f"error: {args.vcd} has the time scale {timescale}, not 1 ps")
    print(f"{args.out}: {start_ps} to {end_ps} ps, {changes} value changes")


# POWER REPORT
def read_power(log):
    text = Path(log).read_text()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        sys.exit(f"error: {log} has no power total")
    origins = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M))
    if "unannotated" not in origins:
        sys.exit(f"error: {log} has no annotation counts")
    drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not drivers:
        sys.exit(f"error: {log} has no parasitic annotation count")
    pins = sum(origins.values())
    annotated = origins.get("vcd", 0) + origins.get("saif", 0)
    return {
        "internal_w": float(total.group(1)),
        "switching_w": float(total.group(2)),
        "leakage_w": float(total.group(3)),
        "total_w": float(total.group(4)),
        "annotated_pct": 100.0 * annotated / pins if pins else 0.0,
        "pins": pins,
        "drivers_without_parasitics": int(drivers.group(1)),
    }


def report(args):
    power = {run: read_power(log) for run, log in zip(RUNS, args.power_logs)}
    failed = False

    print(f"{'run':10} {'total mW':>10} {'internal':>10} {'switching':>10} {'leakage':>10} {'annotated':>10} {'no RC':>6}")
    for run in RUNS:
        p = power[run]
        print(f"{run:10} {p['total_w'] * 1e3:10.3f} {p['internal_w'] * 1e3:10.3f} {p['switching_w'] * 1e3:10.3f} "
              f"{p['leakage_w'] * 1e3:10.3f} {p['annotated_pct']:9.1f}% {p['drivers_without_parasitics']:6d}")
        if p["annotated_pct"] < MIN_ANNOTATED_PCT:
            print(f"FAIL {run}: {p['annotated_pct']:.1f}% of {p['pins']} pins annotated, below {MIN_ANNOTATED_PCT:.0f}%")
            failed = True

    full = power["workload"]["total_w"]
    if full <= 0.0:
        sys.exit("error: full-load power is not positive")
    for run, limit in (("idle", IDLE_LIMIT_PCT), ("half", HALF_LIMIT_PCT)):
        ratio = 100.0 * power[run]["total_w"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {run} / workload = {ratio:.1f}% (limit {limit:.0f}%)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="dump module for the window that a run prints")
    window.add_argument("--log", required=True)
    window.add_argument("--out", required=True)

    cut = commands.add_parser("cut", help="cut a dump to the window")
    cut.add_argument("--window-log", required=True, help="the run that set the window")
    cut.add_argument("--log", required=True, help="the run that made the dump")
    cut.add_argument("--vcd", required=True)
    cut.add_argument("--out", required=True)

    ratio = commands.add_parser("report", help="totals and ratios from the power reports")
    ratio.add_argument("power_logs", nargs=3, metavar="LOG", help="power reports of the workload, half and idle runs")

    args = parser.parse_args()
    if args.command == "window":
        write_window(args)
    elif args.command == "cut":
        cut_vcd(args)
    else:
        return report(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
