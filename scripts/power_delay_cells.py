#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from cell_models import attribute, groups, model, read_cells

CLOCK_GATE = """module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
  specify
    (CLK => GCLK) = 0;
  endspecify
endmodule
"""


# TIMING ARCS
# Each output gets one module path from every pin that its Liberty arcs
# name, so that the delays of an SDF file have a path to land on. Checks
# such as setup and hold are left out.
def arcs(body):
    paths = []
    for pin, pin_body in groups(body, "pin"):
        if attribute(pin_body, "direction") != "output":
            continue
        for _, timing in groups(pin_body, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin")
            if kind.startswith("combinational") or kind in ("rising_edge", "falling_edge"):
                path = f"    ({related} => {pin}) = 0;"
                if path not in paths:
                    paths.append(path)
    return paths


def timed_model(name, body):
    text = model(name, body)
    paths = arcs(body)
    if not paths:
        return text
    return text.replace("endmodule", "  specify\n" + "\n".join(paths) + "\n  endspecify\nendmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_\w+)\s", Path(path).read_text(), re.M))
    used.discard("ICGx1_ASAP7_75t_R")
    cells = read_cells(args.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"error: no Liberty cell for {missing}")

    models = [timed_model(name, cells[name]) for name in sorted(cells)]
    Path(args.out).write_text("`timescale 1ns/1ps\n\n" + "\n".join(models) + "\n" + CLOCK_GATE)
    print(f"{len(cells) + 1} timed cell models written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
