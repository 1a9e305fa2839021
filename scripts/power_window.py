#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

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

    args = parser.parse_args()
    if args.command == "window":
        write_window(args)
    else:
        cut_vcd(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
