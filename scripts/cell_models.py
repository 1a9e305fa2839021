#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

HEADER = "// Behavioural models of the kit cells in the placed netlists, from their Liberty functions.\n"


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
    return cells


def groups(body, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        yield match.group(1), body[match.end() - 1:block_end(body, match.end() - 1) + 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    if not re.fullmatch(r"[\w\s()!*+&|^']*", function):
        raise ValueError(f"unsupported function {function!r}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def model(name, body):
    inputs, outputs, lines = [], [], []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            function = attribute(pin_body, "function")
            if function is None:
                raise ValueError(f"{name}/{pin} has no function")
            outputs.append(pin)
            lines.append(f"  assign {pin} = {expression(function)};")
    if re.search(r"\b(statetable|latch)\s*\(", body):
        raise ValueError(f"{name} is a latch or state table, which is modelled by hand")
    registers = []
    for names, ff_body in groups(body, "ff"):
        state, inverse = [n.strip() for n in names.split(",")]
        clock = attribute(ff_body, "clocked_on")
        if not re.fullmatch(r"\w+", clock or "") or attribute(ff_body, "clear") or attribute(ff_body, "preset"):
            raise ValueError(f"{name}: unsupported flop group")
        registers.append(f"  reg {state};")
        if any(re.search(rf"\b{inverse}\b", line) for line in lines):
            registers.append(f"  wire {inverse} = ~{state};")
        registers.append(f"  always @(posedge {clock})")
        registers.append(f"    {state} <= {expression(attribute(ff_body, 'next_state'))};")
    ports = [f"  input {p}" for p in inputs] + [f"  output {p}" for p in outputs]
    return "\n".join([f"module {name} (", ",\n".join(ports), ");", *registers, *lines, "endmodule", ""])


def gate_model(name, body, template):
    """The hand-written clock gate's model under the name of another gate of the same pins and kind."""
    if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
        raise ValueError(f"{name} is not a clock gate of the template's kind")
    pins = sorted(pin for pin, pin_body in groups(body, "pin") if attribute(pin_body, "direction") in ("input", "output"))
    module = re.search(r"^module (\w+)\s*\((.*?)\);", template, re.S | re.M)
    ports = sorted(re.findall(r"\b(?:input|output)\s+(\w+)", module.group(2)))
    if pins != ports:
        raise ValueError(f"{name} has pins {pins}, the template {ports}")
    return re.sub(rf"^module {module.group(1)}\b", f"module {name}", template, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have a model of their own")
    parser.add_argument("--gate-model", help="hand-written model of a clock gate, written again for every other gate used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_\w+)\s", Path(path).read_text(), re.M))
    used -= set(args.skip)
    cells = read_cells(args.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"error: no Liberty cell for {missing}")

    template = Path(args.gate_model).read_text() if args.gate_model else None
    gates = {n for n in cells if template and n.startswith("ICG")}
    models = [gate_model(n, cells[n], template) if n in gates else model(n, cells[n]) for n in sorted(cells)]
    Path(args.out).write_text(HEADER + "\n" + "\n".join(models))
    print(f"{len(cells)} cell models written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
